Layout revision 5, the trial of the metal-only ECO stage: PARAMS bits 23 to 16
read 5, and every bench run expects it. Applied with patch -p1 to a copy of
the tree.

diff --git a/design.json b/design.json
index cc2aecf..161d4ec 100644
--- a/design.json
+++ b/design.json
@@ -53,17 +53,17 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +period_ns=6.667 +layout_revision=4",
-      "+test=widths +period_ns=6.667 +layout_revision=4",
-      "+test=wide +period_ns=6.667 +layout_revision=4",
-      "+test=backpressure +period_ns=6.667 +layout_revision=4",
-      "+test=predictors +period_ns=6.667 +layout_revision=4",
-      "+test=frames +period_ns=6.667 +layout_revision=4",
-      "+test=strips_late +period_ns=6.667 +layout_revision=4",
-      "+test=core_reset +period_ns=6.667 +layout_revision=4",
-      "+test=lite_reset +period_ns=6.667 +layout_revision=4",
-      "+test=tap_mbist +period_ns=6.667 +layout_revision=4",
-      "+test=frame_wrap +period_ns=6.667 +layout_revision=4"
+      "+test=workload +period_ns=6.667 +layout_revision=5",
+      "+test=widths +period_ns=6.667 +layout_revision=5",
+      "+test=wide +period_ns=6.667 +layout_revision=5",
+      "+test=backpressure +period_ns=6.667 +layout_revision=5",
+      "+test=predictors +period_ns=6.667 +layout_revision=5",
+      "+test=frames +period_ns=6.667 +layout_revision=5",
+      "+test=strips_late +period_ns=6.667 +layout_revision=5",
+      "+test=core_reset +period_ns=6.667 +layout_revision=5",
+      "+test=lite_reset +period_ns=6.667 +layout_revision=5",
+      "+test=tap_mbist +period_ns=6.667 +layout_revision=5",
+      "+test=frame_wrap +period_ns=6.667 +layout_revision=5"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/rtl/leros_ime_pkg.sv b/rtl/leros_ime_pkg.sv
index f5e8f65..942ce74 100644
--- a/rtl/leros_ime_pkg.sv
+++ b/rtl/leros_ime_pkg.sv
@@ -61,6 +61,6 @@ package leros_ime_pkg;
   // Release
   // ---------------------------------------------------------------------------
 
-  localparam logic [7:0] LAYOUT_REVISION = 8'd4;
+  localparam logic [7:0] LAYOUT_REVISION = 8'd5;
 
 endpackage

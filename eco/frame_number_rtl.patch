Release 1.1 ECO, RTL: frame number in result bits 123 to 116, layout
revision 1 in PARAMS bits 23 to 16. Applied with patch -p1 to a copy of
the tree.

--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -185,7 +185,7 @@
       WORD_LAMBDA:   read_value = {24'b0, lambda_q};
       WORD_STATUS:   read_value = {28'b0, status};
       WORD_MB_COUNT: read_value = mb_count;
-      WORD_PARAMS:   read_value = {16'b0, params};
+      WORD_PARAMS:   read_value = {8'b0, leros_ime_pkg::LAYOUT_REVISION, params};
       default:       read_value = '0;
     endcase
   end
--- a/rtl/correction.sv
+++ b/rtl/correction.sv
@@ -13,6 +13,7 @@
   input  logic [359:0] load_vector,
   input  logic [7:0]   load_mb_x,
   input  logic [7:0]   load_mb_y,
+  input  logic [7:0]   load_frame,
   input  logic [7:0]   load_lambda,
   input  logic         load_left_avail,
   input  logic         load_above_avail,
@@ -191,6 +192,7 @@
   logic [8:0][3:0][9:0]  candidate;
   logic [7:0]            mb_x;
   logic [7:0]            mb_y;
+  logic [7:0]            mb_frame;
   logic [7:0]            lambda;
   logic                  above_avail;
   logic                  above_left_avail;
@@ -218,6 +220,7 @@
       candidate         <= load_vector;
       mb_x              <= load_mb_x;
       mb_y              <= load_mb_y;
+      mb_frame          <= load_frame;
       lambda            <= load_lambda;
       above_avail       <= load_above_avail;
       above_left_avail  <= load_above_left_avail;
@@ -612,6 +615,7 @@
     res_data[99:82]   = result_cost;
     res_data[107:100] = mb_x;
     res_data[115:108] = mb_y;
+    res_data[123:116] = mb_frame;
   end
 
 endmodule
--- a/rtl/leros_ime.sv
+++ b/rtl/leros_ime.sv
@@ -1003,6 +1003,7 @@
   logic signed [DY_W-1:0]      select_dy;
   logic [7:0]                  mb_x;
   logic [7:0]                  mb_y;
+  logic [7:0]                  frame;
   logic [7:0]                  lambda;
   logic                        row_end;
   logic                        left_avail;
@@ -1054,6 +1055,7 @@
     .select_dy         (select_dy),
     .mb_x              (mb_x),
     .mb_y              (mb_y),
+    .frame             (frame),
     .lambda            (lambda),
     .row_end           (row_end),
     .left_avail        (left_avail),
@@ -1158,6 +1160,7 @@
     .load_vector            (entry_vector),
     .load_mb_x              (mb_x),
     .load_mb_y              (mb_y),
+    .load_frame             (frame),
     .load_lambda            (lambda),
     .load_left_avail        (left_avail),
     .load_above_avail       (above_avail),
--- a/rtl/leros_ime_pkg.sv
+++ b/rtl/leros_ime_pkg.sv
@@ -57,4 +57,10 @@
   // Clock cycles from a cost request to the cost at the lanes
   localparam int COST_LATENCY = 3;
 
+  // ---------------------------------------------------------------------------
+  // Release
+  // ---------------------------------------------------------------------------
+
+  localparam logic [7:0] LAYOUT_REVISION = 8'd1;
+
 endpackage
--- a/rtl/search_ctrl.sv
+++ b/rtl/search_ctrl.sv
@@ -50,6 +50,7 @@
 
   output logic [7:0]                  mb_x,
   output logic [7:0]                  mb_y,
+  output logic [7:0]                  frame,
   output logic [7:0]                  lambda,
   output logic                        row_end,
   output logic                        left_avail,
@@ -97,6 +98,7 @@
   logic [7:0]            column_q;
   logic [7:0]            row_q;
   logic                  frame_first_q;
+  logic [7:0]            frame_q;
   logic [7:0]            width_m1_q;
   logic [7:0]            height_m1_q;
   logic [7:0]            lambda_q;
@@ -108,6 +110,7 @@
       column_q      <= '0;
       row_q         <= '0;
       frame_first_q <= 1'b1;
+      frame_q       <= '0;
       width_m1_q    <= '0;
       height_m1_q   <= '0;
       lambda_q      <= '0;
@@ -126,6 +129,7 @@
           if (row_q == height_m1_q) begin
             row_q         <= '0;
             frame_first_q <= 1'b1;
+            frame_q       <= frame_q + 1'b1;
           end else begin
             row_q <= row_q + 1'b1;
           end
@@ -144,6 +148,7 @@
   assign search_strip = strip_q;
   assign mb_x         = column_q;
   assign mb_y         = row_q;
+  assign frame        = frame_q;
   assign lambda       = lambda_q;
 
   // Neighbour availability follows the position a cycle later. It is first

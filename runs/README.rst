=========
Run Table
=========

Each run of the layout that decided something is listed below, with its own
record named in the last column. Setup and hold are read at the slow and fast
corners of the functional mode unless the stage column says otherwise.
Figures up to global routing rest on estimated wires and the flow's own
constraints. Routed figures are sign-off's, from extracted wires. Cell area
counts standard cells and decap, without macros and fill. Overflow is that of
global routing, in gcell edge tracks, and DRC counts the router's markers.

====  ==========================  =========  =========  =========  ========  =====  ============  ==========================
Run   Stage reached               WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)    Record
====  ==========================  =========  =========  =========  ========  =====  ============  ==========================
1     detailed placement          +0.516     0          -0.645     --        --     1,090,384     First Placement
2     clock tree, factor 1.15     -0.63      --         -0.94      --        --     1,090,901     Clock Tree
3     clock tree, factor 1.04     +0.04      0          0.00       --        --     1,058,167     Clock Tree
4     global route, margin 9.6    -3.67      -312.1     -1.22      5,955     --     1,096,578     Routing Between Channels
5     global route, low hold-     -3.11      -298.1     -0.01      172       --     1,104,699     Routing Between Channels
      back
6     GDS, margin 40.3            -0.685     -52.82     +0.027     0         0      1,051,434     Timing of the Routed Layout
7     GDS, kit's extraction       +0.316     0          +0.111     0         0      1,036,873     Timing of the Routed Layout
8     sign-off, 24 straps         met        0          met        1         0      1,031,107     First Sign-off
9     sign-off, 36 straps         +0.338     0          +0.115     0         0      1,033,500     First Sign-off
10    sign-off, final             +0.416     0          +0.113     0         0      1,033,184     First Sign-off
11    sign-off, Metal5 straps     +0.273     0          +0.112     1         0      1,053,825     Power Grid
12    sign-off, trunk rule after  +0.273     0          +0.112     1         0      1,053,825     Trunk Rule after the ECO
      the ECO
====  ==========================  =========  =========  =========  ========  =====  ============  ==========================

Run 11 was built twice (in build/pdn and build/flow) with identical DEFs.
Run 12 is the layout of commit 90c1a94, which the final commit builds
unchanged; it differs from run 11 only in the routing of two clock trunk
nets. The areas of runs 11 and 12 are the own utilization check's cell area
of the final DEF, fill excluded. Run 1 used ideal clocks, so its hold
figure is not a result. Runs 2 and 3 are
read in the flow's constraints, where test_mode is free. Run 8 was stopped in
its DRC, and its slack figures were not kept. Sign-off's own count for run 10,
without fill and decap, is 1,062,346 um2 of cells.

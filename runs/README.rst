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
13    sign-off, one supply pin a  +0.273     0          +0.112     1         0      1,053,825     Closure Run
      rail
14    GDS, strip held back,       --         --         --         17        0      --            Trunk Rule after the ECO
      trunks first
15    GDS, trunks on Metal4 and   --         --         --         54        0      --            Trunk Rule after the ECO
      Metal5
16    GDS, route without timing   --         --         --         54        0      --            Trunk Rule after the ECO
17    sign-off, trunk ECO         +0.258     0          +0.112     54        0      1,069,000     Trunk Rule after the ECO
18    sign-off up to electrical,  --         --         --         49        0      --            Trunk Rule after the ECO
      tree on all layers
19    sign-off, limits repaired   +0.253     0          +0.097     49        0      1,066,550     Trunk Rule after the ECO
      after hold
20    sign-off groups, no strip   -0.321     -0.321     --         1         0      --            Trunk Rule after the ECO
      hold-back
21    sign-off, trunk ECO before  +0.254     0          +0.112     1         0      1,064,608     Closure Run
      and after the timing ECO
22    sign-off, first functional  +0.254     0          +0.112     --        0      1,067,205     Release 1.1 ECO
      ECO
23    GDS, ECO flops beside       --         --         --         --        0      --            Release 1.1 ECO
      their leaves
24    sign-off, ECO with decap    +0.255     0          +0.112     --        0      1,067,372     Release 1.1 ECO
      kept (release 1.1)
25    sign-off, ECO from the      +0.255     0          +0.112     --        0      1,067,300     Cells Left without a Load
      patched copy, cells                                                                          by the ECO
      without a load removed
26    sign-off, straps widened,   +0.255     0          +0.112     --        0      1,067,280     Release 1.2
      two-cut trunk vias
      (release 1.2)
27    global route, first         -0.44      -34.2      --         650       0      989,904       Trial Netlist at 6.667 ns
      netlist at 6.667 ns
28    global route, frozen RTL    -0.52      -34.5      --         1,024     0      994,431       Trial Netlist at 6.667 ns
      of release 2.0
29    power and IR, 150 MHz,      --         --         --         --        --     --            Power Grid at 150 MHz
      trunks at W/6, W/2, 5W/6
30    power and IR, 150 MHz,      --         --         --         --        --     --            Power Grid at 150 MHz
      trunks at the chip's taps
31    power and IR, 150 MHz,      --         --         --         --        --     --            Power Grid at 150 MHz
      4.2 um macro straps
32    detailed route, capture     +0.086     --         --         --        0      993,281       Placement at 150 MHz
      registers not held
33    detailed route, capture     +0.244     --         -0.016     --        0      1,006,284     Placement at 150 MHz
      registers held, macro
      clocks early, reset
      buffers
34    sign-off, first full pass   +0.060     0          +0.110     --        0      1,078,583     Full Passes of Release 2.0
      at 6.667 ns
35    sign-off, 48 straps         -0.058     -0.565     +0.110     1         0      1,088,012     Full Passes of Release 2.0
36    sign-off, macro clock       -0.286     -6.074     +0.110     2         0      1,092,898     Full Passes of Release 2.0
      lead 0.40 ns
37    stopped in the two-cut via  --         --         --         --        --     --            Full Passes of Release 2.0
      stage, superseded
38    two-cut via stage, lead     --         --         --         1         1      --            Full Passes of Release 2.0
      measured after the branch
40    sign-off slack and clocks,  +0.166     0          +0.070     --        --     --            Full Passes of Release 2.0
      collar buffer on the leaf
41    stopped in routing, two     --         --         --         --        --     --            Full Passes of Release 2.0
      collar buffers on the leaf
42    GDS, collar branch above    --         --         --         --        0      --            Full Passes of Release 2.0
      the leaf
43    sign-off, clean clone of    +0.192     0          +0.110     1         0      1,079,800     Full Passes of Release 2.0
      3133554
44    sign-off, shared collar     +0.209     0          +0.110     2         0      1,079,300     Full Passes of Release 2.0,
      buffer (release 2.0)                                                                         Release 2.0
45    sign-off, first gated RTL   -0.014     -0.014     +0.114     4         0      1,036,400     Full Passes of Release 2.1
46    sign-off, frozen gated RTL  +0.155     0          +0.097     5         0      1,025,600     Full Passes of Release 2.1
47    ECO, fanout and ECO margin  -0.071     -0.245     --         --        --     --            Full Passes of Release 2.1
      fixes (stopped)
48    sign-off, port registers'   +0.156     0          +0.098     5         0      1,031,000     Full Passes of Release 2.1,
      tree buffers (release 2.1)                                                                   Release 2.1
49    sign-off, spare cells and   +0.194     0          +0.110     1         0      1,062,900     Full Passes of Release 2.2
      revision cells
50    sign-off, revision pairs    +0.122     0          +0.110     3         0      1,041,200     Full Passes of Release 2.2,
      fixed (release 2.2)                                                                          Release 2.2
51    metal ECO trial on run 50   +0.122     0          +0.110     --        0      1,041,200     Metal-only ECO Trial
      (not released)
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

Runs 13 to 21 were built from an empty build folder. Run 13 is run 12 with
the supply pins changed, and its routing is that of run 12. Runs 14 to 16
and 20 were judged by the clock rule check and stopped there or at the
sign-off groups named (run 20: slack, clocks and electrical only), so they
have no sign-off slack. The overflow of runs 14 to 19 counts the gcell edges
of the strip between the macro columns that exceed its held-back capacity,
all with free tracks. The areas of runs 17 and 19 are sign-off's cell area
(run 17 to four digits), that of run 21 the own utilization check's. Run 18's
sign-off was stopped once its electrical group had failed. Run 21 is the layout of the
closure and of release 1.0, which rebuilt it from an empty build folder in a
clean checkout (record Release 1.0).

Runs 22 to 24 are ECOs of release 1.1 on the rebuilt release 1.0 database
(run 21), built in the working copy. Their routing is incremental, so they
have no global-route overflow of their own. Run 22 failed three sign-off
items, and run 23 was stopped in its sign-off once its decap cells were found
missing. Their areas are sign-off's cell area.

Runs 25 and 26 are ECOs in the form of release 1.2: the tree rebuilt the
release 1.0 layout (its final DEF equal to run 21's), and the ECO stages
patched the synthesized copy of the patched sources into it (record ECO
Sources as Patches on the Frozen Tree). Run 25 failed only sign-off's record
check, because the ECO configuration had no recorded row yet. Run 26 was
signed off with ``--record``. Their areas are sign-off's cell area, to four
digits for run 25.

Runs 27 and 28 are the first layouts at 6.667 ns. Their slack is the flow's own at
global routing, their area that of detailed placement, and their DRC count
that of detailed routing. Run 27's trunk ECO did not converge, and run 28
stopped after detailed routing, so neither has sign-off figures.

Runs 29 to 31 were judged by sign-off's power and IR groups and the own
supply EM, rail EM and tap feed checks only (record Power Grid at 150 MHz).
They were built from commit 91962d9's netlist on a core sized from that
netlist (die 2,700.00 by 1,655.64 um), before the outline was kept, and their
trunk ECO stopped unconverged, so they have no timing or DRC figures.

Runs 32 and 33 are the detailed routes of one netlist without and with the
placement steps of record Placement at 150 MHz, judged by sign-off's
parasitics and slack groups before the timing ECO rounds. Their hold column
is the worst hold-type check in any mode for run 33 (a shift-mode port path at the fast
corner in run 33), and their area that of detailed placement. Their trunk
ECO stopped unconverged.

Runs 34 to 38 were built in the working copy from an empty layout folder
each. Their slack, hold and area are sign-off's; TNS is the sum of the
missing setup slack in one mode. Run 34's overflow was not kept. Run 37 was
stopped in its two-cut via stage once run 36 had failed on the schedule that
it shared. Run 38's two-cut via stage stopped on one router marker. Run 35 is
no longer the tree's layout.

No record of a run 39 was kept; the number is left out. Runs 40 to 42 took
run 35's stages up to the detailed placement and were built in the working
copy; their builds were lost with the machine that held them, and the
figures above are from the notes of their runs. Run 40 was judged by
sign-off's slack and clocks groups only (its hold column is the worst hold
of any mode, shift at the fast corner), and run 42's whole sign-off run
stopped on a full disk. Run 43 was built by ``make signoff`` from an empty
build folder in a clean clone (record Full Passes of Release 2.0, section
11); its area is sign-off's cell area to five digits. Run 44 was built in
the working copy from run 43's stages up to the detailed placement and
signed off with ``--record``; the release build of commit 37c3dd6 from a
clean clone gave the same final DEF (record Release 2.0). Its area is
sign-off's cell area to five digits.

Runs 45 to 47 were built in the working copy from an empty layout folder
each, at four threads, and run 48 from run 47's stages up to the detailed
placement. Run 47's row holds its placed timing (section 17 of the
specification); it was stopped in its ECO. The overflow of runs 45 to 48 is
that of the first global route, and the area is sign-off's cell area to five
digits. Run 48 was signed off with ``--record``; the release build of commit
8cfc4c2 from a clean clone gave the same final DEF (record Release 2.1).

Runs 49 and 50 were built in the working copy from an empty layout folder
each at four threads. Their overflow is that of the first global route, and
their area is sign-off's cell area to five digits, spare cells included. Run
50 was signed off with ``--record``. Run 51 is the metal-only ECO trial on a
copy of run 50's routed database, signed off in its own output folder; it
has no global route of its own and keeps run 50's cells.

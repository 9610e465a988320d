.. ============================================================================
.. spec.rst
.. Leros-IME specification
.. ============================================================================

=========================
Leros-IME Specification
=========================

1 Design and operation
======================

Leros-IME is the integer motion-estimation engine of an H.264 camera encoder.
It is one flat hardened block, ``leros_ime``, in IHP SG13G2 at 150 MHz
(6.667 ns) from release 2.0 on, and at 133.33 MHz (7.5 ns) in releases 1.0
to 1.2 (section 19). For every 16x16 macroblock of the current frame it searches a window
of integer vectors in a band of the reference frame, keeps the best four
candidates of each of nine partitions, and, once the final vectors of its left
neighbour arrive, recosts those candidates against the true H.264 predictors
and picks the partition mode. The result holds the mode, one vector per 8x8
block, the cost, the macroblock position and the frame number.

The encoder is macroblock-pipelined, so the left neighbour of a macroblock is
still being decided downstream while this macroblock is searched. The search
therefore costs candidates with a stand-in predictor built from the row above
(section 6), and the correction unit replaces it with the true predictor when
the left neighbour's final vectors are accepted (section 9).

In normal operation software writes FRAME and LAMBDA and sets CTRL.enable. The
source sends current macroblocks in raster order and reference strips in
macroblock-row order. The engine runs one search at a time, hands the tracker
contents to the correction unit and starts the next search. The downstream
stage returns one final-vector transfer (``fv``) per macroblock, and each
correction ends with a result transfer (``res``).

The block holds 14 SRAM macros and about 47,400 standard cells. The lane
count LANES is a package parameter (``leros_ime_pkg``). Every value from 6 to
10 is supported, and trial synthesis picks the value whose cell count comes
nearest the first estimate of about 32,000 cells. That value is 6, so the
search covers dx from -16 to +15 and dy from -5 to +4. At six lanes synthesis
gives 47,409 cells, so the planned size is corrected to about 47,400 cells.
Nothing was added or cut to move the count.

2 Interfaces
============

The block has the interfaces listed in the table below. Ports, bit fields,
registers, TAP instructions and the outcome of colliding requests are
specified in the Leros-IME Interface Specification.

===================  ==========================================  =====  =============  =====
Interface            Ports                                       Width  Clock          Edge
===================  ==========================================  =====  =============  =====
Current macroblocks  ``cur_t*``, AXI4-Stream                     64     ``clk``        west
Reference strips     ``ref_t*``, AXI4-Stream                     64     ``clk``        west
Final left vectors   ``fv_*``, valid/ready                       64     ``clk``        east
Results              ``res_*``, valid/ready                      128    ``clk``        east
Registers            ``axil_*``, AXI4-Lite                       32     ``axil_aclk``  north
Test access port     ``tck`` ``tms`` ``tdi`` ``tdo`` ``trst_n``  1      ``tck``        north
Clock, reset, scan   ``clk`` ``rst_n`` ``test_mode`` ``scan_*``  16     ``clk``        south
===================  ==========================================  =====  =============  =====

3 Clocks
========

The block has the clocks listed in the table below. Their constraint names are
fixed.

=============  ================================================  ======================  ========================
Clock          Source                                            Period                  Use
=============  ================================================  ======================  ========================
``clk``        port ``clk``                                      6.667 ns, 40 in shift   core, SRAMs, MBIST, scan
``lite_clk``   divide-by-2 of ``clk``, output of ``u_lite_buf``  13.333 ns               register file, AXI4-Lite
``axil_aclk``  ``lite_clk`` forwarded to port ``axil_aclk``      13.333 ns               AXI4-Lite master
``tck``        port ``tck``                                      50 ns                   TAP
=============  ================================================  ======================  ========================

``clk`` and ``lite_clk`` have a fixed phase and are timed together. The
AXI4-Lite budgets count from the ``axil_aclk`` pin. ``tck`` is asynchronous to
both, and every crossing to or from it passes a two-flop synchronizer
(``sync_2ff``) or is qualified by a synchronized flag. Setup uncertainty is
250 ps and hold uncertainty 50 ps on every clock. No ``set_max_delay`` exceeds
6.667 ns, and every timing exception has a written reason in the constraints.

3.1 Transfers between ``clk`` and ``lite_clk``
-----------------------------------------------

``lite_clk`` rises at every second rising edge of ``clk``. It reaches the
register file later than ``clk`` reaches the core registers, by the delay of
the divider flop, ``u_lite_buf``, ``u_lite_mux`` and its own tree. The
constraints define it as a clock generated from ``clk`` by division by 2, with
no exception between the two, so static timing checks every path between
them as paths of one related clock. A path from a ``clk`` register to a
``lite_clk`` register is checked for setup against the ``clk`` edge 6.667 ns
before the ``lite_clk`` edge, and for hold against the ``clk`` edge at which
``lite_clk`` rises. The register file thus takes the value that the source
held just before that edge. A path from ``lite_clk`` to ``clk`` is checked for
setup at the next ``clk`` edge, 6.667 ns later, and for hold at the same edge,
so the core sees a register write one ``clk`` cycle after the ``lite_clk``
edge that made it.

The transfers from ``clk`` registers to ``lite_clk`` registers are listed in
the table below. Each ends in the read data register of ``axil_regs`` and is
taken on the edge that accepts the read address. ID and PARAMS are constants
and carry no transfer.

========  =====  ==================================================================
Word      Bits   Source registers on ``clk``
========  =====  ==================================================================
STATUS    0      search state of ``u_search_ctrl`` (not idle) OR busy of ``u_correction``
STATUS    1      ``cur_err`` of ``u_cur_ingest``
STATUS    2      ``ref_err`` of ``u_ref_ingest``
STATUS    3      ``hold_q`` of ``u_mbist_ctrl``
MB_COUNT  31:0   ``mb_count`` of ``u_nv_row``
========  =====  ==================================================================

These sources also change on ``clk`` edges at which ``lite_clk`` rises, for
example when a result is taken in such a cycle, and a read at that edge
returns the value from before it. In RTL simulation ``lite_clk`` rises in the
time step of the ``clk`` edge but after the ``clk`` registers have taken their
new values, so a read accepted in that step would return the new value. The
testbench runs accept no read of STATUS or MB_COUNT in a time step in which
its source changes, which a bound check confirms, so every value that they
compare is the one the hardware returns.

The register file and the output stage of its reset synchronizer are clocked
by ``lite_clk``, and the divider flop and the synchronizers of ``rst_n`` and
``axil_aresetn`` by ``clk``. A release reaches these flops just after a clock
edge, and they leave reset at the next edge. Static timing checks the release
for recovery against the next edge and for removal against the same edge.
Simulation gives the same order, because a synchronizer output changes only
after every flop of its edge has sampled. The divider reset, the OR of two
synchronizer outputs, can pulse low only if one reset port is asserted at the
edge that releases the other. Such a pulse shortens at most one ``lite_clk``
phase, at a time when the register file is in reset.

4 Resets and modes
==================

4.1 Resets
----------

Each clock domain has its own reset. ``rst_n`` and ``axil_aresetn`` are
asserted asynchronously and released through a two-flop reset synchronizer
(``reset_sync``) in their own domain. ``trst_n`` clears the TAP directly, and
its release is timed against ``tck`` (recovery and removal within the 10 ns
input budget), so the first TCK edge after the release counts. The effect of a
reset of one domain alone is given in the table below.

================  ==============================================================
Reset alone       Effect
================  ==============================================================
``rst_n``         Resets the core. The queue, band and neighbour-vector contents
                  become invalid, all counters restart (macroblock number, strip
                  number, frame number, MB_COUNT) and STATUS bits 1 to 3 and
                  the MBIST results clear. The register file keeps its values
                  and ``lite_clk`` keeps running. After the release both
                  streams must restart at a frame start.
``axil_aresetn``  Resets the register file to its reset values (CTRL.enable =
                  0). The core finishes the running frame with its own copy of
                  FRAME and LAMBDA and starts no new frame until enable is set.
``trst_n``        Puts the TAP in Test-Logic-Reset with IDCODE selected. A
                  running MBIST continues.
================  ==============================================================

While a domain is in reset its ports accept nothing, and every ready and valid
output of that domain is low. The clock divider is cleared by the OR of two
active-low synchronizer outputs on ``clk``, one for each of ``rst_n`` and
``axil_aresetn``. It therefore stops only while both resets are asserted, and
``lite_clk`` rises again at the third rising ``clk`` edge after the release of
either, so a reset of either domain alone keeps ``lite_clk`` running.

4.2 Modes
---------

The block has three modes, given in the table below.

=====  =============  ===========  ===============================================
Mode   ``test_mode``  ``scan_en``  Operation
=====  =============  ===========  ===============================================
func   0              0            normal operation, ``clk`` at 6.667 ns
mbist  0              0            macros run from their BIST ports, run flop at 1
shift  1              free         scan shift and slow capture, ``clk`` at 40 ns
=====  =============  ===========  ===============================================

The macros' timing model gives ``*_BIST_EN`` no arcs, so the mbist mode holds
the run flop of ``mbist_ctrl`` at 1 by case analysis. That flop enables the
collars and stops the clock gates of the functional engine. An MBIST start is
accepted only while no search and no correction are running, and the SRAM
wrapper holds the functional enables low for one cycle on either side of a
``BIST_EN`` change. In shift mode ``lite_clk`` is replaced by ``clk`` in the
test clock multiplexer (``u_lite_mux``) and the reset synchronizers are
bypassed. The block has full scan with 16 chains, balanced within 5%, and
clock gating through ``clock_gate`` (``sg13g2_slgcp_1``, ``scan_en`` on its
test enable). The TAP flops are not on the chains, and no chain ends on the
first stage of a synchronizer.

5 Units and pipeline
====================

The RTL units are listed in the table below with their first cell estimates.
SRAMs, clock gates, the divider, the test clock multiplexer and synchronizers
sit behind wrappers.

==============================  =========================================================  ==========
Unit                            Function                                                   Cells
==============================  =========================================================  ==========
``sad_lane`` x LANES            16 absolute differences, half-row trees, four 8x8 sums,    2,800 each
                                partition combine with vector cost
``tracker``                     best four costed candidates of each partition              4,000
``correction``                  true predictors, recost, 8x8 chain, mode decision          3,000
``mv_cost``                     search-time predictor, Exp-Golomb cost units               1,500
``window_read``                 capture registers, rotator, byte shift, broadcast          2,100
``cur_ingest``, ``ref_ingest``  stream slaves, queue and band write addressing, occupancy  800
``search_ctrl``                 group and row sequencing, start and end interlocks         400
``nv_row``                      above-row reads, final-vector write                        300
``axil_regs``                   AXI4-Lite slave and register file                          600
``tap``                         IEEE 1149.1 TAP                                            250
``mbist_ctrl``, collars         March C- sequencer, per-macro compare and first fail       2,000
==============================  =========================================================  ==========

A candidate group is LANES horizontally adjacent candidates that share each
reference row. One group takes 16 cycles, one current row per cycle. In the
first cycle the window macros and queue macros are read. The data is captured
in registers at the macro pins with no logic in between, because the macro
needs 5.3 ns from clock to output at the slow corner. In the next cycle the
32-byte window is rotated in 32-bit steps and shifted by 0 to 3 bytes to the
group's first pixel, and the 256-bit window and 128-bit current-row broadcast
registers are loaded. Lane j takes window bytes j to j + 15, so a group uses
LANES + 15 bytes. Each lane registers 16 absolute differences, sums each half
row in a tree and accumulates the halves into four 8x8 sums. After the
sixteenth row the last level combines the 8x8 sums into the nine partition
sums and adds the vector cost, so the lane delivers a raw and a costed SAD per
partition. The tracker takes one candidate per partition per cycle in scan
order.

The search of macroblock n + 1 starts when the correction unit has loaded the
tracker contents of macroblock n, and when its reference strips and current
macroblock are present and its neighbour-vector entries are written (section
11). A macroblock therefore takes the search cycles plus about 20 cycles of
pipeline fill and hand-over.

5.1 Paths reshaped for 6.667 ns
-------------------------------

Some register paths of the engine and the collars kept less than 0.833 ns of
setup slack at 7.5 ns in the routed sign-off of release 1.0 (func, slow
corner), so they would miss at 6.667 ns. Each was changed in the RTL outside
any loop, with the cycle counts of the search and the correction unchanged.
The paths and their changes are listed in the table below.

=================================================  ===================================  ==========================================  =====
Endpoint (startpoint)                              Slack at 7.5 ns                      Change                                      Flops
=================================================  ===================================  ==========================================  =====
``u_window_read/window_row[97]``                   0.498 ns (also bits 126 and 131,     ``search_ctrl`` decodes the rotation into   +5
(``u_search_ctrl/token_rotate_q[2][1]``)           0.747 and 0.782 ns)                  the one-hot ``rotate_select_q``, which
                                                                                        drives an AND-OR rotator with no decode
``u_collar_win_7/expect_1_q``                      0.733 ns                             each collar takes the expected bit into     +14
(``u_collar_win_7/data_q``)                                                             its own ``expect_q``, so ``data_q`` drives
                                                                                        only the 64 data pins of its macro
=================================================  ===================================  ==========================================  =====

The rotation token thus keeps two binary stages (``token_rotate_q``) and a
third, decoded stage. Bit r of ``rotate_select_q`` selects macro (r + i) mod 8
for window word i.

6 Search order and costs
========================

6.1 Geometry
------------

A candidate row needs G = ceil(32 / LANES) groups, and the window has
R = min(16, floor(64 / G)) candidate rows, so a search takes G x R x 16 cycles
and never more than 1,024. The geometry at each supported lane count is given
in the table below.

=====  ======  ====  ========  ======  ====================
LANES  Groups  Rows  dy        Cycles  Masked lanes per row
=====  ======  ====  ========  ======  ====================
6      6       10    -5 to +4  960     4
7      5       12    -6 to +5  960     3
8      4       16    -8 to +7  1,024   0
9      4       16    -8 to +7  1,024   4
10     4       16    -8 to +7  1,024   8
=====  ======  ====  ========  ======  ====================

The candidates are dx from -16 to +15 and dy from -R/2 to R/2 - 1. Group gi
(0 to G - 1) starts at dx0 = -16 + gi x LANES, and lane j takes
dx = dx0 + j. Lanes with dx above +15 are masked and never reach the tracker.
The scan order is dy outer ascending, group ascending, lane ascending, which
is dx ascending within a row at every lane count. A candidate (dx, dy) is the
quarter-pel vector (4dx, 4dy) everywhere outside the lanes.

6.2 Vector cost
---------------

The length of a signed Exp-Golomb code is len(v) = 2 floor(log2(k + 1)) + 1,
with k = 2v - 1 for v > 0 and k = -2v otherwise. The cost of a vector mv
against a predictor p is

    cost(mv, p) = lambda x (len(mv.x - p.x) + len(mv.y - p.y))

in quarter pels, with lambda the 8-bit LAMBDA value copied at the frame start.
The differences are formed at 11 bits and never wrap.

6.3 Search-time predictor
-------------------------

The search uses one predictor P_s per macroblock for all nine partitions. It
is the 16x16 rule of section 7 with A replaced by a stand-in A'. A' is the
bottom-right entry of the above-left macroblock if that macroblock is
available, else the bottom-left entry of the above macroblock if that one is
available, else unavailable. The stand-in brings its intra flag along, so an
intra stand-in is available with vector 0 and no matching reference. The
costed SAD of partition p is SAD_p + cost((4dx, 4dy), P_s).

7 Predictors
============

7.1 Neighbours
--------------

The true predictors follow H.264 subclause 8.4.1.3 with one reference picture.
The neighbours of each partition are given in the table below. TR, BR and BL
are the top-right, bottom-right and bottom-left 8x8 vectors of the named
macroblock, "own" is the choice already made for that partition inside this
macroblock, and a dash is unavailable.

===========  =============  ==============  ==============  =============
Partition    A              B               C               D
===========  =============  ==============  ==============  =============
16x16        left TR        above BL        above-right BL  above-left BR
16x8 upper   left TR        above BL        above-right BL  above-left BR
16x8 lower   left BR        own 16x8 upper  \-              left TR
8x16 left    left TR        above BL        above BR        above-left BR
8x16 right   own 8x16 left  above BR        above-right BL  above BL
8x8 block 0  left TR        above BL        above BR        above-left BR
8x8 block 1  own block 0    above BR        above-right BL  above BL
8x8 block 2  left BR        own block 0     own block 1     left TR
8x8 block 3  own block 2    own block 1     \-              own block 0
===========  =============  ==============  ==============  =============

The left macroblock is unavailable in column 0, the above row in row 0, the
above-left macroblock in column 0 or row 0, and the above-right macroblock in
the last column or row 0. An unavailable neighbour has vector 0 and no
matching reference. An intra neighbour is available with vector 0 and no
matching reference. The left macroblock's vectors and intra flag come from the
``fv`` transfer, and the above row's from the neighbour-vector entries, each of
which carries its own intra flag. Own choices are available, inter and in the
reference.

7.2 Rules
---------

The predictor is formed by the following rules, in order.

1. If C is unavailable, C takes the place of D, with D's vector, availability
   and intra flag.
2. Directional rules. The 16x8 upper partition takes B if B is inter. The
   16x8 lower partition takes A if A is inter. The 8x16 left partition takes A
   if A is inter. The 8x16 right partition takes C if C is inter.
3. Median rule. If B and C are both unavailable and A is available, B and C
   take A. Then, if exactly one of A, B and C is inter, the predictor is its
   vector. Otherwise it is the component-wise median of the three vectors.

Note that with one reference picture the substitution at the start of rule 3
gives the same predictor as the single-inter case, so no test can observe it.

7.3 Arrival-cycle form
----------------------

The phase 1 predictors (section 9) depend on the left TR vector and intra flag,
which arrive with the ``fv`` transfer. Everything else is precomputed as bounds
(lo, hi) per partition, component and intra-flag value. The bounds are the
full range where the rule selects A itself, (X, X) where it selects a fixed
neighbour X, and the minimum and maximum of B and C for a true median. The
predictor is clamp(intra ? 0 : TR component, lo, hi), a select, two compares
and a select.

In the cycle of the ``fv`` transfer, ``fv_data`` bits [39:0] and [60] go
straight into the arrival registers (``arrival_tr``, ``arrival_br`` and
``arrival_intra``), which are placed by the east pins. The clamp is formed from
these registers in stage 1 of each phase 1 partition, beside the clamps of the
8x16 right partition and block 1, so the registers add no cycle.

8 Tracker
=========

The tracker holds four entries per partition, sorted by costed SAD. An entry
holds the costed SAD (17 bits), the raw SAD (16 bits) and the integer vector
(dx and dy, 5 bits each). A candidate is inserted before the first entry whose
costed SAD is strictly greater, so an equal cost keeps the earlier candidate in
scan order. Masked lanes are never inserted. At the end of the search the
entries go to the correction unit with rank 0 as the best.

9 Correction and mode decision
==============================

9.1 Recost
----------

The correction unit recosts the four entries of each partition with that
partition's true predictor, as cost' = raw SAD + cost((4dx, 4dy), pred), and
chooses the entry with the lowest cost'. Equal costs go to the lower tracker
rank.

9.2 Phases
----------

A partition's predictor can depend on choices made earlier in the same
correction, so the work is done in five phases:

1. 16x16, 16x8 upper, 8x16 left and block 0.
2. 16x8 lower, 8x16 right and block 1.
3. Block 2.
4. Block 3.
5. Mode sums and compare.

The left vectors are registered in the cycle of the ``fv`` transfer, and the
phase 1 predictors are formed from them as each partition is issued (section
7.3). A macroblock in column 0 needs no ``fv`` transfer, and its correction
starts once its tracker contents are loaded and the result register is free.
The correction must reach ``res_valid`` within 17 cycles of the ``fv``
transfer, with the transfer cycle counted as cycle 0, because fractional search
downstream starts on a fixed schedule.

9.3 Mode decision
-----------------

The four mode costs are M0 = 16x16, M1 = 16x8 upper + lower, M2 = 8x16 left +
right and M3 = blocks 0 + 1 + 2 + 3. The lowest wins, and equal costs go to the
lower mode number. The result carries the winning mode's cost and one vector
per 8x8 block, as given in the table below.

====  =====  ==============================================
Mode  Name   Vectors v0, v1, v2, v3
====  =====  ==============================================
0     16x16  all four the 16x16 choice
1     16x8   v0 = v1 = upper choice, v2 = v3 = lower choice
2     8x16   v0 = v2 = left choice, v1 = v3 = right choice
3     8x8    block choices 0, 1, 2, 3
====  =====  ==============================================

9.4 Correction schedule
-----------------------

Cycle 0 is the cycle of the correcting ``fv`` transfer. The load from the
tracker comes first, the bounds are registered one cycle after it, and
``fv_wanted`` is high from the second cycle after the load. In cycle 0 the
left vectors and intra flag are registered. One shared recost pipeline then
takes one partition per cycle from cycle 1, its four candidates in parallel, in
three stages:

1. Predictor and difference.
2. Code length times lambda. The raw SADs of the partition are selected by its
   tag in this stage and registered beside the vector costs.
3. Corrected cost, compare and choice. The six pairwise compares of the four
   corrected costs run side by side, and the winner is the rank that none
   beats, ties going to the lower rank.

The 8x8 blocks form a chain through their predictors, so a block is issued
three cycles after the block it depends on, and the loop holds exactly these
three registers. A fourth register in the loop would space the chain four
cycles apart and take the latency over the bound of 17. The cycle of each
phase is given in the table below, as the cycle at whose end the choice is
registered.

+----------------------------+-------+-------------------------+
| Partition                  | Phase | Choice registered       |
+============================+=======+=========================+
| 8x8 block 0                | 1     | 3                       |
+----------------------------+-------+-------------------------+
| 16x8 upper                 | 1     | 4                       |
+----------------------------+-------+-------------------------+
| 8x16 left                  | 1     | 5                       |
+----------------------------+-------+-------------------------+
| 8x8 block 1                | 2     | 6                       |
+----------------------------+-------+-------------------------+
| 16x8 lower                 | 2     | 7                       |
+----------------------------+-------+-------------------------+
| 8x16 right                 | 2     | 8                       |
+----------------------------+-------+-------------------------+
| 8x8 block 2                | 3     | 9                       |
+----------------------------+-------+-------------------------+
| 16x16                      | 1     | 10                      |
+----------------------------+-------+-------------------------+
| 8x8 block 3                | 4     | 12                      |
+----------------------------+-------+-------------------------+
| mode sums and compare      | 5     | 13 (result register)    |
+----------------------------+-------+-------------------------+

The 16x16 partition is issued last of phase 1 because nothing depends on it.
``res_valid`` is high from cycle 14, three cycles inside the bound of 17, which
is the latency that the testbench measures (``bench_max_correction_latency``).
A macroblock at the left frame edge runs the same schedule without a transfer,
and its ``res_valid`` rises 16 cycles after the load.

At 6.667 ns two report paths of the correction asked for this form in the
placement of the release 2.0 tree before it (``make place``, func mode, slow
corner, ideal clocks). The recost loop's worst path ran from
``u_correction/stage3_tag[2]`` through the select of the raw SADs, the add,
the compares and the winner select to
``u_correction/chosen_vector[1]$_DFFE_PP_/D`` at -0.169 ns. The predictor path
from ``fv_data[1]`` to ``u_correction/whole_pred[5]$_DFFE_PP_/D`` kept
0.115 ns and had lost about 0.25 ns more at sign-off in earlier releases. The
worst slack of each stage in the same placement before and after the change is
given in the table below.

===================================  ==========  =========
Path                                 Before      After
===================================  ==========  =========
stage 1, from the chosen vectors     +0.392 ns   +0.095 ns
stage 1, from the arrival registers  \-          +0.252 ns
stage 2                              +0.223 ns   +0.256 ns
stage 3                              -0.169 ns   +0.266 ns
``fv_data`` to its first register    +0.115 ns   +2.261 ns
===================================  ==========  =========

Stage 1 from the chosen vectors holds the same logic as before, and its change
comes from synthesis and placement. If the clamp from the arrival registers
fails at sign-off, the phase 1 predictors are registered in cycle 1 and the
issue starts in cycle 2, for a latency of 15 cycles and 60 more flops.

10 Memories
===========

10.1 Macros
-----------

All 14 macros are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.8 by 137.0 um, 256
words of 32 bits, port A write, port B read). Each sits behind the wrapper
``sram_2p_256x32``, which ties ``A_DLY`` and ``B_DLY`` to 1 and the bit masks
to all ones, clocks all four macro clocks from ``clk`` and exposes both ports'
BIST pins to the collar. Read data is valid after the clock edge that follows the
read. It is captured in a register at the macro pins and used in the next
cycle. The wrapper flags a port A write and a port B read of one address in
one cycle as an error. The roles and MBIST numbers of the macros are given in
the table below.

==========================  =====  ==================================  ==============================
Instances                   MBIST  Port A (write)                      Port B (read)
==========================  =====  ==================================  ==============================
``u_win_0`` .. ``u_win_7``  0-7    reference beat, two macros a cycle  32 pixels from a 4-aligned x
``u_cur_0`` .. ``u_cur_3``  8-11   current beat, two macros a cycle    one 16-pixel row
``u_nv_0``, ``u_nv_1``      12-13  one entry per ``fv`` transfer       above-left, above, above-right
==========================  =====  ==================================  ==============================

10.2 Address maps
-----------------

Within a 32-bit word, pixel i (0 to 3) sits in bits [8i + 7 : 8i], as in the
stream beats. The maps are given in the table below.

=================  ============================  ========================================  =======
Memory             Location                      Macro and address                         Byte
=================  ============================  ========================================  =======
Reference band     band pixel (x, y), g = x / 4  ``u_win_(g mod 8)``, y x 8 + g / 8        x mod 4
Current queue      slot, row, pixel i            ``u_cur_(i / 4)``, slot x 16 + row        i mod 4
Neighbour vectors  column c, entry bits [63:0]   ``u_nv_0`` [31:0], ``u_nv_1`` [63:32], c  \-
=================  ============================  ========================================  =======

The band is addressed in its own coordinate, 256 pixels wide and 32 rows high.
Thirty-two consecutive pixels from any 4-aligned x hit every window macro
once, so the search reads its window in one cycle. A beat of 8 pixels at an x
that is a multiple of 8 goes into macros g mod 8 and g mod 8 + 1 at one
address. A current beat 2r goes into ``u_cur_0`` and ``u_cur_1``, and beat
2r + 1 into ``u_cur_2`` and ``u_cur_3``. A neighbour-vector entry holds
[9:0] BL.x, [19:10] BL.y, [29:20] BR.x, [39:30] BR.y and [40] intra, and its
other bits are 0.

11 Flow control
===============

11.1 Reference strips
---------------------

A strip is 16 pixels by 32 rows. The source sends W + 2 strips for each
macroblock row (W is the frame width in macroblocks), the first and last being
edge padding, and the strips of macroblock row r cover frame rows 16r - 8 to
16r + 23. Strip k counts every strip since the core reset, continuously across
frames, and covers band x from 16 (k mod 16) to 16 (k mod 16) + 15.

The left strip s of a search is 0 for the first macroblock after the core
reset. It grows by 1 from one macroblock to the next in a row and by 3 from
the last macroblock of a row to the first of the next, also across a frame
change. The macroblock's top-left pixel is band (16 (s + 1) mod 256, 8), and
pixel i of row r of candidate (dx, dy) is band
(16 (s + 1) + dx + i mod 256, 8 + dy + r). A search reads only strips s, s + 1
and s + 2, because port B of a window macro is enabled only when an unmasked
lane uses its bytes.

Strip k may be written only while k <= s_next + 15, where s_next is the left
strip of the oldest search not yet finished. That is the running search or,
with none running, the next one to run, even while it waits for anything else.
A search starts only when strips s to s + 2 are fully written. A write
therefore never reaches a slot that a search still has to read, and port A
never writes a word that port B reads in the same cycle.

11.2 Current queue
------------------

Macroblock n (counted since the core reset) goes into slot n mod 16. It may be
written only while n <= n_next + 15, where n_next is the macroblock of the
oldest search not yet finished, and a search starts only when its macroblock
is fully written.

11.3 Neighbour-vector columns
-----------------------------

Every ``fv`` transfer k writes the BL and BR vectors and the intra flag of
macroblock k into column c(k). The search of macroblock (r, c) with r > 0 waits
until the ``fv`` transfer of macroblock (r - 1, c + 1) has been accepted, or
that of (r - 1, c) when c is the last column. Columns c - 1, c and c + 1 serve
its search-time predictor and the correction bounds. Every read of them comes
before the transfer of (r, c - 1), which replaces column c - 1, because that
transfer is accepted only after the search of (r, c) has finished and been
loaded into the correction unit. The first row of a frame never reads the row,
so stale entries from an earlier frame are harmless.

11.4 Final-vector acceptance
----------------------------

The ``fv`` transfers arrive in raster order over all frames. Transfer k is
accepted only after result k has been transferred. Transfer k of a macroblock
that is not the last in its row corrects macroblock k + 1, and is accepted
only when that macroblock's search has finished, its tracker contents and
bounds are loaded and the result register is free. A row-end transfer corrects
nothing. For a row-end transfer ``fv_ready`` rises at the first ``clk`` edge
after its result's transfer, or at the edge that takes the transfer before it
if that is later. At most four macroblocks are between their hand-over to the
correction unit and their ``fv`` transfer, and a fifth hand-over, with the
search after it, waits.

11.5 Frames and stream errors
-----------------------------

The core copies FRAME and LAMBDA when it starts the search of the first
macroblock of a frame, and only while CTRL.enable is 1. A frame ends after
W x H macroblocks, and every result carries the number of its frame, counted
from 0 after the core reset (Leros-IME Interface Specification, section 4.3).
The block counts the beats of both streams itself. A ``tlast`` or ``tuser``
that disagrees with the count sets the sticky bit STATUS.cur_err or
STATUS.ref_err, and the data is taken as counted.

11.6 Stream and result ports
----------------------------

The port budgets of the 150 MHz grade stay as they are in ns, so the logic
inside the block loses 0.833 ns at each port. In the port slack report of the
release 1.2 hand-off views (``views/reports/sdc_slack.txt``, func, slow
corner, 7.5 ns), the worst stream port was ``cur_tlast`` with 0.342 ns,
through the framing compare, and the worst result port was ``res_valid`` with
0.904 ns, through the MBIST hold gate. The ports are therefore built as given
in the table below.

==============================  ===========================================  ======================
Port                            Register at the pin                          Logic in between
==============================  ===========================================  ======================
``cur_tvalid``, ``ref_tvalid``  valid register of the ingest unit            none
``*_tlast``, ``*_tuser``        last and user registers of the ingest unit   none
``cur_tdata``, ``ref_tdata``    ``queue_a_din``, ``window_a_din``            none
``cur_tready``, ``ref_tready``  ready register of the ingest unit            none
``res_valid``                   handshake register of the correction unit    none
``res_data``                    result and load registers of the correction  none
``res_ready``                   correction handshake, ``nv_row`` taken flag  one or two gates
==============================  ===========================================  ======================

A beat taken at one edge stays in the pin registers for one cycle, where it is
counted and its macro write is enabled. Each macro write therefore happens at
the same edge as in release 1.2, and ``mb_written`` moves at the same edge.
The strip count moves one cycle later, together with the write of the strip's
last beat. The data registers feed the macros directly, so the pin stage adds
four flops per stream and removes the registered write enables and addresses.

Ready is registered and computed one cycle ahead. Its next value assumes that
the beat in the pin registers and the beat at the port are both taken, and
applies the rule of section 11.1 or 11.2 to the unit of the beat after them.
The assumption can only overcount by one beat, so no beat is taken without
room. The MBIST controller gives its hold one cycle early, from the cycle in
which it accepts a run, so the readies fall at the same edge as before.

The result ports need no new register. ``res_valid`` is the correction unit's
own handshake register, and the hold gate in front of it is removed because a
run is accepted only while the correction unit is idle and no search can
start, so no result can be offered in the hold. A simulation assertion in the
top level checks this. A two-entry output stage that gave the correction unit
a registered ready would cost a cycle of correction latency and 108 flops per
entry, against an area headroom of about 68 flops for the grade.

12 Floorplan
============

The outline is a rectangle of about 1.6:1, width over height. Utilization is
standard-cell area of the scan netlist, before the clock tree and repair, plus
macro area over core area. It starts at 53%, within 0.5 point, measured on the
netlist right after the flops are swapped for their scan twins and before
placement, whose timing-driven buffering already adds cells.

The 14 macros stand unrotated in two columns of seven at the west side. Down
each column the orientations alternate FS, N, FS, N, FS, N, FS from the top, so
that the pin edges of neighbouring macros face one shared channel. Four
channels run the whole width of both columns, from the west edge to the logic
region. The macros facing each channel are given in the table below.

=======  ==================================================  =======================================
Channel  Macros                                              Stream pins at its west mouth
=======  ==================================================  =======================================
top      ``u_nv_0``, ``u_nv_1``                              none
second   ``u_win_0``, ``u_win_2``, ``u_win_4``, ``u_win_6``  ``ref_tdata[31:0]`` and ``ref`` control
third    ``u_win_1``, ``u_win_3``, ``u_win_5``, ``u_win_7``  ``ref_tdata[63:32]``
bottom   ``u_cur_0`` .. ``u_cur_3``                          ``cur_*``
=======  ==================================================  =======================================

The capture registers, MBIST collars and ingest logic sit in the channels. The
lanes, tracker, correction unit and register file sit in the east region, with
the correction unit next to the east pins. The logic is not fenced, and three
groups are placed in the channels because their loads are there:

* The TAP's status register collects the fail bits and first failing
  addresses of all 14 collars, so its flops are spread along the channels
  next to the collars.
* The MBIST controller drives all 14 collars and is placed in the second
  channel, near the middle of the columns.
* The broadcast registers of the window read (the window row and the
  current row) sit mostly in the east halves of the channels, between the
  capture registers that feed them and the lanes that they drive.

The TAP runs on the 50 ns ``tck``, and the MBIST controller is busy only in
an MBIST run, so neither has a critical path into the east region. A region
that held the east units' registers was tried at placement and cost over
3 ns of setup, because only registers keep their module's name in the flat
netlist and their gates were still placed in the channels (run record First
Placement, section 4). No signal crosses a macro, so Metal5 over the macros
belongs to the power grid. The pin sides are the streams on
the west edge, ``fv`` and ``res`` on the east, AXI4-Lite and the TAP on the
north, and clock, reset and scan on the south.

12.1 Capture registers
----------------------

Every register that takes a macro output is placed within 50 um of the
output pin that feeds it. These are the window, queue and neighbour-vector
capture registers, which have no logic in front of them, and the read
register of each MBIST collar, which takes both ports through its 2:1
multiplexer. The SRAM read path sets the rule. Clock to output is up to
5.56 ns at the slow corner, 5.84 ns with the 5% late derate, so a capture
register level with the macro's clock has about 0.5 ns of the 6.667 ns
period for wire and setup.

The placement stage finds the registers by query. It follows every output
pin of every macro through at most four gates to the first registers. Each
register is then put in the first three rows outside the macro's halo on its
pin side, level with the mean position of its source pins, and held there
through both global placements, which arrange the other cells around it. The
registers are released for the detailed placement that legalizes them, and
the stage reports the worst pin to register distance (Manhattan, centre to centre) of
each macro.

The distances after detailed placement are given in the table below (run
Placement at 150 MHz).

==================  =========  ============
Macro               Registers  Worst (um)
==================  =========  ============
``u_win_0`` .. 7    96 each    26.0 to 29.7
``u_cur_0`` .. 3    96 each    26.0 to 27.8
``u_nv_0``          96         25.8
``u_nv_1``          73         29.2
==================  =========  ============

13 Power grid
=============

Signals use Metal1 to Metal5, and supplies go up to TopMetal1. The grid has
Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, given in
the table below.

=================  =========  ===========  ===============================================
Layer              Width      Pitch        Joins
=================  =========  ===========  ===============================================
Metal1 rails       0.44 um    3.78 um      cells, stacked to the TopMetal1 straps
Metal5, core       2.6 um     18.9 um      TopMetal1 straps and trunks
Metal5, macros     4.2 um     15.12 um     macro Metal4 supply pins (Via4), TopMetal1
TopMetal1 straps   2.2 um     W / 36       rails, Metal5 straps
TopMetal1 trunks   6 um       W / 3        Metal5 straps only, the six taps
=================  =========  ===========  ===============================================

Each core Metal5 strap lies between two rails, so the Metal5 pads of the rail
stacks keep their spacing. The rail stacks under the trunks are removed, so a
trunk feeds the Metal5 straps and does not drive its current along the rails.
No signal crosses a macro, so Metal5 over the macros belongs to the grid. At
each end of a trunk the first Metal5 strap of its net is widened to a 9 um
landing under the trunk (section 15.5). Over the macro columns the landing
reaches the first Via4 hookup on either side of the trunk, and on the east
trunk it is only as wide as the trunk, to leave the Metal5 tracks of the
logic region to the buses.

TopMetal2 belongs to the chip. It feeds each rail at six taps, three on the
north edge and three on the south, at W/6, W/2 and 5W/6 of the core width W.
Each tap lands on a wide TopMetal1 trunk that runs the full height. The IR
analysis is fed at exactly these six points per rail. Up to release 2.0 the
VSS trunks are centred at x = 468.40, 1,340.56 and 2,212.72 um and each VDD
trunk 10 um further east. The grid script places them there and fails if one
lies more than 1% of W from its fraction. Their centres lie at 0.1636, 0.4969
and 0.8303 of the core width from the core's west edge, between two TopMetal1
straps. A trunk must not move east of its place over the macros, because its
landing's TopVia1 array then sits beside the first Via4 hookup of the macro
below, which takes most of the tap current (record Power Grid at 150 MHz,
section 3).

Release 2.1 has a narrower core, and the strap pitch W/36 follows it. Its
trunks keep their shares of the core width, at x = 461.49, 1,319.57 and
2,177.65 um for VSS, so each stays between two straps and moves west, never
east. Trunks kept at the old x met the straps, and only 8 of the 12 landings
took their TopVia1 arrays.

Static IR drop is at most 2% of the supply at 1.25 times peak power, which is
1.6% at the peak workload's power because the drop scales with current. Every
supply wire and via stays under 60% of its DC current-density limit at 1.25
times the peak workload's current, the derate for 125 C junction over fifteen
years. Peak is full search on high-texture video with the window refill and
queue writes running (the workload bench run), and the EM check reports the
current of each tap and each macro hookup. The block is flat, so the whole
1.6% belongs to this level.

14 Clock structure
==================

``clk`` enters on the south edge. ``lite_clk`` is taken from the divider flop
through one clock buffer (``u_lite_buf``, ``sg13g2_buf_4``) and the test
clock multiplexer (``u_lite_mux``, ``sg13g2_mux2_2``), and ``axil_aclk`` is
its copy at the north port. The generated clocks are defined on the buffer's
output. The functional engine is clock-gated per unit through
``clock_gate``.

``u_lite_buf`` stays the cell that the RTL instantiates. The buffer and its
output net are marked don't-touch before the first repair after the clock
tree, so that no repair resizes the buffer, turns it into a delay cell or
puts a cell between it and the root buffer of the ``lite_clk`` tree. In
shift the divider output reaches only the ``axil_aclk`` port and is timed as
data against ``clk``, with an output hold delay of 0 at the mean ``clk``
arrival. Hold repair meets that check with delay cells on the port branch
behind the root buffer, which leaves the register file's tree undelayed.

14.1 Trunk rule
---------------

Every clock net from a root (``clk``, ``tck`` and the output of
``u_lite_buf``) to the last buffer level is a trunk. A trunk drives only
buffers, inverters, clock gates or the test clock multiplexer. Nets into
registers and macros are leaves and use the default rule. Trunks are routed
on Metal4 and Metal5 where they can, and near pins also on Metal2 and Metal3,
at double width and with the spacing given below.

The rule holds on the routed layout as follows:

- Width is at least twice the layer's width.
- Spacing to every other shape is at least twice the value of the technology
  LEF's spacing table for the wider shape and the parallel run.
- Each layer change away from pins has the cuts that the doubled wire's DC
  current needs: two on Via2 to Via4 and one on Via1.
- Pin access may keep the default width, spacing and vias within 1.44 um of
  its pin, and keeps the single table spacing there.

The router holds one spacing per layer and rule, so the rule takes the
largest spacing that a trunk can need. For the doubled width of 0.40 um the
table gives 0.24 um at a parallel run over 1 um, 0.48 um doubled. The router
places only single-cut vias, and each two-cut via of the kit is wider than
the trunk on one of its layers. Centred on a layer change, the kit's
``Via2_DC2L`` to ``Via4_DC2L`` reach least past the trunk's edges, 0.11 um.
Such a pad must keep 0.42 um, twice the first table entry for its width, so
the layers around Via2 to Via4 take 0.53 um. Via1 needs one cut, because a
doubled Metal1 wire carries 0.32 mA at its DC limit and a cut 0.4 mA. The
rule's values by layer are listed in the table below.

=======  ========  ========  ==============================================
Layer    Width     Spacing   Basis of the spacing
=======  ========  ========  ==============================================
Metal1   0.32 um   0.44 um   table, 0.22 um above a width of 0.30 um
Metal2   0.40 um   0.53 um   centred two-cut via pad, 0.11 + 0.42 um
Metal3   0.40 um   0.53 um   as Metal2
Metal4   0.40 um   0.53 um   as Metal2
Metal5   0.40 um   0.53 um   as Metal2
=======  ========  ========  ==============================================

The rule is built in these steps of the flow:

1. The clock tree stage creates the rule from the LEF and puts it on every
   trunk net.
2. The detailed route lays the trunks first, and every later routing step
   gives the rule again to trunk nets that a repair split.
3. Trunk rounds route again each trunk with a narrowed piece or a close
   neighbour, together with the neighbour, until none is left. A round that
   draws a clock net more than 5% plus 10 um longer, or with more than 1.5
   times plus 10 the vias, than the stage's first route is made again
   without that net, which keeps its first wire and its faults for the rest
   of the stage. In the column gap between the macros the free tracks are
   few, and a trunk routed again there climbed it in steps of a few microns
   with a via pair at each, which made its subtree up to 0.3 ns late (record
   Full Passes of Release 2.0, section 7).
4. The cut stage puts a two-cut via of the kit at each single-cut layer change
   away from pins. Where the via stands alone on its path it is centred on the
   layer change, and it is judged against the rule before it is kept. A
   second pass keeps one cut wherever the router's check marks the first.

14.2 Macro clock schedule
-------------------------

Each macro's clock pins arrive earlier than its capture registers, so that
the read path gains the difference. The amount comes out of the macro's
input side, where address, data and enables keep more than 1 ns of setup
after the tree. After the tree is built, the clock pins of each macro are
taken off their leaf net and driven by one new ``sg13g2_buf_4`` beside the
macro, fed from a higher buffer level of the same tree. The level chosen is
the lowest that gives the scheduled lead of 0.30 ns over the mean arrival at
the macro's capture registers, at the slow corner, and never one that gives
more than 0.50 ns. Only buffers are passed on the way up, never a clock gate
or an inverter.

The leads are given in the table below (run 33, record Placement at 150 MHz, clock tree
stage, estimated wires). The buffer levels of the tree come in steps of about
0.05 to 0.15 ns, so the leads scatter around the schedule. The two
neighbour-vector macros end below it, at the highest level that their branch
offers within 0.50 ns.

==================  ==========  ===========  ===========
Macro               Scheduled   Slow (ns)    Fast (ns)
==================  ==========  ===========  ===========
``u_win_0``         0.30        0.366        0.144
``u_win_1``         0.30        0.321        0.117
``u_win_2``         0.30        0.408        0.180
``u_win_3``         0.30        0.363        0.168
``u_win_4``         0.30        0.369        0.147
``u_win_5``         0.30        0.317        0.116
``u_win_6``         0.30        0.304        0.145
``u_win_7``         0.30        0.377        0.170
``u_cur_0``         0.30        0.324        0.142
``u_cur_1``         0.30        0.331        0.145
``u_cur_2``         0.30        0.327        0.143
``u_cur_3``         0.30        0.332        0.147
``u_nv_0``          0.30        0.283        0.129
``u_nv_1``          0.30        0.240        0.099
==================  ==========  ===========  ===========

The lead is paid in hold at the capture registers. At the fast corner it is
at most 0.18 ns, against the macros' clock to output of 1.87 ns. After the
tree the macro output paths keep 1.609 ns of hold at the fast corner, against
1.742 ns without the schedule, and the macro inputs keep 1.238 ns of setup at
the slow corner. MBIST reads through the same registers at the same period
and keeps the same figures. Shift and ``tck`` do not time the macro outputs
at the core period.

On the routed layouts the level chosen from estimates gives leads of 0.23
to 0.40 ns at the slow corner, and in run 35 the read of ``u_cur_1`` missed
setup by 58 ps at a lead of 0.255 ns. A schedule of 0.40 ns, and a lead
measured after the branch is made (runs 36 and 38, record Full Passes of
Release 2.0), did not bring every macro nearer its schedule, so the tree
keeps the step above.

The read register of each MBIST collar has the collar's 2:1 port select in
front of it, about 0.3 ns that the functional capture registers do not
have, so it is clocked later than they are. After the macro branches, the
read registers of each leaf are taken off the leaf and hung on the net that
feeds the leaf's buffer, behind a branch of three buffers in series: one
``sg13g2_buf_4`` shared by all the leaves of that net, then two
``sg13g2_buf_2`` for each leaf. They are clocked about two buffers after the
leaf. The net gains one load however many of its leaves have read
registers, so no clock pin drives more than Liberty's fanout limit of 8,
and the stage stops with an error where one would. The leaf and the net
above it still drive only registers or only buffers, as the trunk rule
wants. A leaf buffer left without a load is removed. What a read register
drives is the collar's compare, which is registered again and keeps several
ns of setup, and the delay is paid in hold on the read register's own input
from the macro, which has the macro's clock to output of 1.87 ns at the fast
corner. The clock tree stage reports, for each macro, how much later than
the macro its collar read registers are clocked: on the release 2.0 layout
0.429 ns (``u_win_2``) to 0.666 ns (``u_win_1``) on estimated wires (run 44,
record Full Passes of Release 2.0). Its cost beyond hold was the port skew of
a scan chain that ended on a read register: 0.488 ns against 0.5 ns in run
44, at ``u_collar_cur_3/read_q[22]``.

In release 2.1 each collar's read registers sit behind their own clock gate
(section 14.3). The stage then moves the gate's clock pin onto the late
branch, so the gate and its subtree go late together, and it stops if the
gate clocks anything but read registers. On run 48 the read registers are
clocked 0.293 ns (``u_nv_0``) to 0.942 ns (``u_win_5``) after their macro on
estimated wires. The scan stitching keeps chain ends off registers that the
tree clocks late or early, and the ``clk`` port skew is 0.237 ns (run 48).

14.3 Clock gating
-----------------

Every bank of eight or more registers that loads on a common enable formed
from registers is clocked through its own ``clock_gate``, and its hold
multiplexer is left out of the RTL. The wrapper holds the kit's latch gate
``sg13g2_slgcp_1`` with ``scan_en`` on its test enable, so shift and capture
clock every register. Each enable comes from registers, or from logic fed only
by registers, and never from an input port. A gate on a reset domain is also
open while that domain's reset is asserted (``enable | ~rst_n``), so that its
registers take their reset values at the clock edges in reset, as the
registers on the free-running clock do.

The gates are given by unit in the table below, with the registers behind each
on the synthesized netlist of run 46. Lanes, collars and tracker partitions
repeat the gates of one instance. The engine gates open on the engine enable,
which is off in an MBIST run and while the engine is idle, and the lane and
tracker gates below them AND that enable into their own.

======================  ==============================  ============================================  ==============
Unit                    Gates                           Enable                                        Registers
======================  ==============================  ============================================  ==============
Engine                  window, lane, tracker           engine enable                                 680, 1,025, 479
Lane (6)                upper block, lower block        engine enable and the half-row's block        28, 28
Lane (6)                combine, whole                  engine enable and the combine cycle           116, 16
Tracker                 36, one per partition and rank  engine enable, a valid candidate, and the     43 each
                                                        candidate beats that rank
Correction              control, bounds, recost         ``load_valid``, or the state not idle         83, 200, 208
Correction              context, candidates (3)         load accepted                                 119, 312 each
Correction              chosen (9), mode (4)            the partition's stage 3 tag, the mode         10 each, 18 each
                                                        settled
Correction              result                          ``finish``                                    60
Search control          configuration                   a search start on a frame's first macroblock  24
Search control          position                        hand-over accepted (``load_fire``)            43
Search control          group, candidate row, ending    start or the end of a group or row            9, 10, 13
Search control          neighbour entry (3)             the entry's fetch slot                        21, 41, 21
Neighbour-vector row    pending head, pending second    a load into the slot, or a taken result       9, 9
Neighbour-vector row    final-vector count              a row write                                   10
Neighbour-vector row    count low, count high           a taken result, and the low half full         17, 16
Current ingest          macroblock count, frame mark    last beat, first beat of a taken transfer     10, 16
Reference ingest        strip count, frame mark         last beat, first beat of a taken transfer     8, 16
Register file           width, height, lambda           a write of the byte's word and strobe         8 each
MBIST controller        sequence                        an element done, or the drain                 12
MBIST collar (14)       run                             the controller's collar enable                36 each
MBIST collar (14)       read, fail                      a check cycle; a fail clear or set            32, 9 each
======================  ==============================  ============================================  ==============

This gives 147 gates in front of 8,035 of the 8,879 registers. The register
file's gates are on ``lite_clk``, all others on ``clk``.

The correction's control, bounds and recost gates open on ``search_ctrl``'s
hand-over request and stay open while the correction's state is not idle,
the wait for the final vectors included. They close on the cycle after the
result handshake, when the state is idle again. The hand-over comes before
the bounds, ``fv_wanted`` and the final-vector transfer, so the transfer
never has to open a gate, and in column 0 no transfer comes at all. The
final-vector registers at the east pins, the correction's ``load_ready`` and
arrival registers and the neighbour-vector row's ``fv_ready`` logic stay on
the free-running clock. The correction latency and the phase table of
section 9.4 are unchanged.

The collar enable is a register of the MBIST controller. It is set on an
accepted start and cleared one cycle after the run register falls, so that
each collar's ``run`` register, ``BIST_EN`` and port enables see the change
on both edges of a run and the collar drains its last compare. A collar's
write select resets to 1, the value that release 2.0 loaded two cycles after
the reset.

The banks in the table below keep their multiplexer or their free-running
clock. The gating report reads the same list.

=====================  ==============  ====  ========================================================
Unit                   Registers       Bits  Reason
=====================  ==============  ====  ========================================================
Register file          write data      16    loads on the write-data handshake of an input port
Register file          read data       32    loads on the read-address handshake of an input port
Neighbour-vector row   entry, address  49    load on the final-vector handshake of an input port
Neighbour-vector row   waiting queue   36    shifts on the final-vector handshake of an input port
Current ingest         pin register    64    loads on every cycle
Reference ingest       pin register    64    loads on every cycle
TAP                    data register   128   on ``tck``, which stands still in func and mbist
=====================  ==============  ====  ========================================================

A registered enable would load a handshake bank a cycle late, when the
port's data is no longer valid. Registers that load on every edge, such as
the lanes' difference registers, the window capture and the vector cost,
have no enable to gate and stay behind the engine gates only.

The layout places each gate at the centre of its registers, and the clock
tree is built through the gates. A gate whose registers exceed the fanout
limit of 8 drives them through buffers of its own, and a gate output net that
drives buffers is a trunk under the trunk rule of section 14.1. The clock
gating checks of every gate are met at the slow corner in func and mbist.
On the peak workload 65.9% of the registers have their clock stopped for
more than half of the cycles (gating report of run 46).

15 Sizes and margins
====================

15.1 Throughput
---------------

A 720p30 stream has 80 x 45 = 3,600 macroblocks per frame and 108,000 per
second. At 150 MHz that allows 1,388 cycles per macroblock (1,234 at
133.33 MHz). The search
takes 1,024 cycles at LANES = 8 (4 groups x 16 rows x 16 cycles) and 960 at
LANES = 6 (6 groups x 10 rows x 16 cycles), with about 20 more for fill and
hand-over. At LANES = 6 a macroblock therefore takes about 980 cycles, 21%
inside the budget, and the goal of 1,100 cycles holds at every lane count.

15.2 Memories
-------------

The band is 32 rows high because a search reaches band rows 8 + dy + r for dy
from -8 to +7 and r from 0 to 15, rows 0 to 30. It is 256 pixels (16 strips)
wide, so with three strips in use the source can run up to 13 strips ahead of
the search. Its 8 KiB fill the eight window macros (8 x 256 x 4 bytes). The
queue holds 16 macroblocks of 256 bytes in four macros, so the current stream
can run 15 macroblocks ahead. The neighbour-vector row has 256 columns,
matching the 8-bit width field (frames up to 4,096 pixels wide), and its
41-bit entries take two macros side by side.

15.3 Field widths
-----------------

The widths of the cost and SAD fields follow from the ranges given in the
table below. Predictors are 10-bit vectors from -512 to +511 and search
vectors lie from -64 to +60, so a difference lies within -575 to +572.

=================  ===============================  ====
Quantity           Largest value                    Bits
=================  ===============================  ====
Vector difference  575                              11
Exp-Golomb length  21 (k = 1,150)                   5
Vector cost        255 x 42 = 10,710                14
Raw SAD, 8x8       64 x 255 = 16,320                14
Raw SAD, 16x16     256 x 255 = 65,280               16
Costed SAD         65,280 + 10,710 = 75,990         17
Mode cost          4 x (16,320 + 10,710) = 108,120  17
=================  ===============================  ====

The result's cost field has 18 bits, one more than the largest mode cost
needs.

15.4 Core size
--------------

The 14 macros cover 14 x 702.8 x 137.0 um = 1.35 mm2. The first estimate of
about 32,000 cells gave 0.70 mm2 and a core of about 3.9 mm2. The floorplan
script sizes the core from the scan netlist instead, whose 47,409 cells at six
lanes cover 0.92 mm2, so at 53% utilization the core needs 4.28 mm2. The
core was fixed at that size for release 1.0 and is kept for every later
release, so that the block drops into the same place in the chip. The
floorplan stage fails a netlist whose scan netlist does not start within 0.5
point of 53% on it. A macro
column is 2 x 702.8 = 1,406 um wide, and seven macros with four channels of
about 165 um make 7 x 137.0 + 4 x 165 = 1,619 um. The core of 2,616 by
1,637 um (1.6:1) holds the columns at its full height and leaves an east
region of about 1,140 by 1,637 um for the logic. With the margins for the
pins and rails the die is 2,697 by 1,652 um (4.455 mm2), under the outline
bound of 4.5 mm2, which leaves about 1% for repair. Any later netlist must
still fit under that bound.

The clock gates of release 2.1 take the place of enable multiplexers. Its scan
netlist covers 845,862 um2 of cells, so with the macros it starts at 51.2% of
the kept core, outside the band. The core therefore shrinks at its own ratio
of 1.6:1 to 2,574.24 by 1,610.28 um, on which it starts at 52.9% (run 47). The
die becomes 2,654.88 by 1,625.40 um (4.315 mm2) with the same margins. The
pins keep their edges and order, the macro columns keep their place from the
west edge, and the channels and the logic region shrink with the height and
width. The supply trunks keep their shares of the core width (section 13),
and the Leros-IME Integration Notes give the new pin places and tap currents.

Release 2.2 keeps release 2.1's outline, pins and taps. Its scan netlist
holds the 62 spare clusters of section 18.3, 18,155 um2, so it starts at
53.36% of the core (52.92% without them, run 49), within the band.

15.5 Power and taps
-------------------

The peak workload drew 130.5 mW in the sign-off power run of release 1.2 at
133 MHz (run 26). Nearly all of it is dynamic, so at 150 MHz it draws about
130.5 x 1.125 = 147 mW, and the grid is sized for that figure. Sign-off takes
each cell's power at the typical corner and runs its IR analysis at 1.2 V, so
at 1.25 times 147 mW each rail carries 153 mA, against 135.9 mA at 133 MHz.

A tap carried 15.1 to 34.9 mA at 133 MHz, the most at the south ends of the
middle trunks, which feed the south edge of the macro columns. The spread
depends on how the SRAMs join their own supply ports, which their views do
not give, so the rail EM check solves both cases. Scaled to 150 MHz the worst
tap draws 39.3 mA. Each tap's trunk and the TopVia1 array of its landing are
therefore sized for 40 mA, and the Via4 hookups of the macros for their
133 MHz share at the 150 MHz current.

The sizes follow from the DCCURRENTDENSITY of the technology LEF at 60%, as
given in the table below.

==================  ===========  ===========  =========  ===========  ===========  ===========
Element             Limit        At 60%       Current    Needed       Drawn        At 60%,
                                                                                   drawn
==================  ===========  ===========  =========  ===========  ===========  ===========
TopMetal1 trunk     15 mA/um     9 mA/um      40 mA      4.44 um      6 um         54 mA
TopVia1, landing    1.4 mA/cut   0.84 mA/cut  40 mA      48 cuts      60 cuts      50.4 mA
Via4, macro hookup  0.4 mA/cut   0.24 mA/cut  16.9 mA    81 cuts      81 cuts      19.4 mA
Metal5, macros      2 mA/um      1.2 mA/um    --         --           4.2 um       5.04 mA
==================  ===========  ===========  =========  ===========  ===========  ===========

Six TopVia1 columns fit under a 6 um trunk (0.42 um cuts at 0.84 um pitch
with 0.61 um of TopMetal1 enclosure). The 48 cuts therefore need 8 rows and a
Metal5 landing of at least 8 x 0.84 - 0.42 + 2 x 0.1 = 6.5 um. The landing is
9 um, which holds 10 rows and stays under the 10 um of the wide-metal spacing
rule. It grows from the first strap of its net towards the die edge and keeps
0.6 um from every other Metal5 supply shape. Over the macro columns the
landing reaches the first Via4 hookup on either side of the trunk, so that
the hookups take its current directly. Under the east trunk it is only as
wide as the trunk. A longer landing there would draw more current into the
2.6 um core strap on either side of it, which holds 3.1 mA at 60%.

The worst Via4 hookup in the supply EM check's bound carried 15.02 mA (52.2%
of its limit) at 133 MHz, on the 72-cut array (8 rows of 9) beside the VDD
landing of the middle trunk (run 26). At 150 MHz that is 16.9 mA, 58.7% of
72 cuts, and keeping 52.2% needs 81 cuts, 9 rows of 9 on the 4.42 um pin.
The macro straps are therefore widened from 4.0 to 4.2 um, which holds 9
rows of 0.19 um cuts at 0.48 um pitch (4.13 um with 0.05 um enclosure): 81
cuts on the 4.42 um pins and 54 on the 2.81 um pins. Note that the bound
depends on how many Metal5 nodes the IR run gives an array. A 4.8 um strap
with 90 cuts got five nodes instead of three and read 63.6%, although its
current per cut was lower (record Power Grid at 150 MHz, section 4).

In run 31 the peak workload drew 146.1 mW. At 1.25 times that peak the worst
tap carries 39.1 mA (VSS, south end of the middle trunk, macro ports joined),
and on the solved network the trunks reach 43.5% of their limit, the TopVia1
arrays 27.9%, the landings 50.1% and the macro hookups 21.0%. The worst
hookup of the supply EM check's bound reads 51.9%. The static drop is 1.20%
at peak against 1.6%. The current of every tap and what the chip's
feed must carry at each are given in the Leros-IME Integration Notes,
section 4.

The clock gates of release 2.1 bring the peak workload to 105.6 mW in run 48,
against the goal of at most 130 mW. At 1.25 times that peak the worst tap
carries 31.5 mA (the same tap), the trunks reach 35.0% of their limit and the
worst wire of the solved network 43.2% (Metal5 over the macros), and the
static drop is 0.73% at peak. The grid keeps the sizes of the table above.
The saving falls on the registers and the clock network, whose power drops
from 60.6 and 27.2 mW to 33.7 and 12.4 mW, while the macros keep their 41.9
mW. The taps at the south end of the macro columns therefore fall less than
the total.

15.6 Crosstalk on set and reset nets
------------------------------------

A glitch on a net that reaches an asynchronous set or reset pin resets
registers in the middle of traffic, and no sign-off check judges it. The
crosstalk on every such net must therefore stay at or below 0.30 of the
supply at the slow corner. The figure takes every neighbour to switch at once,
each with the sharpest edge that its driver makes at its load, while the
net's own driver holds it. The kit's ``sg13g2_inv_1`` has a unity-gain noise
margin of 0.43 of the supply at the slow corner (1.08 V, 125 C), and a
``sg13g2_sdfrbpq_1`` loses a stored 1 when ``RESET_B`` falls to 0.49 of the
supply. The limit is the smaller margin divided by 1.42, the ratio of
coupling capacitance between the router's extraction and sign-off's on a long
reset net, so that a net that passes on one extraction also passes on the
other. The project's own reset crosstalk check measures it on the routed
layout.

Reset nets are kept short and strongly driven from placement on, because
the figure grows with the holding driver's resistance and with the length of
wire that couples. After the placement repair, every net into a set or reset
pin, and every net before it through buffers and inverters, is cut by
repeaters into wires of at most 150 um wherever a repeater can be placed.
Nets across a macro row stay whole, and their drivers take the sizing below. Each buffer and inverter of that
tree is then sized up until its Liberty drive resistance in kohm times the
half perimeter of its net in um is at most 280. That keeps ``sg13g2_buf_1``
to 45 um, ``sg13g2_buf_2`` to 90 um and ``sg13g2_buf_4`` to 180 um. On the
routed release 1.0 layout, none of the 695 reset nets within both bounds had
a figure above 0.16. The worst net within the drive bound alone, at 0.303 of
the supply, was 382 um long.

16 Verification
===============

The reference model is bit-exact to this specification. It runs the streams
through the band and queue address maps, the search, the tracker, the
neighbour-vector row and the correction in stream order, so it also checks
that the write rules of section 11 keep every strip and macroblock in place
until it is read. Its self-test works standard predictor cases by hand
(section 7), including the block 2 chain with left BR (0,0), block 0 at (8,0)
and lambda 4. The commands are:

::

    python3 model/leros_ime_model.py --selftest
    python3 model/gen_cases.py [--lanes N] [--out DIR] [CASE ...]
    python3 model/leros_ime_model.py --lanes N --check DIR ...

The generator writes each case into tests/cases/NAME/ by default as five
``$readmemh`` files of one word a line, each with one comment line at the top.
``cfg.hex`` holds the frame count F and then, per frame, the FRAME value, the
LAMBDA value and the macroblock count. ``cur.hex`` holds every current beat,
``ref.hex`` every reference beat, ``fv.hex`` the ``fv_data`` word of each
macroblock in raster order over all frames, and ``res.hex`` the expected
``res_data`` of each macroblock. The testbench derives ``tlast`` and ``tuser``
from the counts. The check mode recomputes ``res.hex`` from the other four
files. The frame_wrap case adds a sixth file, ``res_passes.hex``, with the
258 results of its one-macroblock frame sent 258 times in a row, so that the
frame number runs through its wrap. Results depend on LANES only through R,
so they are the same at 8, 9 and 10 lanes and differ at 6 and 7. The cases
are given in the table below.

==========  ==============================  ===========  =========  =========
Case        Frames (W x H, lambda)          Macroblocks  cur beats  ref beats
==========  ==============================  ===========  =========  =========
workload    8 x 2, 4                        16           512        1,280
widths      1 x 17 and 2 to 4 x 3, 2 to 8   44           1,408      6,144
wide        80 x 2, 4                       160          5,120      10,496
predictors  six directed frames, 4          45           1,440      4,288
frames      five frames, 0 to 255           22           704        2,560
small       3 x 2, 4                        6            192        640
frame_wrap  1 x 1, 4 (sent 258 times)       1            32         192
==========  ==============================  ===========  =========  =========

The random cases copy each 8x8 block from the reference at one of one, two or
four vectors per macroblock (dx -16 to +15, dy -8 to +7) and add noise of up to
2, so every mode wins in some macroblocks. Their ``fv`` vectors are random
within 128 quarter pels, about 15% are intra with nonzero vector fields, and
the reserved bits are random. The frames case also uses the extreme vector
values -512 and +511. The predictors case builds reference rows that repeat
every 2 or 8 pixels, so each block ties along dx and the true predictor
decides. It holds every case of findings R2 and R3 of the Leros-IME Design
Review, intra above and above-right over an inter left (8,0), the right 8x16
half taking the left half as A with C intra or unavailable, and C taken from D.
Its sixth frame has flat pixels, so every candidate has the same SAD and the
search-time cost alone decides which four candidates the tracker keeps. Its
neighbour vectors are chosen so that the correction picks entries of every
rank and vector differences of every code length. The widths case holds one
frame 17 macroblock rows tall, so the row counter passes 16.

Every run holds the ``fv`` transfer of a frame's last macroblock until the
first result of the next frame has arrived, which the flow-control rules
allow because a first-row search waits for no final vectors.

The testbench runs are workload, widths, wide, backpressure, predictors,
frames, core_reset, lite_reset, tap_mbist, strips_late and frame_wrap. Each
has a watchdog and ends with ``BENCH PASS``. The workload run prints ``FIGURE
cycles_per_mb``, and every run that corrects prints ``FIGURE
correction_latency`` with its worst count.

After its core reset the core_reset run holds the row-end transfer of the
first row for 2,500 cycles, about twice the time of one macroblock. The first
result of the second row needs only the other transfers of the first row
(section 11.3), so it must arrive while that transfer is held. A core whose final-vector
count survived the reset would wait for a transfer that never comes, and the
run fails with its own message rather than by the watchdog.

The unit benches in ``tb/unit/`` check the correction unit against the
generated cases in ``tests/cases/unit_correction``, the register file, the
clock and reset unit, the TAP with the MBIST, and the two stream ingest
units. The ingest bench checks every macro write against the beats taken, the
room rule at every write, that ready is high whenever the unit after the next
beat has room, and the readies across a core reset and an MBIST hold. The
engine smoke bench runs the whole block once on each generated case. Each ends
with ``BENCH PASS``, and ``make unit`` runs them all in CI.

17 RTL freeze
=============

The RTL of releases 1.0 to 1.2 was frozen at commit 9fc1364, the commit that
set six lanes. Release 2.0 changes the paths that bind at 6.667 ns (sections
5.1, 9.2 and 11.6) and is frozen at commit 304102f. At that commit the
placed design keeps +0.029 ns of setup slack and no negative slack at the
slow corner, with scan flops, clock gates, the 5% derate and 250 ps of
uncertainty in (run 28). Release 2.1 adds the clock gates of section 14.3
and layout revision 3, and is frozen at commit c0bbd97. At that commit the
placed design keeps -0.071 ns of setup slack (1.1% of the period) at the slow
corner, with TNS -0.245 ns, scan flops, every clock gate, the 5% derate and
250 ps of uncertainty in (run 47). Release 2.2 adds the revision cells of
section 18.4 with layout revision 4 and is frozen at commit e6f20c6. At that
commit the placed design keeps -0.056 ns of setup slack (0.8% of the period)
at the slow corner, with TNS -0.213 ns, the spare cells in and the rest as
before (run 49). After a freeze an RTL change needs a
reason from a report, a review or a failing test, and its commit names that
reason.

18 ECO releases
===============

18.1 Build
----------

Releases 1.1 and 1.2 are ECOs on the routed database of release 1.0, each
built at its own commit (section 19.1). The tree keeps these ECO stages for
a later ECO that may change the base layers. A fix on release 2.2 or later is
made in metal by the stage of section 18.5 instead. An ECO's RTL and test
change stands as patches in ``eco/``. ``make eco-source`` copies the RTL, bench, model, cases and manifest
to ``build/eco/src``, applies the patches without fuzz, writes the cases again
with the patched generators, and points the copy's manifest and bench at the
copy. The copy is synthesized with the tree's script and constraints, and the
ECO stages (``make eco-gds``) patch its netlist into the release database in
``build/eco``. The ECO brings its own sign-off configuration with the same
locked limits, a ``[frozen]`` table and bounds on the cells added, removed,
resized and moved and the nets routed again.

18.2 Functional patch
---------------------

Release 1.1 is an ECO on the routed database of release 1.0. Both RTL
versions are synthesized by the same script. Every register, macro input and
output port of the two netlists is compared by simulating its fan-in cone
with 8,192 random patterns on the named registers and ports that feed it, and
the cones that differ are copied from the new netlist into the database. For
this change they are the 16 new registers, the data input of
``u_axil_regs/rdata_q[16]`` and the outputs ``res_data[123:116]``.

Every cell of release 1.0 keeps its place, and the pins, their order and the
outline do not change. The fill is removed and laid again, so new cells take
free sites near their loads. A new register takes the clock leaf and the
reset net of the nearest old register that shares them, if the leaf has fewer
than eight sinks, and joins the scan chain behind the nearest scan flop. The
output ports keep their buffers, whose inputs move from the tie cells to the
new registers. Timing is repaired on the changed paths alone: the repair may
add cells and resize new ones, and the cells and nets of release 1.0 stay as
they were, except nets that gained a pin. Only the nets that the patch and
the repair touch are routed again.

Every cell serves the function, so the patch stage removes each cell whose
output reaches no register, latch, clock gate, macro or output port, with
tie, fill and decap cells and diodes aside, and routes the nets that lose a
pin again. For this change they are seven cells: the buffer between the tie
cell and the port buffers of ``res_data[123:116]``, and the old data path of
``u_axil_regs/rdata_q[16]`` (a gate pair and four hold buffers). Release 1.1
left them in place. From release 1.2 on they are removed and listed in the
``[frozen]`` table.

Sign-off holds the result to the release 1.0 database, with the placement,
pins, pin order, outline, ports and clock tree kept, the new registers being
the only new sinks of the tree, and proves the layout equal to the new RTL.

18.3 Spare cells
----------------

From release 2.2 on the layout carries spare cells, so that a fix found
after tape-out can be made in metal alone. They stand in clusters of one
mix, given in the table below, and are spread by rule over the block, not
aimed at a unit. A cluster covers 284.9 um2, and 315.7 um2 with a clock gate.

==================  ==========================  =====  ==========================================
Name                Cell                        Count  Use
==================  ==========================  =====  ==========================================
``nand2<n>``        ``sg13g2_nand2_1``          2      logic
``nor2<n>``         ``sg13g2_nor2_1``           2      logic
``inv<n>``          ``sg13g2_inv_1``            2      logic, or a pair as a delay
``and20``           ``sg13g2_and2_1``           1      logic
``or20``            ``sg13g2_or2_1``            1      logic
``xor20``           ``sg13g2_xor2_1``           1      logic
``mux20``           ``sg13g2_mux2_1``           1      logic
``a21oi0``          ``sg13g2_a21oi_1``          1      logic
``o21ai0``          ``sg13g2_o21ai_1``          1      logic
``nand30``          ``sg13g2_nand3_1``          1      logic
``buf0``            ``sg13g2_buf_4``            1      a long net
``dff<n>``          ``sg13g2_sdfrbpq_1``        2      a register with reset and scan
``diode<n>``        ``sg13g2_antennanp``        2      antenna repair of a fix
``tiehi0``          ``sg13g2_tiehi``            1      a constant 1 for a fix
``tielo0``          ``sg13g2_tielo``            1      holds every spare input of the cluster
``gate0``           ``sg13g2_slgcp_1``          1      clock gate, in every fourth cluster
==================  ==========================  =====  ==========================================

Each cell is named ``spare_<column>_<row>_<cell><n>``, where column and row
count the cluster's place on the grid from the west and from the south. The
clusters are made after the scan swap, so the netlist on which the starting
utilization is measured (section 15.4) holds them, and the scan stitch leaves
them out by name, so they are on no chain. Every data, scan and enable input
and the flops' ``RESET_B`` are tied to the cluster's ``tielo0``, so the flops
stay in reset and no spare output toggles. The clock pin of every spare flop
and spare gate is on ``clk`` before the clock tree is built, and the tree
builder balances it as a sink like any other. A fix that uses a spare flop
therefore adds no load to a leaf net, which the fanout limit of 8 would not
allow. The diodes are left unconnected. Repair and the tree builder may not
change the spare logic cells and diodes. Every script that finds cells by
master leaves out ``spare_*`` by name, and an unused spare gate is no
functional gate.

The detailed placement stage puts the clusters on a grid and fixes them
there before the incremental placement, so no later placement moves them.
The grid has 6 columns by 7 rows over the east region, starting 50 um east
of the macro halos, and 5 columns along the middle of each of the four macro
channels. It leaves out the rows next to the macro halos, where the capture
registers sit within 50 um of the macro pins (section 12.1). Each cluster
fills three rows about its grid point. The 62 clusters hold 1,256 cells, and
every register lies within 155 um of a spare flop. The unused spares draw
0.82 mW in their clock pins on the peak workload, and the tree buffers that
feed them alone 0.44 mW more (run 50).

18.4 Revision cells
-------------------

Each bit of PARAMS[23:16] is driven by a revision cell of its own, a
``sg13g2_tiehi`` and a ``sg13g2_tielo`` side by side
(``u_axil_regs/g_revision[N].u_revision``). The bit's net is on the cell that
gives the layout revision and the other output is left open. Both cells are
kept through synthesis and layout. The register file reads the bits through
its read multiplexer as before. The open cell has no net, so the placer
would put it anywhere. The detailed placement stage therefore puts each pair
on a free site where the placer left the cell in use, with the open cell
abutting it, and fixes both. The own check ``check-revision-pairs`` holds
the final layout to this, each bit on a net of its own. A flip moves the
bit's net from one cell to the other, so it changes the wiring beside the
pair and to its read gate only.

18.5 Metal-only ECO
-------------------

From release 2.2 on the base layers of the released layout are frozen:
wells, diffusion, implants, poly, contacts, and every cell and fill cell in
its place. A later change of function is made on the spare cells and
retired cells in Metal1 to Metal5 and Via1 to Via4, with TopMetal1, TopVia1
and the grid untouched.

The metal-only stage works on the routed database of the base. It takes a
patch that names the spares to use and the cells to retire, holds every
cell, fill cell and unchanged wire, and routes only the changed nets on
Metal1 to Metal5. It never removes a cell, adds a repair buffer, or places
fill or diodes again. Antenna repair uses the clusters' spare diodes and
layer changes. A retired cell keeps its place, its inputs move to a tie and
its output is opened, and it is listed by name in the fix's record. The
stage is judged by the sign-off configuration's ``[frozen]`` table against
the base's routed database.

A fix is written as a file of statements, one a line, with the cell and pin
names of the netlist. The statements are given in the table below. Every
target is read on the base before the first change, so their order is free,
and a pin may be changed once.

====================================  ==================================================================
Statement                             Effect
====================================  ==================================================================
``connect CELL PIN pin CELL2 PIN2``   the pin joins the base's net on ``CELL2/PIN2``
``connect CELL PIN net NAME``         the pin joins the base's net ``NAME``
``connect CELL PIN new NAME``         the pin joins the new net ``NAME``
``connect CELL PIN tie``              the pin joins the tie-low net of the nearest cluster
``connect CELL PIN open``             the pin is left open
``retire CELL``                       every input of the cell to the nearest tie-low net, every output
                                      open
====================================  ==================================================================

The fix is refused when it names a cell or pin that the base lacks, changes
a pin twice, retires a spare, leaves a net with two drivers or with loads and
no driver, leaves a driver with no load on a net of cells other than a tie,
or leaves a used spare's output open. A tie cell keeps its net when its last
load moves away, as the open tie of every revision pair does in the base,
because a cell with no net at all reads as removed at sign-off. Each spare
that it changes is used. ``make metal-eco`` takes the base from ``METAL_ECO_BASE`` (default
``build/flow/6_final.odb``, with its DEF beside it), copies it into the
stage's folder and never builds it. The router moves routed neighbours and
replaces vias that are not its own, so every other routed net is held as
special wires while the changed nets are routed, and only their wiring is
spliced into the base's DEF. Where every seed leaves a marker against a held
wire, the held net that the marker names is routed with the changed nets and
listed with them. The result must keep every component, pin, supply wire,
via definition and other net of the base's DEF, with the changed nets on
Metal1 to Metal5. The stage writes the fix's list, a line ``used NAME`` for
each spare that it uses and ``retired NAME`` for each cell that it retires,
which the dead-cell, scan chain and gating checks take as ``FIX_LIST``.

19 Releases and speed grades
============================

19.1 Releases
-------------

Each release is built from a clean checkout of its commit with an empty
build folder, by the commands given in the table below.

=======  =======  ============  ==================================================  ==============
Release  Commit   ``clk``       Build                                               Layout folder
=======  =======  ============  ==================================================  ==============
1.0      1af0b33  7.5 ns        ``make gds``, ``make signoff``                      ``build/flow``
1.1      d8a34c1  7.5 ns        ``make gds`` (rebuilds 1.0 by ``make base`` first)  ``build/flow``
1.2      ae93dc7  7.5 ns        ``make eco-gds``, ``make signoff``                  ``build/eco/flow``
2.0      37c3dd6  6.667 ns      ``make gds``, ``make signoff``                      ``build/flow``
2.1      8cfc4c2  6.667 ns      ``make gds``, ``make signoff``                      ``build/flow``
2.2      c66bbeb  6.667 ns      ``make gds``, ``make signoff``                      ``build/flow``
=======  =======  ============  ==================================================  ==============

Releases 1.1 and 1.2 add the frame number (result bits 123 to 116) and the
layout revision (PARAMS bits 23 to 16, which reads 1) to release 1.0 as an ECO
on its routed database. Release 2.0 has the function of release 1.2, with
layout revision 2, as a new layout from RTL at 150 MHz on the same outline,
pins and taps. Release 2.1 has the function, ports, clocks and budgets of
release 2.0, with the clock gates of section 14.3 and layout revision 3, as
a new layout from RTL on a smaller outline (section 15.4). Release 2.2 has
release 2.1's function, ports, clocks and budgets, with the spare cells and
revision cells of sections 18.3 and 18.4 and layout revision 4, as a new
layout from RTL on release 2.1's outline, pins and taps.

19.2 Targets of the 150 MHz grade
---------------------------------

Everything in sections 1 to 16 holds at both grades, with the changes listed
in the table below. The port budgets are kept in ns, because the logic outside
the block takes the same time at either grade, so the budgets left inside the
block shrink by the whole 0.833 ns.

=================================  =====================  ======================
Item                               133 MHz (1.0 to 1.2)   150 MHz (2.0)
=================================  =====================  ======================
``clk`` in func and mbist          7.5 ns                 6.667 ns
``lite_clk``, ``axil_aclk``        15 ns                  13.333 ns
``tck``, shift                     50 ns, 40 ns           50 ns, 40 ns
Longest ``set_max_delay``          7.5 ns                 6.667 ns
Scan ports outside shift           3.75 ns                3.333 ns
``fv_data`` to first register      4.25 ns                3.42 ns
Register to ``fv_ready``           5.35 ns                4.52 ns
Streams, in the block              3.85 ns                3.02 ns
AXI4-Lite, in the block            7.25 ns                5.58 ns
Cycles per macroblock, latency     1,100 and 17           1,100 and 17
=================================  =====================  ======================

The sign-off configuration includes the locked limits of the 133 MHz grade
and tightens them with goals on the period and on the longest
``set_max_delay``, at most 6.667 ns each.

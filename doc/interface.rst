.. ============================================================================
.. interface.rst
.. Leros-IME ports, fields and registers
.. ============================================================================

===================================
Leros-IME Interface Specification
===================================

1 Design
========

Leros-IME takes current macroblocks and reference strips on two 64-bit
AXI4-Stream inputs, takes the final vectors of each macroblock on a 64-bit
valid/ready input (``fv``), and gives one 128-bit result per macroblock on a
valid/ready output (``res``). A 32-bit AXI4-Lite slave on the half-rate clock
holds the configuration and status, and an IEEE 1149.1 TAP runs the memory
self-test. The block's operation is described in the Leros-IME Specification.

Every valid/ready interface follows the usual rule. A transfer happens on a
clock edge where valid and ready are both high, and the sender keeps valid and
its data unchanged until then. All input minimum delays are 0 ns. Every port
is driven by ``sg13g2_buf_4`` and loaded with 20 fF. The budgets below are
maximum external delays in the func and mbist modes. In shift mode every port
has 10 ns in and out.

2 Ports
=======

2.1 Streams
-----------

The stream ports are listed in the table below. They sit on the west edge.

==============  =====  =========  =======  ==========  =========================================
Port            Width  Direction  Clock    Budget      Function
==============  =====  =========  =======  ==========  =========================================
``cur_tdata``   64     in         ``clk``  3.4 ns in   8 pixels of the current macroblock
``cur_tvalid``  1      in         ``clk``  3.4 ns in   beat valid
``cur_tready``  1      out        ``clk``  3.4 ns out  beat taken when both are high, from a register
``cur_tlast``   1      in         ``clk``  3.4 ns in   last beat (31) of a macroblock
``cur_tuser``   1      in         ``clk``  3.4 ns in   first beat of a frame
``ref_tdata``   64     in         ``clk``  3.4 ns in   8 pixels of a reference strip
``ref_tvalid``  1      in         ``clk``  3.4 ns in   beat valid
``ref_tready``  1      out        ``clk``  3.4 ns out  beat taken when both are high, from a register
``ref_tlast``   1      in         ``clk``  3.4 ns in   last beat (63) of a strip
``ref_tuser``   1      in         ``clk``  3.4 ns in   first beat of a frame
==============  =====  =========  =======  ==========  =========================================

Every stream input goes straight into a register at the pin.

2.2 Final vectors and results
-----------------------------

The ``fv`` and ``res`` ports are listed in the table below. They sit on the
east edge.

=============  =====  =========  =======  ==========  ======================================
Port           Width  Direction  Clock    Budget      Function
=============  =====  =========  =======  ==========  ======================================
``fv_data``    64     in         ``clk``  3.0 ns in   final vectors of one macroblock
``fv_valid``   1      in         ``clk``  3.0 ns in   transfer valid
``fv_ready``   1      out        ``clk``  1.9 ns out  transfer taken, driven from a register
``res_data``   128    out        ``clk``  3.0 ns out  result of one macroblock, from registers
``res_valid``  1      out        ``clk``  3.0 ns out  result valid, from a register
``res_ready``  1      in         ``clk``  3.0 ns in   result taken when both are high
=============  =====  =========  =======  ==========  ======================================

2.3 Register access
-------------------

The AXI4-Lite ports are listed in the table below. They sit on the north edge
and are timed against ``axil_aclk``, which is ``lite_clk`` (13.333 ns in release 2.0,
15 ns in releases 1.0 to 1.2, fixed phase to ``clk``).

================  =====  =========  =============  ==========  ===============================
Port              Width  Direction  Clock          Budget      Function
================  =====  =========  =============  ==========  ===============================
``axil_aclk``     1      out        \-             \-          ``lite_clk`` for the master
``axil_aresetn``  1      in         async          \-          register-file reset, active low
``axil_awaddr``   8      in         ``axil_aclk``  7.5 ns in   write byte address
``axil_awvalid``  1      in         ``axil_aclk``  7.5 ns in   write address valid
``axil_awready``  1      out        ``axil_aclk``  7.5 ns out  write address taken
``axil_wdata``    32     in         ``axil_aclk``  7.5 ns in   write data
``axil_wstrb``    4      in         ``axil_aclk``  7.5 ns in   byte enables
``axil_wvalid``   1      in         ``axil_aclk``  7.5 ns in   write data valid
``axil_wready``   1      out        ``axil_aclk``  7.5 ns out  write data taken
``axil_bresp``    2      out        ``axil_aclk``  7.5 ns out  always OKAY (0)
``axil_bvalid``   1      out        ``axil_aclk``  7.5 ns out  write response valid
``axil_bready``   1      in         ``axil_aclk``  7.5 ns in   write response taken
``axil_araddr``   8      in         ``axil_aclk``  7.5 ns in   read byte address
``axil_arvalid``  1      in         ``axil_aclk``  7.5 ns in   read address valid
``axil_arready``  1      out        ``axil_aclk``  7.5 ns out  read address taken
``axil_rdata``    32     out        ``axil_aclk``  7.5 ns out  read data
``axil_rresp``    2      out        ``axil_aclk``  7.5 ns out  always OKAY (0)
``axil_rvalid``   1      out        ``axil_aclk``  7.5 ns out  read data valid
``axil_rready``   1      in         ``axil_aclk``  7.5 ns in   read data taken
================  =====  =========  =============  ==========  ===============================

2.4 Test, clock, reset and scan
-------------------------------

The remaining ports are listed in the table below. The TAP ports sit on the
north edge, the rest on the south. ``scan_out`` is driven low until the chains
are stitched in the layout.

=============  =====  =========  =======  ================  ==========================================
Port           Width  Direction  Clock    Budget            Function
=============  =====  =========  =======  ================  ==========================================
``tck``        1      in         \-       \-                test clock, 50 ns, asynchronous
``trst_n``     1      in         ``tck``  10 ns in          TAP reset, active low, release timed
``tms``        1      in         ``tck``  10 ns in          test mode select
``tdi``        1      in         ``tck``  10 ns in          test data in
``tdo``        1      out        ``tck``  10 ns out         test data out, changes on the falling edge
``clk``        1      in         \-       \-                core clock, 6.667 ns (40 ns in shift)
``rst_n``      1      in         async    \-                core reset, active low
``test_mode``  1      in         static   \-                1 in shift mode
``scan_en``    1      in         ``clk``  10 ns in, shift   scan shift enable
``scan_in``    16     in         ``clk``  10 ns in, shift   chain inputs
``scan_out``   16     out        ``clk``  10 ns out, shift  chain outputs
=============  =====  =========  =======  ================  ==========================================

3 Streams
=========

A beat holds 8 pixels of 8 bits, pixel i in bits [8i + 7 : 8i], so the
leftmost pixel is in the least significant byte.

A current macroblock is 32 beats. Row r is beat 2r (pixels 0 to 7) and beat
2r + 1 (pixels 8 to 15). ``cur_tlast`` is 1 on beat 31, and ``cur_tuser`` is 1
on beat 0 of the first macroblock of a frame. Macroblocks come in raster order.

A reference strip is 64 beats, 16 pixels by 32 rows. Row y is beat 2y (pixels
0 to 7) and beat 2y + 1 (pixels 8 to 15). ``ref_tlast`` is 1 on beat 63, and
``ref_tuser`` is 1 on beat 0 of the first strip of a frame. For each
macroblock row r the source sends W + 2 strips, left to right. Strip j covers
frame columns 16 (j - 1) to 16 (j - 1) + 15 and frame rows 16r - 8 to
16r + 23, and the source supplies the pixels outside the frame.

The block counts beats itself. A ``tlast`` or ``tuser`` that disagrees with
its count sets STATUS.cur_err or STATUS.ref_err, and the data is taken as
counted. A wrong ``tlast``, or ``tuser`` on a beat other than 0, sets the bit
at the ``clk`` edge after the beat is taken. A ``tuser`` on beat 0 that
disagrees with the frame start sets it within two cycles after the start of
the first search that reads that macroblock or strip. ``cur_tready`` is held
low while macroblock n may not yet be written (n > n_next + 15, where n_next
is the macroblock of the oldest search not yet finished), and ``ref_tready``
while strip k may not yet be written (k > s_next + 15, where s_next is that
search's left strip). Both are also low in a core reset and after an accepted
MBIST run. The numbering and write rules are given in the Leros-IME
Specification, section 11.

Each ready is computed one cycle ahead, and the beat offered in the current
cycle is counted as taken whenever ready is high. A source that holds back the
last beat of a unit while the queue or band has room for that unit only can
therefore see ready low in every other cycle until the search moves on. No
beat is taken without room, and none is lost or repeated. Both readies are low
in the first ``clk`` cycle after the core reset has passed its synchronizer and
rise at the next edge, so a beat offered in that first cycle is taken one edge
later.

4 Final vectors and results
===========================

4.1 Final vectors
-----------------

All vectors on the ports are quarter-pel, each component 10-bit two's
complement. One ``fv`` transfer arrives for every macroblock in raster order
over all frames, so transfer k belongs to macroblock k. Its fields are given in
the table below.

=======  =====  ============================================================
Bits     Field  Meaning
=======  =====  ============================================================
[9:0]    TR.x   top-right 8x8 vector (block 1), x
[19:10]  TR.y   top-right vector, y
[29:20]  BR.x   bottom-right vector (block 3), x
[39:30]  BR.y   bottom-right vector, y
[49:40]  BL.x   bottom-left vector (block 2), x
[59:50]  BL.y   bottom-left vector, y
[60]     intra  1 when the macroblock is intra, the vectors are then ignored
[63:61]  \-     reserved, ignored
=======  =====  ============================================================

Every bit of ``fv_data`` that the block uses goes straight into a register in
the cycle of the transfer, with no logic in front of it.

Transfer k is accepted only in a cycle after result k has been transferred.
If macroblock k is not the last in its row, the transfer corrects macroblock
k + 1 with its TR and BR vectors and intra flag, and ``fv_ready`` rises only
when that macroblock's search has finished, its tracker contents and bounds
are loaded and the result register is free. A row-end transfer corrects
nothing. For a row-end transfer ``fv_ready`` rises at the first ``clk`` edge
after its result's transfer, or at the edge that takes the transfer before it
if that is later. Every transfer writes BL, BR and intra into the
neighbour-vector row. The correction of a macroblock in column 0 waits for no
transfer. At most four macroblocks are between their hand-over to the
correction unit and their ``fv`` transfer, and a fifth hand-over, with the
search after it, waits.

A core reset restarts the numbering of results and ``fv`` transfers at 0, so
the source of the final vectors must be reset with the core. It withdraws any
transfer that it is offering when ``rst_n`` is asserted, and its first
transfer after the release carries the vectors of the first macroblock sent
after the release. The block counts transfers and cannot tell which macroblock they
belong to. A source that does not restart goes on with its own numbering, and
the block takes its next transfers, which carry the vectors of other
macroblocks, as transfers 0, 1 and so on. Every correction after the reset
then uses the left vectors of another macroblock, and the neighbour-vector row
is filled with them, so the results are wrong while every handshake follows
the rules and no status bit is set.

4.2 Results
-----------

One result is sent per macroblock in raster order. Its fields are given in the
table below.

=========  =====  ===========================================
Bits       Field  Meaning
=========  =====  ===========================================
[1:0]      mode   0 16x16, 1 16x8, 2 8x16, 3 8x8
[11:2]     v0.x   vector of 8x8 block 0, x
[21:12]    v0.y   vector of block 0, y
[31:22]    v1.x   vector of block 1, x
[41:32]    v1.y   vector of block 1, y
[51:42]    v2.x   vector of block 2, x
[61:52]    v2.y   vector of block 2, y
[71:62]    v3.x   vector of block 3, x
[81:72]    v3.y   vector of block 3, y
[99:82]    cost   corrected cost of the chosen mode, unsigned
[107:100]  mb_x   macroblock column in the frame
[115:108]  mb_y   macroblock row in the frame
[123:116]  frame  frame number, modulo 256 (section 4.3)
[127:124]  \-     0
=========  =====  ===========================================

From the cycle of a correcting ``fv`` transfer (cycle 0) to the cycle in which
``res_valid`` rises is at most 17 cycles. ``res_valid`` stays high and
``res_data`` unchanged until ``res_ready`` takes the result.

4.3 Frame numbers
-----------------

The frame number of the first macroblock after a core reset is 0. The block
counts frames by the macroblock position, which starts at (0, 0) and wraps
after W x H macroblocks, with W and H taken from the FRAME copy of the running
frame. A frame therefore starts with beat 0 of the first macroblock after the
last macroblock of the frame before, and every macroblock of that frame
carries the number of the frame before plus 1, modulo 256. ``cur_tuser`` plays
no part in the count. A ``cur_tuser`` that disagrees with it only sets
STATUS.cur_err. CTRL.enable delays the start of the next frame's first search
but does not change its number.

A core reset in the middle of a frame restarts the count at 0 and the position
at macroblock (0, 0). The first macroblock sent after the release is therefore
macroblock (0, 0) of frame 0, whatever number the interrupted frame had.

5 Registers
===========

5.1 Register map
----------------

The registers are listed in the table below. Addresses are byte addresses,
and address bits [1:0] are ignored. Bits not listed read 0 and ignore writes.
Other addresses read 0 and ignore writes, and every response is OKAY.

=======  ========  ======  ===========  ===============================================================
Address  Name      Access  Reset        Fields
=======  ========  ======  ===========  ===============================================================
0x00     ID        RO      0x4C49_4D45  [31:0] identifier
0x04     CTRL      RW      0x0000_0000  [0] enable
0x08     FRAME     RW      0x0000_2C4F  [7:0] width_mb - 1, [15:8] height_mb - 1
0x0C     LAMBDA    RW      0x0000_0004  [7:0] lambda
0x10     STATUS    RO      0x0000_0000  [0] busy, [1] cur_err, [2] ref_err, [3] mbist_active
0x14     MB_COUNT  RO      0x0000_0000  [31:0] results transferred since the core reset
0x18     PARAMS    RO      see below    [7:0] LANES, [15:8] R (candidate rows), [23:16] layout revision
=======  ========  ======  ===========  ===============================================================

PARAMS reads the synthesized values and the layout revision, 0x0004_0A06 at
LANES = 6 in release 2.2. The layout revision is 0 in release 1.0, 1 in
releases 1.1 and 1.2, 2 in release 2.0, 3 in release 2.1 and 4 in release
2.2. Releases 1.1 to 2.2 have the same function. Release 2.1 shows every port
the transfers of release 2.0 in the same cycles, and release 2.2 those of
release 2.1. From release 2.2 on each revision bit is driven by a tie cell
pair of its own, so a later metal-only fix can change the revision that
PARAMS reads.
The STATUS bits are given in the table below.

===  ============  ============================================================  ===============
Bit  Name          Set                                                           Cleared
===  ============  ============================================================  ===============
0    busy          while a macroblock is between the start of its search and     otherwise
                   the transfer of its result, the waits for the ``fv``
                   transfer and for ``res_ready`` included
1    cur_err       ``cur_tlast`` or ``cur_tuser`` disagrees with the beat count  core reset only
2    ref_err       ``ref_tlast`` or ``ref_tuser`` disagrees with the beat count  core reset only
3    mbist_active  an MBIST run is accepted                                      core reset only
===  ============  ============================================================  ===============

5.2 Access rules
----------------

The AW and W channels may arrive in any order. One write and one read are
served at a time. WSTRB is honoured per byte, and writes to read-only
registers are ignored. The core copies FRAME and LAMBDA when it starts the
search of the first macroblock of a frame, and only while CTRL.enable is 1, so
a write to them or to CTRL during a frame takes effect at the next frame
start. Each macroblock keeps the copy of its own frame until its ``fv``
transfer is taken. Its recost uses that lambda, and its transfer is taken as a
row end or not by that width, also when the next frame's first search has
taken a new copy before the correction ends. MB_COUNT and STATUS are sampled on the
edge that accepts the read address.

6 Test access port
==================

6.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0101. After ``trst_n`` or Test-Logic-Reset, IDCODE is selected. Registers
shift least significant bit first, and ``tdo`` changes on the falling edge of
``tck`` and is 0 outside Shift-IR and Shift-DR. The instructions are given in
the table below.

==============  ====  ====================================  ======
Instruction     Code  Data register                         Length
==============  ====  ====================================  ======
IDCODE          0001  identification, captures 0x11E1_E001  32
MBIST_CTRL      1000  run request, captures 0               1
MBIST_STATUS    1001  MBIST result, captured in Capture-DR  128
BYPASS          1111  bypass, captures 0                    1
any other code  \-    bypass, captures 0                    1
==============  ====  ====================================  ======

6.2 MBIST
---------

An Update-DR of MBIST_CTRL with 1 requests an MBIST run. The request is
synchronized to ``clk`` and accepted only while no search and no correction
are running. Otherwise it is refused (refused = 1) and nothing else changes. A
request is ignored while ``rst_n`` is asserted. One made less than one TCK
period before the release may start a run after it. An accepted run clears
done and refused, sets STATUS.mbist_active, and holds ``cur_tready``,
``ref_tready``, ``fv_ready`` and ``res_valid`` low until the next core reset,
because the memory contents are lost.

The request passes a two-flop synchronizer, so an accepted run starts on the
third or fourth rising ``clk`` edge after the rising ``tck`` edge that leaves
Update-DR. After that edge no beat or ``fv`` transfer is taken and no result is
offered until the core reset, even when CTRL.enable is set again. Beats taken
up to that edge, such as the first macroblocks and strips of a frame that has
not started, are lost with the memory contents. After the core reset both
streams restart at a frame start.

The run applies March C- {up or down w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up or down r0} with words of all zeros and all ones, first through
port A and then through port B, to all 14 macros in parallel. It takes 5,120
``clk`` cycles of memory operations (10 per address, 256 addresses, two ports)
and a few cycles to settle and drain, and then sets done. A new request after
done starts a new run. The MBIST_STATUS register is given in the table below.
While done is 0, bits [127:2] read 0.

========  =======  ======================================================================================
Bits      Field    Meaning
========  =======  ======================================================================================
[0]       done     the last accepted run has finished
[1]       refused  a request was refused since the last accepted run or core reset
[15:2]    fail     bit 2 + m is 1 if macro m had a mismatching read
[127:16]  first    bits [16 + 8m + 7 : 16 + 8m] hold the address of the first mismatching read of macro m
========  =======  ======================================================================================

The first failing address of a macro is the address of its first mismatching
read, with the port A pass before the port B pass. A macro whose reads all
matched has a first failing address of 0. The macro numbers m are given in
the table below.

=======  =============================================
m        Macro
=======  =============================================
0 to 7   ``u_win_0`` to ``u_win_7`` (reference band)
8 to 11  ``u_cur_0`` to ``u_cur_3`` (current queue)
12, 13   ``u_nv_0``, ``u_nv_1`` (neighbour-vector row)
=======  =============================================

A core reset clears the MBIST results, so they must be read before the core
reset that ends the hold.

7 Resets
========

Each reset acts asynchronously when asserted. ``rst_n`` and ``axil_aresetn``
are released through a two-flop synchronizer in their own domain, and the
release of ``trst_n`` is timed against ``tck``. While ``test_mode`` is 1 the
synchronizers are bypassed. The behaviour of each reset alone is given in the
table below.

================  ==================================  ===============================  ========================  ==========================
Reset             Ports held                          Lost                             Kept                      After release
================  ==================================  ===============================  ========================  ==========================
``rst_n``         ``cur_tready``, ``ref_tready``,     queue, band and neighbour row    registers, ``lite_clk``,  streams restart at a frame
                  ``fv_ready`` and ``res_valid`` low  contents, results in flight,     TAP state                 start, results and ``fv``
                                                      counters, STATUS bits 1 to 3,                              numbering restart at 0
                                                      MBIST results
``axil_aresetn``  ``axil_awready``, ``axil_wready``,  register values (back to reset)  core state and its frame  first access is taken when
                  ``axil_bvalid``, ``axil_arready``,                                   copy                      its ready rises
                  ``axil_rvalid`` low
``trst_n``        ``tdo`` low                         TAP state and IR (IDCODE)        MBIST run and results     first TCK edge counts
================  ==================================  ===============================  ========================  ==========================

While both ``rst_n`` and ``axil_aresetn`` are asserted the clock divider is
cleared and ``lite_clk`` stops. ``lite_clk`` rises again at the third rising
``clk`` edge after the release of either reset, so ``axil_aresetn`` may be
released first, and a reset of one domain alone keeps ``lite_clk`` running.
After a core reset the register file keeps FRAME, LAMBDA and CTRL, and the
core copies them again at the next frame start.

8 Colliding requests
====================

The outcome wherever two requests can meet on one address or resource is given
in the table below.

===================  ======================================  ============================================================
Resource             Requests that meet                      Outcome
===================  ======================================  ============================================================
band slot            strip write and search read             never meet, because the write rule holds the stream, and the
                                                             SRAM wrapper flags a same-address write and read as an error
queue slot           macroblock write and search read        never meet, because the write rule holds the stream
neighbour column     ``fv`` write and search or bounds read  every read of the row above comes first, the transfer
                                                             waits
result register      finished correction and unsent result   the next correction does not start, ``fv_ready`` stays low
``fv`` and ``res``   ``fv`` k and result k                   ``fv`` k waits for a later cycle than the transfer of
                                                             result k
register             read and write accepted in one cycle    the read returns the old value
register             two writes                              served one at a time in arrival order
register             AW and W channels                       order free; the register takes the written value at the
                                                             ``axil_aclk`` edge at which ``axil_bvalid`` rises: the
                                                             edge after the later of the AW and W handshakes, or
                                                             after the response handshake of the write before if
                                                             that is later; a read accepted at or before that edge
                                                             returns the old value
FRAME, LAMBDA, CTRL  write during a frame                    takes effect at the next frame start
MB_COUNT, STATUS     read and a core event in one cycle      order free, the value sampled when the read address
                                                             is accepted
MBIST_STATUS         Capture-DR and the end of a run         order free, the capture gives either the old word or the
                                                             complete new one
macros               MBIST request and a search or           refused, refused = 1, nothing else changes
                     correction
macros               MBIST request and stream beats,         accepted, the readies fall, beats already taken are
                     engine idle                             lost with the memory contents, the frame is sent again
                                                             after the core reset
macros               MBIST request during a run              refused, the run continues
===================  ======================================  ============================================================

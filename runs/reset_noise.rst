.. ============================================================================
.. reset_noise.rst
.. Crosstalk on nets into set and reset pins
.. ============================================================================

======================================
Crosstalk on Nets into Set and Reset
======================================

1. Cause
========

The layout tool's repair step warned twice in the release 1.0 run (run 21)
that switching neighbours could move a net ahead of set or reset pins by a
large share of the supply. At the clock tree stage it named ``net19161`` at
0.62 of the supply, and at the global route stage ``net22120`` at 0.69. Later
stages do not repeat the warning, and no sign-off check judges such a glitch.
A glitch of that size on an asynchronous reset clears registers in the middle
of traffic.

Both nets belong to the core reset tree. Its root is ``_039782_``
(``sg13g2_a21oi_2``), which joins the synchronizer
``u_clock_reset/u_core_reset/u_sync/sync_q``, ``rst_n`` and ``test_mode``.
The inverter ``rebuffer15153`` follows it, and buffers fan the reset out from
there. The two nets are described in the table below.

============  ==========================================  ==========================================  ==============================
Net           Stage database                              Final layout (``6_final``)                  Reset pins behind it
============  ==========================================  ==========================================  ==============================
net19161      ``load_slew19161`` (``sg13g2_buf_1``) to    same net and load, driver sized to          2 ``sg13g2_sdfrbpq_1``
              ``rebuffer10454`` (``sg13g2_buf_4``)        ``sg13g2_buf_2`` and moved by one site      (``u_nv_row/nv_a_en``,
                                                                                                      ``u_search_ctrl/nv_b_en``)
net22120      ``rebuffer22269`` (``sg13g2_buf_8``) to     unchanged, a 330 um vertical wire           22 ``sg13g2_sdfrbpq_1`` through
              ``rebuffer23307`` (``sg13g2_buf_16``)                                                   six buffers
============  ==========================================  ==========================================  ==============================

2. Method
=========

The layout tool has no command that reports the figure for given nets of a
routed design. It lists the couplings of a net, and its repair names only the
worst net over its own limit. The project check ``scripts/reset_noise.py``
therefore makes its own estimate from the routed DEF, the sign-off SPEF of
the slow corner and the slow Liberty files.

The check walks back from every pin that Liberty names in a ``clear`` or
``preset`` expression, through buffers, inverters and other combinational
cells, to registers, macros and ports. On release 1.0 this gives 2,146 nets
ahead of 8,840 set and reset pins, among them the port nets ``rst_n``,
``axil_aresetn``, ``trst_n`` and ``test_mode``. For each net the victim is
held by its driver at the level that the net keeps while the design runs.
The figure is the sum over neighbours of

``Cc / C * tau / T * (1 - exp(-T / tau))``

where ``Cc`` is the coupling to that neighbour, ``C`` the net's total
capacitance with pins, ``T`` the full ramp of the sharpest edge that the
neighbour's driver makes at its load, and ``tau`` the victim's holding
resistance times ``C``. The holding resistance is the slope of the driver's
output transition against load, over ln 4 for the 20 to 80% edge, plus the
wire resistance up to where the neighbour couples. Tie cells have no arcs,
so their resistance comes from a DC simulation (3.83 kOhm tie-high,
1.61 kOhm tie-low at 100 uA, slow corner). Input ports are driven by
``sg13g2_buf_4``, as the constraints set. A net without parasitics, a driver
without a table or a missing file fails the check.

3. Calibration
==============

The tool's figures could not be reproduced to better than a factor of about
1.6. The stage databases have no detailed wires, so their couplings are not
known. On the tool's estimated parasitics the two warnings match the formula
above if nearly all wire capacitance couples and the neighbours switch in
71 ps (``net19161``: ``sg13g2_buf_1`` at 4.49 kOhm, 32.9 fF with pins) and 101 ps
(``net22120``: ``sg13g2_buf_8`` at 0.56 kOhm, 1.3 kOhm of wire and 223 fF with
pins), taken from 20 to 80%.

On the routed release layout the tool's repair, with every cell and net held,
finds no reset net over its limit. With the driver of ``net22120`` replaced by
``sg13g2_buf_1`` it reports 0.64 of the supply, and with ``sg13g2_buf_2``
nothing. The check gives 0.386 for the first case on the tool's own
extraction and 0.272 on the sign-off extraction. The two extractions
disagree on that net: 66.3 of 89.3 fF are coupled in the tool's, 50.9 of
100.8 fF in the sign-off's. The tool also passes nets that the check ranks
higher, such as ``net886`` with ``sg13g2_buf_1`` (0.62 on the tool's
extraction), so the two models weigh nets differently. The check keeps the
edges that Liberty gives and the sign-off extraction, and the limit carries
the difference between the extractions as margin.

4. Limit
========

The limit is 0.30 of the supply. A DC simulation of the kit's SPICE
netlists at the slow corner (ss, 1.08 V, 125 C) gives the figures in the table
below. The unity-gain margin of the receiving gates is 0.43 of the supply.
Divided by 1.42, the ratio of the check's figures on the two extractions for
``net22120`` above, it gives 0.30. A glitch of finite width needs more than
the DC margin, and all neighbours are taken to switch together, so the limit
is on the safe side of both.

=================================================  ===========  ==============
Point                                              Volts        Share of 1.08 V
=================================================  ===========  ==============
``sg13g2_inv_1`` input, low unity-gain point        0.476        0.441
``sg13g2_inv_1`` input, high unity-gain point       0.611        0.566
``sg13g2_inv_1`` switching point                    0.545        0.505
``sg13g2_sdfrbpq_1`` loses a 1 at ``RESET_B``       0.528        0.489
=================================================  ===========  ==============

5. Release 1.0
==============

On the release 1.0 layout and its sign-off SPEF the check fails on six nets,
all in the core reset tree near the macro columns. These lines are from its
report.

::

    reset_noise: FAIL net net886 at 0.394 of the supply, over 0.300
    reset_noise: FAIL net net1964 at 0.336 of the supply, over 0.300
    reset_noise: FAIL net net1651 at 0.332 of the supply, over 0.300
    reset_noise: FAIL net net1981 at 0.320 of the supply, over 0.300
    reset_noise: FAIL net net1645 at 0.316 of the supply, over 0.300
    reset_noise: FAIL net net477 at 0.303 of the supply, over 0.300

The nets that the tool had named are now low: ``net19161`` is at 0.028 and
``net22120`` at 0.084.

6. Fix
======

The drivers of the six nets sit between abutting cells, so none can be sized
in place. ``flow/reset_noise_fix.tcl`` puts a new buffer beside each driver,
lets only the new cells move to free sites, stops if an old cell has moved,
and removes the wires of the long nets and of the new short ones. The ECO
stage routes them with its own changes. A first trial also gave the long nets
a rule of double spacing, but the router kept their old wires, so the rule
was dropped.

The trial ran on a copy of the release 1.0 database. The fill was removed,
the script sourced inside an incremental global route, and the detailed
route run on the changed nets. The edits and global route took 1.3 s, the
detailed route 6.3 s, and the router reported no violation. The buffer of
``net1981`` found room only 51.5 um away. The sign-off extraction was rerun
on the trial's DEF with the sign-off's 1.12 factor on capacitance, which
reproduces the release 1.0 figures to the last digit.

The figures before and after are given in the table below.

===========  ================================  ==========  ==================  =========
Net          Driver in release 1.0             Before      New buffer          After
===========  ================================  ==========  ==================  =========
net886       ``rebuffer886`` buf_2              0.394       ``sg13g2_buf_8``    0.066
net1964      ``rebuffer1964`` inv_2             0.336       ``sg13g2_buf_8``    0.141
net1651      ``rebuffer1651`` buf_2             0.332       ``sg13g2_buf_8``    0.204
net1981      ``rebuffer1981`` buf_1             0.320       ``sg13g2_buf_4``    0.153
net1645      ``rebuffer1645`` inv_1             0.316       ``sg13g2_buf_4``    0.179
net477       ``rebuffer477`` inv_8              0.303       ``sg13g2_buf_16``   0.119
Worst net    net886                             0.394       net1660 (as is)     0.289
===========  ================================  ==========  ==================  =========

The rerouted ``net886``, ``net1964`` and ``net477`` also became shorter
(368 to 137 fF, 353 to 195 fF and 395 to 222 fF). The six new short nets are
at 0.020 or less. The check passes on the trial with 2,152 nets.

7. Not checked
==============

Sign-off was not run on the trial. The worst net after the fix on the trial,
``net1660`` (``sg13g2_inv_1``), was 0.011 under the limit, so the fix of the
release takes a seventh buffer, on ``net1660``. The fast corner was not
measured.

8. ECO layout
=============

The fix went into the patch stage of release 1.1 with the seventh buffer
(record Release 1.1 ECO). On its routed layout (run 24) the check gives::

    reset_noise: PASS 2168 nets, worst net1649 at 0.277 of the supply, limit 0.300

The seven nets read 0.064 (``net886``), 0.120 (``net1964``), 0.204
(``net1651``), 0.153 (``net1981``), 0.179 (``net1645``), 0.167 (``net477``)
and 0.162 (``net1660``). The worst net, ``net1649``, was not changed and reads
0.277 there against 0.246 on the trial, because its worst neighbour is now
``net1645``, whose new route passes it. The layout tool's timing of
the first ECO database in the func mode met the recovery checks of the core
reset tree by 4.29 ns or more at the slow corner. Sign-off's slack check of
run 24 passed, and its reports were not read for the reset paths.

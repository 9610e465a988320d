==============
First Sign-off
==============

1 Run
=====

The final layout was built by ``make gds``, with 36 TopMetal1 straps in the
power grid and the ECO rounds in shift, func and mbist. One run of the
sign-off command with ``--record`` then judged it, in 30 minutes, and wrote
its main figures to ``runs/signoff.csv``. The kit's extra DRC rules were left
out, as a release of over 10,000 cells leaves them out.

Two earlier full runs led to the last changes, and section 4 gives them.

2 Results
=========

Every check but one passed, and its four items stand in the pending list, so
the verdict is SIGNOFF OPEN. The results are given in the table below.

==============================================  ======  ============================================
Checks                                          Result  Figures
==============================================  ======  ============================================
lock, design, size, structure                   pass    47,409 cells synthesized
bench, coverage, mutants, gatesim               pass    979 cycles per macroblock, correction 14
                                                        cycles, lines 98.8%, branches 94.7%
equiv, rtl, crossings                           pass    101 of 30,980 points rest on random cycles
placement, macros, grid, antenna                pass    die 2,697.12 x 1,651.86 um, 56.3% used
routing                                         pass    4.10 m of wire, no router marker
power, ir                                       pass    129.3 mW, drop 1.46% (17.5 mV)
drc, lvs                                        pass    no marker (main rules)
corners, parasitics, slack, clocks, electrical  pass    see the timing table
constrained, exceptions                         pass    12 exceptions, 806 endpoints under them
sdc                                             open    scan ports in func and mbist
record                                          n/a     figures written, not compared
==============================================  ======  ============================================

Slack at each mode and corner is given in the table below, in ns.

=======  ==============  ==============  ==============
Mode     Slow setup      Typical setup   Fast setup
=======  ==============  ==============  ==============
func     +0.416          +2.005          +2.662
mbist    +0.416          +2.019          +2.678
shift    +6.137          +6.637          +6.915
=======  ==============  ==============  ==============

=======  ==============  ==============  ==============
Mode     Slow hold       Typical hold    Fast hold
=======  ==============  ==============  ==============
func     +0.341          +0.196          +0.113
mbist    +0.341          +0.196          +0.113
shift    +0.341          +0.196          +0.113
=======  ==============  ==============  ==============

The mean clock arrival at the core registers is 1.85 ns at the slow corner,
and port registers lie within 0.79 ns of it. Clock slew at the registers is
at most 55 ps at the typical corner.

3 Failures
==========

The sdc check fails on four items::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 3.75] ns against
        the mean clock arrival at slow_1p08V_125C)

The locked limits give the scan ports a budget in shift only, and the
constraints time them at half the core period in func and mbist. Either the
limits or the constraints must change. The layout meets both.

The project's own layout checks were run on the same layout. The tap feed,
the trunk rule of the clock nets, utilization and clock timing passed. Supply
EM failed: Metal1 rails beside the south taps carry up to 147.7% (VDD) and
117.4% (VSS) of their DC limit at 1.25 times the peak current, against 60%,
and one macro Metal5 strap 72.0%. The trunks reach the straps only through the
Metal1 rails, so the current from each tap spreads through them. Of the
simulation checks, the scan shift and the MBIST run on the final netlist
passed, and the four-state run of that netlist found ``scan_out[15:0]``
unknown after reset.

4 Earlier runs
==============

The first full run, with 24 straps, was stopped after 50 minutes while the
extra DRC rules were still running on one core. It failed three checks, which
the second run, with 36 straps, passed, as the table below shows.

=====================  =====================================  =====================================
Check                  24 straps                              36 straps
=====================  =====================================  =====================================
ir                     VDD 1.67% (20.0 mV), VSS 1.57%         VDD 1.43%, VSS 1.49%
electrical             2 pins over 300 fF (312.2, 310.4 fF)   none
structure              32 constant outputs, 25 unread inputs  listed with their reasons
                       not listed
=====================  =====================================  =====================================

The second run passed every check but sdc, and record had no figures yet. The
project's clock rule check then found three trunk nets on the default rule:
the nets of the delay cells in front of the divider's clock pin, which were
inserted after the rule had been assigned. The rule is now assigned after
them, and the third run is the final one.

The drop was largest in the logic region, where the Metal1 rails ran up to
55 um to the next strap. A third more straps shortened that run. The two pins
were on long window and TAP nets, which the ECO had sized against the nominal
extraction, while sign-off takes the slow corner's capacitance 12% higher. The
ECO now keeps 15% of each slew and capacitance limit in hand. The constant
outputs are the AXI4-Lite responses, the zero bits of the result and the
quarter-pel bits of its vectors. The unread inputs are the byte offsets and
upper half-word of AXI4-Lite writes and the reserved final-vector bits.

5 Not covered
=============

The kit's extra DRC rules and the density rules were not run. The stricter
antenna deck for block edges was not run, since the macros' LEF gives their
antenna areas and check_antennas found nothing.

.. ============================================================================
.. power_grid.rst
.. Supply EM repair of the core power grid
.. ============================================================================

==========
Power Grid
==========

1. Cause
========

The first signed-off layout had Metal1 rails, 36 TopMetal1 straps of 2.2 um,
three TopMetal1 trunks of 6 um per rail carrying the six taps, and Metal5
straps over the macros only. Straps and trunks run in parallel on TopMetal1,
so nothing above Metal1 joined them. Each trunk fed the rails through its own
via stacks, and the rails carried the current on to the straps. Beside the
south taps the rails reached 126% (VDD) and 145% (VSS) of DCCURRENTDENSITY,
against the 60% allowed, and adding straps changed little.

Metal5 straps across the core had been left out because pdngen then stopped
with PDN-0179. Those straps overlapped rails, and pdngen left out the rail
stacks to TopMetal1 in a band of rows around each strap pair, so those rails
were left unconnected.

2. Fix
======

The core grid now has horizontal Metal5 straps that connect to TopMetal1 only.
Each strap of 2.6 um lies between two rails, so the Metal5 pads of the rail
stacks keep their spacing and no rail loses a stack. The rows in the gap
between the macro columns get a TopMetal1 strap pair of their own, because
pdngen no longer repairs them once Metal5 is in the grid.

With the straps at a pitch of 37.8 um the rails still failed. The current
file showed the rails near each trunk taking their current straight from the
trunk stacks and carrying it west past several straps, up to 0.3 mA on one
rail. The stacks from the rails to the trunks are therefore removed after
pdngen, so the trunks feed the Metal5 straps alone. The rails that remained
over the limit lay beside the south taps and at the east end of channel 3,
where they carry their share of the lateral current in parallel with Metal5.
The pitch was halved to 18.9 um to lower that share. The Metal5 straps over
the macros were widened from 3.0 to 4.0 um for the strap over ``u_cur_3``
next to the south tap at W/2.

3. Results
==========

Every run below went through detailed routing with no router marker. The
figures were taken from the peak workload of the IR run and the supply EM
check. Each share is that of DCCURRENTDENSITY at 1.25 times the peak current,
for the worse of the two rails, and 60% is allowed.

===========================  ==========  ==========  ==========  ==========
Figure                       Before      M5 37.8 um  M5 37.8 um  M5 18.9 um
                                         with trunk  no trunk    no trunk
                                         stacks      stacks      stacks
===========================  ==========  ==========  ==========  ==========
Global route overflow        0           2           0           1
Static drop, VDD             1.46%       1.09%       1.16%       1.02%
Static drop, VSS             1.39%       1.07%       1.12%       0.99%
Metal1                       145.4%      89.3%       66.4%       51.1%
Via1 to Via4                 20.1%       12.4%       9.1%        7.5%
Metal5                       72.0%       54.8%       56.2%       53.8%
TopVia1                      30.7%       56.1%       58.2%       42.0%
TopMetal1                    37.0%       34.9%       35.8%       34.3%
Supply EM check              fail        fail        fail        pass
===========================  ==========  ==========  ==========  ==========

The last run drew 130.1 mW. The supply EM check reported for VDD::

    Metal1        0.44 um     0.225     0.440   51.1%      0        0  (1967.37, 79.38) line 247193
    Metal5           4 um     4.304     8.000   53.8%      0        0  (1350.98, 20.16) line 476153
    TopVia1        2 cuts     1.014     2.800   36.2%      0        -  (2185.48, 11.34) 2 rows
    supply_em: PASS every supply wire and via within 60% at 1.25 times peak

The worst Metal5 wire is still the macro strap next to the south tap at W/2.
On VSS the rails stay at 39.2%, and the worst TopVia1 array (42.0%) lies on
the strap at x = 2181.08 um, next to the south tap at 5W/6.

In sign-off the last run kept its timing, with func setup at +0.273 ns at the
slow corner and hold at +0.112 ns at the fast corner (+0.338 ns and +0.115 ns
before).

4. Open points
==============

Global routing of the last run ended with one track of overflow on Metal1 at
the east end of channel 3 (1447 to 1454 um, 302 to 310 um), on an edge that
still had free tracks. The detailed route there was clean. The Metal5 straps
take about a third of the horizontal Metal5 tracks in the logic region and
the channels.

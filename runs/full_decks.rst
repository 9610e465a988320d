.. ============================================================================
.. full_decks.rst
.. Full DRC decks and the stricter antenna deck, runs 21 and 24
.. ============================================================================

=====================================
Full DRC Decks on the Release Layout
=====================================

1. Run
======

Sign-off judges the block with the kit's main DRC rules only, because the
sign-off command leaves out the extra rules in a design of over 10,000 cells.
Its antenna checks also count a diode that only a higher metal joins to a
gate. Two targets run the rest, outside ``make signoff``:

- ``make full-drc`` runs the sign-off command's drc check alone, from the
  configuration ``signoff/leros_ime_full_decks.toml``. It holds the settings
  of the signed-off configuration and adds the kit's extra rules and its
  density rules.
- ``make strict-antenna`` runs a run-time copy of the kit's antenna deck in
  which a diode protects a gate only where the metal up to the layer being
  judged joins them. ``scripts/strict_antenna.py`` counts its markers by rule
  and gives the verdict.

Both were run once on the layout of release 1.0 (run 21), with ``DECKS_GDS``
and ``DECKS_DEF`` set to the GDS and final DEF of a read-only copy of that
release's build. The same two targets judge the layout of release 1.1, which
did not exist when this run was made.

2. Results
==========

The extra rules and the stricter antenna deck found nothing. The density
rules failed, as they did on run 12, because the block carries no fill. The
results of each deck are given in the table below, with the times that
KLayout gave for its runs.

==================  =====  =======  ====  ============  ==============
Deck                Rules  Markers  Runs  Longest run   Core time
==================  =====  =======  ====  ============  ==============
Main rules          590    0        3     8 min 9 s     20 min 10 s
Extra rules         272    0        6     41 min 3 s    1 h 51 min 52 s
Density rules       18     53       1     15 min 41 s   15 min 41 s
Stricter antenna    31     0        1     24 min 2 s    24 min 2 s
==================  =====  =======  ====  ============  ==============

``make full-drc`` took 46 minutes 16 seconds with four jobs (``-j 4``), of
which the drc check took 2,769 s, and it held up to 4.4 GB. The longest run
of the extra rules holds 179 of them, and on one core the extra rules alone
would take about two hours. ``make strict-antenna`` took 24 minutes 6 seconds
on one core and held up to 3.4 GB. The machine was shared with other runs
throughout, so the times are upper bounds.

The summary lines of ``make full-drc`` were::

    FAIL  drc          3 of 14 items passed, 2769 s
    SIGNOFF FAIL leros_ime_full_decks (not signed off): 0 passed; failed: drc; not run: lock, ...

Its items gave::

    pass deck | ran 862 KLayout rules, density; markers in .../full_drc/drc
    fail rule/AFil.g | 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1348.56, 825.93) in leros_ime
    fail rule/M2Fil.h | 19 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...

The summary of ``make strict-antenna`` gave::

    strict antenna deck: exit 0 after 1442 s on .../flow/leros_ime.gds
    read   .../strict_antenna/antenna.lyrdb: 31 rules, 0 markers
    strict_antenna: PASS no marker over the limit, 0 tolerated

The drc check of the signed-off configuration and that of the full decks
compare as given in the table below, both on run 21.

=======================  ========================  ==========================
Figure                   Sign-off (main rules)     Full decks
=======================  ========================  ==========================
KLayout rules            590                       862, and 18 density rules
Markers                  0                         53, all of density rules
Time of the drc check    1,212 s at 8 jobs         2,769 s at 4 jobs
Verdict                  pass                      fail
=======================  ========================  ==========================

3. Density
==========

The measured densities are given in the table below against the kit's
bounds. The deck bounds windows of 800 by 800 um on Metal1 to Metal4 only.
GatPoly (23.5%, at least 15%), Metal5 and the LBE layer (none, at most 20%)
are within their bounds, and so is the slit density of wide metal.

==========  =======  ===========  ====================================
Layer       Global   Bound        Windows of 800 by 800 um under 25%
==========  =======  ===========  ====================================
Activ       34.29%   35 to 55%    --
Metal1      27.97%   35 to 60%    2 (worst 23.5%)
Metal2      16.78%   35 to 60%    19 (worst 6.0%)
Metal3      21.52%   35 to 60%    12 (worst 7.6%)
Metal4      17.68%   35 to 60%    13 (worst 5.4%)
Metal5      35.63%   35 to 60%    --
TopMetal1   7.30%    25 to 70%    --
TopMetal2   0.00%    25 to 70%    --
==========  =======  ===========  ====================================

Eleven rules are broken, with 53 markers: AFil.g, M1.j to M4.j, TM1.c and
TM2.c once each over the whole die, and M1Fil.h to M4Fil.h in 2, 19, 12 and
13 windows.

None of them can be met by an ECO on the routed database alone. Metal fill of
Metal1 to TopMetal1 could be laid on the routed database with the layout
tool's density fill and the platform's fill rules, but it would add
capacitance to every net, so extraction, timing and the IR run would have to
be repeated. The integration notes leave fill to the chip, which may take the
block's setup slack for it (Leros-IME Integration Notes, section 5).
Activ fill needs Activ and GatPoly shapes, which those fill rules do not
draw, and TopMetal2 belongs to the chip, so TM2.c cannot be met inside the
block at all. Each of the eleven rules is therefore to be listed as pending
for the full decks (key ``leros_ime_full_decks:drc:rule/NAME``) with its
figure from this table and the reason that the block carries no fill.

4. Stricter antenna deck
========================

The copy of the deck is made by ``sed`` from the kit's ``antenna.drc`` into
the output folder at each run and is never committed. The summary first
checks that the copy holds the three changed lines, so that a changed kit
deck cannot pass as the stricter one. It then requires every one of the 31
rules of the deck in the report, since KLayout writes the report only at the
end of a run.

Each marker of a cumulative rule carries the ratio of every layer, and the
summary adds them up as the deck does. A marker of a metal rule (Ant.b) with a
ratio of up to 1.1 times the limit (220 against 200) is tolerated when its
gate lies in a cell whose input net reaches a block pin, since there the
chip's wiring joins the driver. The final DEF gives those cells (277 cell inputs
in run 21). Every other marker fails: via, poly and contact rules, inner
gates, ratios above 220, and markers whose ratio cannot be read.

The summary was seen to fail on each bad report in
``tests/cases/strict_antenna`` (``make strict-antenna-fail``), as given in the
table below.

================  =================================================================
Case              Failure
================  =================================================================
over_limit        ``FAIL 1 of 2 markers over the limit (Ant.b_Metal3), 1 tolerated``
inner_margin      ``FAIL 1 of 2 markers over the limit (Ant.b_Metal2), 1 tolerated``
no_ratio          ``FAIL 1 of 1 markers over the limit (Ant.b_Metal2), 0 tolerated``
unfinished        ``FAIL cannot read report ...: no element found: line 60, column 0``
missing           ``FAIL no report ...``
================  =================================================================

The deck copy itself was seen to catch an antenna. A single inverter of the
kit with a 600 um Metal1 wire on its input gave 14 markers at a ratio of 497,
two on Ant.b for each metal from Metal1 to TopMetal2, and the inverter alone
gave none.

5. Release 1.1
==============

Both targets were run once on the layout of release 1.1 (run 24), with
``DECKS_GDS`` and ``DECKS_DEF`` set to a copy of its GDS and final DEF. The
release build from a clean checkout of commit d8a34c1 gave the same DEF and a
GDS whose records differ only in their time stamps. The results are given in
the table below.

=======================  ==============================================  ===========
Target                   Result                                          Time
=======================  ==============================================  ===========
``make full-drc``        0 markers of the main and extra rules, 53 of    66 min 12 s
                         the density rules (the eleven of section 3)     (``-j 3``)
``make strict-antenna``  31 rules, 0 markers                             27 min 52 s
=======================  ==============================================  ===========

The summary lines were::

    FAIL  drc          3 of 14 items passed, 3966 s
    strict antenna deck: exit 0 after 1669 s on .../decks_run24/leros_ime.gds
    read   build/strict_antenna/antenna.lyrdb: 31 rules, 0 markers
    strict_antenna: PASS no marker over the limit, 0 tolerated

The first run of ``make strict-antenna`` on run 24 stopped after 26 minutes,
because the deck saved its report beside the input GDS, where the relative
report path did not exist. The target now gives both paths as absolute ones
(commit 0a88d5c), and the run above was made with it.

The densities of run 24 differ from those of run 21 by less than 0.05 points:
Activ 34.30%, Metal1 28.00%, Metal2 16.80%, Metal3 21.55%, Metal4 17.72%,
TopMetal1 7.30% and TopMetal2 0%. The windows under 25% are as many as on run
21, the worst at 23.51% (Metal1), 6.05% (Metal2), 7.79% (Metal3) and 5.48%
(Metal4). Each of the eleven rules stands in ``signoff/pending`` under the
key ``leros_ime_full_decks:drc:rule/NAME``, with its figure of run 24 and the
reason. ``make full-drc`` was not run again after the rows were added.

6. Release 1.2
==============

``make full-drc`` was run once on the release 1.2 layout (run 26, the same
final DEF as the release run), with the eleven rows of the full-deck
configuration in ``signoff/pending``. It took 71 min 39 s at four jobs beside
other runs. The widened Metal5 strap pieces and the two-cut trunk vias added
no marker. The eleven density rules failed with the same counts as on run
24 (53 markers), each on its pending row, so the drc check came out open and
the run's verdict was partial, as with any ``--only`` run::

    OPEN  drc          3 of 14 items passed, 4291 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: global TopMetal2 density 0% ...]
    SIGNOFF PARTIAL leros_ime_full_decks (not signed off): 0 passed; open: drc; not run: lock, ...

The densities themselves were not read again, so the rows keep run 24's
figures. The stricter antenna deck was not run on run 26.

7. Not run
==========

The first run of ``make full-drc`` (``-j 3``) was stopped from outside after
62 minutes, while the main rules were running. The extra and density rules
had ended by then with the same findings, and the run above was started
again from the beginning. Magic's full rules were not run, and nothing of
this was run at the chip level.

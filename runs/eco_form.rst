.. ============================================================================
.. eco_form.rst
.. Release 1.1 change as patches on the frozen tree
.. ============================================================================

=========================================
ECO Sources as Patches on the Frozen Tree
=========================================

1. Cause
========

Release 1.1 made its change in ``rtl/`` itself, under a lifted freeze. Its
base layout was rebuilt from the sources of commit 1af0b33, taken from the
repository's history by ``git archive``, and the block's own sign-off
configuration held the ECO with a ``[frozen]`` section. A checkout's
``rtl/`` therefore no longer described the layout that ``make base`` built,
and that layout could only be rebuilt from the history. The requirements ask
for the frozen design's RTL and scripts to stay as they are, with the ECO's
RTL and test changes as patches that make applies to a copy, and with a
sign-off configuration of its own.

2. Change
=========

The tree's RTL, model, cases and release-specific bench checks are those of
commit 1af0b33 again. The bench checks that hold for both releases stay: the
frames run's check of enable at every frame change, the transfer check of
``make bench-lite-clock``, the direct check of the final-vector count after
a core reset, and the case folder taken from ``+cases``. The change of
release 1.1 stands in two patches, listed in the table below.

==================================  ==========================================================
Patch                               Files
==================================  ==========================================================
``eco/frame_number_rtl.patch``      ``axil_regs.sv``, ``correction.sv``, ``leros_ime.sv``,
                                    ``leros_ime_pkg.sv``, ``search_ctrl.sv``
``eco/frame_number_bench.patch``    the model and its two case generators, ``leros_ime_tb.sv``
                                    (frame_wrap run, layout revision 1), ``result_checker.sv``,
                                    the correction and register-file unit benches, the manifest
==================================  ==========================================================

``make eco-source`` copies the RTL, bench, model, cases and manifest to
``build/eco/src``, applies both patches with ``patch -p1 --fuzz=0``, fails on
a rejected or shifted hunk, writes the cases again with the patched
generators, and points the copy's manifest and bench runs at the copy. The
cases so written equal the committed cases of release 1.1 (``diff -r``).

The stages of the tree build release 1.0 in ``build/flow`` as before. The
ECO stages moved to ``build/eco/flow``. They synthesize the copy and take the
tree's ``build/flow/6_final.odb`` as their start, so nothing is read from the
history. ``signoff/leros_ime.toml`` judges the release 1.0 layout with no
``[frozen]`` section, and ``signoff/leros_ime_eco.toml`` judges the ECO
against the copy, with the ``[frozen]`` table and goals on the frozen
figures. The shared settings stand in ``signoff/leros_ime.common.toml``,
which no longer names the manifest. Its power section no longer names the
workload run either, because the copy's run names carry the case folder, and
sign-off's default, the run named after the workload, finds the run in both.

3. Result
=========

Both layouts were rebuilt in the working copy from an empty ``build/flow``
and ``build/eco`` at commit f5ad1f7. The hashes of the final DEFs are given in
the table below.

==================  ======================  ====================================
Layout              sha256 of 6_final.def   Equal to
==================  ======================  ====================================
release 1.0, tree   f0c6d5a0d486e81e...     run 21 (release 1.0)
ECO, first form     0f4219eb6dbcd19e...     run 24 (release 1.1)
==================  ======================  ====================================

The release 1.0 stages took 11 min and the ECO, with the synthesis of the
copy, 12 min on four threads beside other runs. The CI steps ``eco-source``,
``unit-eco`` and ``rtl-signoff-eco`` apply the patches and run the RTL
sign-off groups and unit benches on the copy. In the first such run the copy
passed lock, design, bench (15 runs), coverage and mutants, and the tree
passed lock, design and bench (14 runs).

The first full sign-off of the rebuilt release 1.0 layout failed one item::

    FAIL  structure    6 of 7 items passed, 62 s
            fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": res_data[116], ...

Release 1.0 drives the frame-number bits to zero, and its own configuration
listed them. The release 1.0 configuration now lists them again, with that
reason. The ECO layout then gained the removal of cells without a load
(record Cells Left without a Load by the ECO), which makes it run 25.

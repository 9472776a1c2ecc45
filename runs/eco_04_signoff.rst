..
   ===========================================================================
   eco_04_signoff.rst
   Whole sign-off of the onset ECO layout
   ===========================================================================

==========================================
Onset ECO 4: whole sign-off of the layout
==========================================

1. Run
======

The layout is that of ECO run 3 (``eco_03_rectified.rst``): the same cones,
the same ten rectified release nets, the same stages. Commits after
``1fff511`` up to ``be5d721`` changed no input of the ECO's stages, so the
build held the same databases and GDS. Two whole sign-off runs were made on
it, each in its own folder and with nothing else changing the build:

* ``signoff run signoff/szd_top_onset.toml -j 8`` (710 s): SIGNOFF FAIL on
  ``record`` alone, since ``runs/signoff.csv`` had no row for
  ``szd_top_onset``; every other check passed.
* the same with ``--record`` (771 s): SIGNOFF PASS, 31 checks
  passed, ``rebuilt``, ``faults`` and ``record`` not applicable. It wrote
  the ``szd_top_onset`` rows of ``runs/signoff.csv``. Its excerpt is
  ``szd_top_onset_signoff_full_1.json``.

The two runs gave the same figures in every digit printed.

2. Cones and estimate
=====================

Unchanged from ECO run 3: 19 changed register inputs, 16 new flops, 10
rectified release nets, 78 copied gates.

=================  ========  ===========  ============
Figure             Estimate  This run     Goal
=================  ========  ===========  ============
cells added        103       119          <= 154.5
cells removed      1         1            <= 1.5
cells resized      not est.  0            recorded
cells moved        0         0            <= 0
nets rerouted      227       391          recorded
=================  ========  ===========  ============

3. Figures
==========

=======================================  ===================  ===================
Figure                                   Release 1.2 (top)    ECO, this run
=======================================  ===================  ===================
Setup WNS, sign-off                      +0.477 ns            +0.412 ns
Hold WNS, sign-off                       +0.136 ns            +0.137 ns
Power, typical, sign-off workload        212.20 mW            212.31 mW
Workload energy                          1,751,943 nJ         1,752,814 nJ
IR drop, worst rail                      0.129 %              0.129 % (VDD 0.125 %)
Lines / branches covered                 not in this record   100 / 99.135 %
Sign-off's mutants, all / control        not in this record   93.3 / 100 %
Synthesized cells                        20,694               20,936
DRC markers, router markers              0, 0                 0, 0
=======================================  ===================  ===================

Release 1.2's figures are those of its ``--release`` run
(``szd_top_signoff_release_1_2.json``). The power goal, 221.0 mW, holds
with 8.7 mW to spare. ``make power-units`` on the two runs gives the change
by unit: the combiner +0.059 mW (0.790 to 0.849), the configuration +0.021
mW (0.063 to 0.084), the clock tree +0.026 mW (2.230 to 2.256); the rest
is within 0.02 mW.

The frozen check's lines in this run:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
         ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
         placement 0 changes, clock_tree 0 changes, layer/TopMetal2 0 changes,
         listed: 0 frozen.except names that match no change
         cells_added 119, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 391

4. Function on the ECO's configuration
======================================

Sign-off's bench ran the 12 runs of ``designs/szd_top_onset.json`` (the
release's 11 and ``test=onset``, which holds the eight onset runs) and all
passed; its gate-level runs passed them on the synthesized and the final
netlist from four initial states each (24 of 24). Coverage: 953 of 953
lines, 344 of 347 branches; the three branches not taken are in the
partition's scorer (``szd_scorer.sv`` lines 217, 235 and 298), none in the
ECO's logic.

Sign-off's mutants caught 28 of 30 in its draw (2 proved equivalent) and 20
of 20 control mutants (1 proved equivalent, 1 set aside by its rule). Its
draw took ``u_combiner.alarm`` inverted in the alarm register's own logic
(``alarm <= alarm_next``), which ``test=short_reset`` caught, and the new
thresholds beat condition ahead of ``onset <= beat_onset``, which
``test=short_reset`` caught. The two survivors are clock-gate mutants in
the partitions, of the kind that ``signoff/pending`` lists under
``mutant_clock_gates``: ``u_band1.u_row_register.phase[1]`` inverted, and
the test enable of ``u_band1``'s lane 6 clock gate stuck at 1. Both are in
release 1.2's logic, which the ECO does not change.

Whether the caught alarm mutant is the same change as the one that
survived release 1.1's draw cannot be told from the records: release
1.1's mutant text was not kept. The row ``mutant_alarm_inverted`` is
therefore closed for the ECO's configuration only, where sign-off's own
draw took an inversion of ``u_combiner.alarm`` and caught it.

5. Not run here, and not taken
==============================

The project's own checks on this layout (flat and hop timing, clock
figures, scan shift, four-state run, equivalence) are those of ECO run 3
and are run again by ``make signoff``. Nothing in the layout was changed
for this run; no other layout was tried.

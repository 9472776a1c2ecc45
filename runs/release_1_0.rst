..
   ===========================================================================
   release_1_0.rst
   Record of the runs that made release 1.0
   ===========================================================================

=======================
SZD release 1.0 record
=======================

1. Release commit
=================

Release 1.0 is commit ``61c1101`` ("Give the README the figures of the
3ca6417 run, the open items and the release plan"). Every run below was
made from one clean clone of it, checked out at that commit, with
``build/`` a link to a new, empty folder outside the checkout, on 15
cores. The commits after it add only this record, the run excerpts and the
README's release section.

2. Runs
=======

The runs were made one after the other in the order below, with nothing
else running on the machine. Times are wall-clock seconds.

========================================  ======  ==================================
Command                                   Time    Result
========================================  ======  ==================================
``make signoff``                          1,742   SIGNOFF PASS at both levels, every
                                                  own script passed
``make handoff``                          8       package of 27 files, HANDOFF
                                                  MANIFEST PASS
``make handoff-check``                    1       HANDOFF CHECK PASS, 27 files
``signoff run signoff/szd_band.toml``     579     SIGNOFF PASS szd_band: 31 passed
``signoff run signoff/szd_top.toml``      635     SIGNOFF PASS szd_top: 31 passed
========================================  ======  ==================================

The two sign-off commands were given ``-j 8 --release`` and each its own
folder, ``--out build/so/rel_szd_band`` and ``--out build/so/rel_szd_top``.

Both ``--release`` runs compared their figures with ``runs/signoff.csv``
and passed the record check (16 of 16 items at each level). Checks that had
nothing to judge: ``frozen`` and ``faults`` at both levels, ``levels`` in the
partition's run and ``rebuilt`` in the top's, which have no entries of
their own there. The kit's extra DRC rules are left out at both levels, as a
release over 10,000 cells does and both configurations say.

The last lines of the two ``--release`` runs:

.. code-block:: text

   figures: bench_sweep_cycles=27886 bench_cycles=9.557e+05 synth_cells=24234 die_area_um2=1.3377e+06
     core_area_um2=1.3168e+06 cell_area_um2=4.9191e+05 wire_length_um=1.9307e+06 power_mw=61.465
     period_ns=8 setup_slack_ns=0.42962 hold_slack_ns=0.060122 timed_endpoints=17562 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS szd_band: 31 passed; not applicable: frozen, levels, faults

   figures: bench_detect_latency=27928 bench_cycles=1.032e+06 synth_cells=22162 die_area_um2=6.7902e+06
     core_area_um2=6.7446e+06 cell_area_um2=3.6599e+05 wire_length_um=1.4366e+06 power_mw=258.6
     period_ns=8 setup_slack_ns=0.36822 hold_slack_ns=0.043113 timed_endpoints=10176 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS szd_top: 31 passed; not applicable: frozen, rebuilt, faults

The lines are folded here. The records of all four sign-off runs, with
every goal and the record check's items, are the excerpts below, written by
``scripts/signoff_excerpt.py`` from each run's report.

======================================  ==========================================
Excerpt                                 Run
======================================  ==========================================
``szd_band_signoff_full_6.json``        sign-off of ``make signoff``, partition
``szd_top_signoff_full_7.json``         sign-off of ``make signoff``, top
``szd_band_signoff_release_1_0.json``   ``--release``, partition
``szd_top_signoff_release_1_0.json``    ``--release``, top
======================================  ==========================================

3. Figures
==========

The sign-off figures of the release equal those of partition run 11 and
top run 13 in every digit given: setup +0.430 ns and hold +0.060 ns in the
partition, setup +0.368 ns and hold +0.043 ns at the top, IR drop 0.080%
and 0.152%, power 61.46 mW a partition and 258.60 mW in all. The project's
own scripts in ``make signoff`` gave flat setup +0.283 ns (slow) and hold
+0.048 ns (fast), equivalence PASS at both levels, scan chains of 992 to
993 and 4,518 to 4,522 flops, clock figures within their limits, the
``scan_en`` arrival check passing, every bench run passing and 4 of 4
directed RTL mutants caught.

The package's reports and every view but the two GDS files are equal, byte
for byte, to those of the package built from a clean checkout of
``3ca6417``, whose figures the hand-off notes give. The GDS files differ
only because that commit's merges still wrote the date into them.

The three timing models of the partition were written each in a session of
its own corner. The clock-to-output of ``score_out_valid`` at the smallest
load and slew reads 2.930 ns in the slow model, 1.863 ns in the typical one
and 1.270 ns in the fast one, so the fast model does not carry the slow
corner's delays.

4. Not run
==========

- No antenna check beyond sign-off's own was run. Sign-off's antenna
  check, the router's check against the rules of the technology LEF, found
  no violation at either level.
- No gate-level simulation with timing annotation was run; sign-off's
  gatesim check runs the netlists without delays.
- The hand-off package was not read by any integrator's tools other than
  those of this flow and the sign-off command.

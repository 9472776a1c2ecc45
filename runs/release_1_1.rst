..
   ===========================================================================
   release_1_1.rst
   Record of the runs that made release 1.1
   ===========================================================================

=======================
SZD release 1.1 record
=======================

1. Release commit
=================

Release 1.1 is commit ``3291dc9`` ("Give the README, the hand-off notes and
the pending list the figures of release 1.1"). Every run below was made
from one clean clone of it, checked out at that commit, with ``build/`` a
link to a new, empty folder outside the checkout, on 15 cores. The commits
after it add only this record, the run excerpts and the README's release
section.

2. Runs
=======

The runs were made one after the other in the order below, with nothing
else running on the machine. Times are wall-clock seconds.

==============================================  ======  ==================================
Command                                         Time    Result
==============================================  ======  ==================================
``make signoff SIGNOFF_FLAGS=--record``         2,177   SIGNOFF PASS at both levels, every
                                                        own script passed
``make handoff``                                8       package of 27 files, HANDOFF
                                                        MANIFEST PASS
``make handoff-check``                          1       HANDOFF CHECK PASS, 27 files
``signoff run signoff/szd_band.toml``           675     SIGNOFF PASS szd_band: 31 passed
``signoff run signoff/szd_top.toml``            863     SIGNOFF PASS szd_top: 31 passed
==============================================  ======  ==================================

The two sign-off commands were given ``-j 8 --release`` and each its own
folder, ``--out build/so/rel_szd_band`` and ``--out build/so/rel_szd_top``.
The recorded run rewrote ``runs/signoff.csv`` with the values it already
held, so the checkout stayed equal to the release commit.

Both ``--release`` runs compared their figures with ``runs/signoff.csv``
and passed the record check (16 of 16 items at each level). Checks that had
nothing to judge: ``frozen`` and ``faults`` at both levels, ``levels`` in the
partition's run and ``rebuilt`` in the top's, which have no entries of
their own there. The kit's extra DRC rules are left out at both levels, as a
release over 10,000 cells does and both configurations say.

The last lines of the two ``--release`` runs:

.. code-block:: text

   figures: bench_sweep_cycles=27886 bench_cycles=9.557e+05 synth_cells=24234 die_area_um2=1.3377e+06
     core_area_um2=1.3168e+06 cell_area_um2=4.9525e+05 wire_length_um=1.9859e+06 power_mw=61.661
     period_ns=8 setup_slack_ns=0.46581 hold_slack_ns=0.14404 timed_endpoints=17562 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS szd_band: 31 passed; not applicable: frozen, levels, faults

   figures: bench_detect_latency=27928 bench_cycles=1.032e+06 synth_cells=22228 die_area_um2=6.7902e+06
     core_area_um2=6.7446e+06 cell_area_um2=3.7358e+05 wire_length_um=1.5497e+06 power_mw=260.03
     period_ns=8 setup_slack_ns=0.48592 hold_slack_ns=0.13831 timed_endpoints=10176 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS szd_top: 31 passed; not applicable: frozen, rebuilt, faults

The lines are folded here. The records of all four sign-off runs, with
every goal and the record check's items, are the excerpts below, written by
``scripts/signoff_excerpt.py`` from each run's report.

======================================  ==========================================
Excerpt                                 Run
======================================  ==========================================
``szd_band_signoff_full_8.json``        sign-off of ``make signoff``, partition
``szd_top_signoff_full_9.json``         sign-off of ``make signoff``, top
``szd_band_signoff_release_1_1.json``   ``--release``, partition
``szd_top_signoff_release_1_1.json``    ``--release``, top
======================================  ==========================================

3. Figures
==========

The sign-off figures of the release equal those of partition run 13 and
top run 27 in every digit given: setup +0.466 ns and hold +0.144 ns in the
partition, setup +0.486 ns and hold +0.138 ns at the top, IR drop 0.074%
and 0.152%, power 61.66 mW a partition and 260.03 mW in all. The project's
own scripts in ``make signoff`` gave flat setup +0.433 ns (slow) and hold
+0.119 ns (fast), equivalence PASS at both levels, scan chains of 992 to
993 and 4,518 to 4,522 flops, clock figures within their limits (0.472 ns
over every flop, 0.180 ns at most on a hop), the ``scan_en`` arrival check
passing, every bench run passing and 4 of 4 directed RTL mutants caught.

Every file of the package but the hand-off notes and the manifest is equal,
byte for byte, to that of the package built on the same layouts in the
working tree of commit ``131d6c2``, the GDS files included. The notes
differ because that package was built before they took the release's
figures, and the manifest because it holds their checksum and the commit.

The hand-off's model report gives no hop more slack through the models
than flat timing by over 0.003 ns, and its budget report no partition port
past its budget in either mode. The three timing models were written each
in a session of its own corner, on that corner's parasitics. The
clock-to-output of ``score_out_valid`` at the smallest load and slew reads
2.945 ns in the slow model, 1.860 ns in the typical one and 1.272 ns in the
fast one, so the fast model does not carry the slow corner's delays.

4. Not run
==========

- No antenna check beyond sign-off's own was run. Sign-off's antenna
  check, the router's check against the rules of the technology LEF, found
  no violation at either level.
- No gate-level simulation with timing annotation was run; sign-off's
  gatesim check runs the netlists without delays.
- The hand-off package was not read by any integrator's tools other than
  those of this flow and the sign-off command.

..
   ===========================================================================
   release_1_2.rst
   Record of the runs that made release 1.2
   ===========================================================================

=======================
SZD release 1.2 record
=======================

1. Release commit
=================

Release 1.2 is commit ``09c254b`` ("Give the gated layouts' figures in the
README, hand-off notes and open items"). It lowers the design's active
power on the sign-off workload by clock gates and SRAM enables, with the
records ``power_01_baseline.rst`` to ``power_03_release.rst``, and keeps
function, timing and outlines. Every run below was made from one clean
clone of it, with ``build/`` a link to a new, empty folder outside the
checkout, on 15 cores. The commits after it add only this record, the run
excerpts and the README's release section.

2. Runs
=======

The runs were made one after the other in the order below. The landing
checks (``.ci/run``, 1,154 s, CI PASS) ran on another clean clone of the
same commit during the first of them, so its time is longer than on an
idle machine. Times are wall-clock seconds.

==============================================  ======  ==================================
Command                                         Time    Result
==============================================  ======  ==================================
``make signoff SIGNOFF_FLAGS=--record``         2,270   SIGNOFF PASS at both levels, every
                                                        own script passed
``make handoff``                                8       package of 27 files, HANDOFF
                                                        MANIFEST PASS
``make handoff-check``                          1       HANDOFF CHECK PASS, 27 files
``signoff run signoff/szd_band.toml``           570     SIGNOFF PASS szd_band: 30 passed
``signoff run signoff/szd_top.toml``            646     SIGNOFF PASS szd_top: 30 passed
==============================================  ======  ==================================

The two sign-off commands were given ``-j 8 --release`` and each its own
folder, ``--out build/so/rel_szd_band`` and ``--out build/so/rel_szd_top``.
The recorded run rewrote ``runs/signoff.csv`` with the values that the
release commit already held, so the checkout stayed equal to it.

Both ``--release`` runs compared their figures with ``runs/signoff.csv``
and passed the record check (16 of 16 items at each level). Checks that had
nothing to judge: ``frozen`` and ``faults`` at both levels, ``levels`` in the
partition's run and ``rebuilt`` in the top's, which have no entries of
their own there, and ``lock``, which found no locked copy beside a clone
outside the project's own tree. ``signoff lock`` and ``signoff run
--only lock,design`` at both levels then passed in a clone of the same
commit beside the locked copy (6 of 6 locked files equal, 3 of 3 lock
items at each level). The kit's extra DRC rules are left out at both
levels, as a release over 10,000 cells does and both configurations say.

The last lines of the two ``--release`` runs:

.. code-block:: text

   figures: bench_sweep_cycles=27886 bench_cycles=9.557e+05 synth_cells=24142 die_area_um2=1.3377e+06
     core_area_um2=1.3168e+06 cell_area_um2=4.9836e+05 wire_length_um=1.9696e+06 power_mw=50.812
     period_ns=8 setup_slack_ns=0.43478 hold_slack_ns=0.13636 timed_endpoints=17606 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS szd_band: 30 passed; not applicable: lock, frozen, levels, faults

   figures: bench_detect_latency=27928 bench_cycles=1.032e+06 synth_cells=20694 die_area_um2=6.7902e+06
     core_area_um2=6.7446e+06 cell_area_um2=3.6697e+05 wire_length_um=1.3556e+06 power_mw=212.2
     period_ns=8 setup_slack_ns=0.47749 hold_slack_ns=0.13601 timed_endpoints=10238 exceptions=2
     excepted_endpoints=0
   SIGNOFF PASS szd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lines are folded here. The records of all four sign-off runs, with
every goal and the record check's items, are the excerpts below, written by
``scripts/signoff_excerpt.py`` from each run's report.

======================================  ==========================================
Excerpt                                 Run
======================================  ==========================================
``szd_band_signoff_full_10.json``       sign-off of ``make signoff``, partition
``szd_top_signoff_full_11.json``        sign-off of ``make signoff``, top
``szd_band_signoff_release_1_2.json``   ``--release``, partition
``szd_top_signoff_release_1_2.json``    ``--release``, top
======================================  ==========================================

3. Figures
==========

The release's figures are compared below with release 1.1's
(``release_1_1.rst``). The goals are those of the project's sign-off
configurations, and the sign-off runs passed them.

======================================  ===============  ===============  =============
Figure                                  Release 1.1      Release 1.2      Goal or limit
======================================  ===============  ===============  =============
Partition power, typical, workload      61.661 mW        50.812 mW        <= 52.4 mW
Whole design's power, same run          260.025 mW       212.203 mW       <= 221.0 mW
Partition workload energy               471,436 nJ       388,491 nJ       -15% or more
Whole design's workload energy          2,146,766 nJ     1,751,943 nJ     -15% or more
Partition setup WNS, func, slow         +0.466 ns        +0.435 ns        >= +0.3 ns
Partition hold WNS, func, fast          +0.144 ns        +0.136 ns        >= +0.1 ns
Top setup WNS, func, slow               +0.486 ns        +0.477 ns        >= +0.3 ns
Top hold WNS, func, fast                +0.138 ns        +0.136 ns        >= +0.1 ns
Flat setup WNS, slow                    +0.433 ns        +0.370 ns        >= +0.3 ns
Flat hold WNS, fast                     +0.119 ns        +0.136 ns        >= +0.1 ns
Skew over every flop, slow              0.472 ns         0.528 ns         <= 0.6 ns
Hop skew between port registers, worst  0.180 ns         0.237 ns         <= 0.3 ns
Insertion delay inside a partition      1.465 ns         1.480 ns         <= 2.7 ns
Insertion delay, root to any flop       2.314 ns         2.594 ns         <= 5.1 ns
Partition placed cell area              0.4952 mm2       0.4984 mm2       <= 0.50 mm2
Static IR drop, partition               0.074%           0.063%           <= 1.0%
Static IR drop, top                     0.152%           0.129%           <= 1.5%
Sweep, LANES = 10                       27,886 cycles    27,886 cycles    no longer
Detection latency, LANES = 10 / 3       27,928 / 88,120  27,928 / 88,120  no longer
Mutants caught, partition / top         29 / 28 of 30    29 / 28 of 30    26 of 30
======================================  ===============  ===============  =============

Power fell by 17.6% in the partition and 18.4% in the whole design, and the
workload's energy by the same fractions, because the workload's length is
unchanged (7,645,640 ns and 8,255,988 ns). The corner, the workload run,
the ``[power]`` settings and the cell and SRAM models are those of release
1.1, and ``LANES`` stays 10.

The project's own scripts in ``make signoff`` gave flat setup +0.370 ns
(slow) and hold +0.136 ns (fast), equivalence PASS at both levels, scan
chains of 993 to 994 and 4,522 to 4,526 flops, clock figures within their
limits, the ``scan_en`` arrival check passing (+28.478 ns partition,
+26.234 ns top), every bench run passing, and 5 of 5 directed RTL mutants
caught. The figures equal, in every digit given, those of the earlier
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``4f389da`` (partition run 20, top run 32), whose layouts the release
rebuilt unchanged.

Every file of the package but the hand-off notes and the manifest is equal,
byte for byte, to that of the package built on the layouts of commit
``4f389da``, the GDS files included. The notes differ because the release
commit gave them the new figures, and the manifest because it holds their
checksum and the commit.

The hand-off's model report gives no hop more setup slack through the
models than flat timing in ``func``, and at most 0.009 ns more hold slack,
and its budget report no partition port past its budget in either mode.
The three timing models were written each in a session of its own corner,
on that corner's parasitics. The clock-to-output of ``score_out_valid`` at
the smallest load and slew reads 3.278 ns in the slow model, 2.037 ns in
the typical one and 1.351 ns in the fast one, so the fast model does not
carry the slow corner's delays.

4. Not run
==========

- No antenna check beyond sign-off's own was run. Sign-off's antenna
  check, the router's check against the rules of the technology LEF, found
  no violation at either level.
- No gate-level simulation with timing annotation was run; sign-off's
  gatesim check runs the netlists without delays.
- Cell sizes were not recovered on paths with slack, and the clock tree
  was not built leaner, since both power goals were met
  (``power_03_release.rst``, section 4).
- The hand-off package was not read by any integrator's tools other than
  those of this flow and the sign-off command.

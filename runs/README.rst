..
   ===========================================================================
   README.rst
   Layout and sign-off runs of the detector
   ===========================================================================

============================
SZD layout and sign-off runs
============================

The partition ``szd_band`` and the top ``szd_top`` are taken from their
placed databases to GDS by the stages of ``flow/README.rst``, at the slow
corner (1.08 V, 125 C) with hold also at the fast corner. Each run below was
made from a clean build of the stages it names. Records of the runs that
decided something lie beside this file, and short excerpts of sign-off
reports in ``LEVEL_signoff_*.json``. ``signoff.csv`` holds the figures that
the last whole run with ``--record`` wrote.

1. Partition runs
=================

The table gives the last stage each run reached and its figures there.
Slacks are in ns at the slow corner for setup and at the fast corner for
hold, from the flow's own extraction after the route and from its estimates
before. Overflow counts gcell tracks over capacity in global routing, DRC
the router's markers, and area the placed cell area without fill in mm2.

====  ==========================  ========  ======  ======  =====  ========  ===  ======
Run   Change                      Reached   WNS     TNS     Hold   Overflow  DRC  Area
====  ==========================  ========  ======  ======  =====  ========  ===  ======
1     placement as handed over    groute    0.076   0.000   0.093  17,158    n/a  0.4942
2     lanes on one side of the    groute    0.208   0.000   0.100  0         n/a  0.4947
      banks' edge, new layer
      adjustments
3     read registers fixed        groute    0.096   0.000   0.102  failed    n/a  0.5009
      before global placement
4     read registers fixed after  cts       0.007   0.000   0.102  2,991     n/a  0.4923
      timing-driven placement
5     ties split, scan_en kept    final     0.133   0.000   0.052  0         0    0.4955
      from timing-driven
      placement, kit's SRAM
      Liberty
6     port buffers                final     -0.355  -4.715  0.124  0         0    0.5010
7     scan_en paths at one shift  final     0.088   0.000   0.072  0         0    0.4933
      cycle, SRAM ties split
8     keep-out of 2.5 um, ECO     final     0.006   0.000   0.130  0         0    0.4971
      repairs the route's miss
9     output hold budget 0.3 ns   final     0.591   0.000   0.079  0         0    0.4918
      (``rebudget_01.rst``)
10    outline at 62%, 1.6 aspect  final     0.369   0.000   0.054  0         0    0.4907
11    scorer select in range      final     0.484   0.000   0.073  0         0    0.4919
12    LEF cut resistance in       final     0.491   0.000   0.068  0         0    0.4933
      estimates and extraction
13    corner extraction in        final     0.376   0.000   0.144  0         0    0.4952
      routed stages, ECO for
      hold below 0.08 ns
14    bank enables, row register  final     n/a     n/a     0.100  0         0    0.4968
      banks, hop, pair-weight,
      scorer and column gates
15    hold margin 0.12 ns in the  final     n/a     n/a     0.147  0         0    0.5007
      tree and route (not taken)
16    ECO hold margin 0.12 ns     final     n/a     n/a     n/a    0         0    0.5011
      (not taken)
17    no column-operand gates     final     0.249   n/a     n/a    0         0    0.5003
      (not taken)
18    ECO for hold below          final     0.406   0.000   n/a    0         0    0.4988
      0.105 ns
19    read registers on every     route     0.018   0.000   0.082  0         0    n/a
      read cycle, row phase
      gated, hop beat and held
      score on the free clock
20    ECO also for setup below    final     0.316   0.000   0.136  0         0    0.4984
      0.3 ns
21    tree built to 0.20 ns (not  final     n/a     n/a     n/a    0         0    n/a
      taken)
====  ==========================  ========  ======  ======  =====  ========  ===  ======

Runs 1, 3 and 4 were global routes with congestion allowed, made only to
measure the overflow, and their slacks come from the clock tree stage. The
overflow of run 3 was not measured because the stage stopped at GRT-0116.
Run 8 missed setup by 0.385 ns after the detailed route (TNS -2.802 ns), and
its ECO stage repaired that. The table gives its figures after the ECO.
Runs 1 to 12 are timed on the nominal extraction and run 13 on each
corner's scaled extraction, which reads setup lower. Sign-off reads run 13
at +0.466 ns setup and +0.144 ns hold.

Runs 14 to 21 build the power changes of ``power_02_partition.rst`` and
``power_03_release.rst``. Their build folders, but for run 20's, were lost
when the machine stopped, and the figures marked n/a were not kept. Run 19
is given at its route stage, whose layout equals that of run 20 before the
ECO, and its ECO, which then ran only for negative slack, left setup where
the route had. Run 21 closed the top at +0.290 ns and is described in
``power_03_release.rst``. Sign-off reads run 18 at +0.549 ns setup and
+0.133 ns hold, and run 20 at +0.435 ns and +0.136 ns.

2. Sign-off runs
================

The sign-off runs of the partition are listed below, each on the layout of
the run named.

==================  ======  ==========================  ======  ======  ========
Sign-off run        Layout  Checks                      Setup   Hold    Verdict
==================  ======  ==========================  ======  ======  ========
``so_timing``       5       slack, electrical, clocks   0.049   0.037   FAIL
``so_timing2``      7       slack, electrical, clocks   0.039   0.062   PARTIAL
``so_full``         7       all                         0.039   0.062   FAIL
``so_layout2``      8       layout, slack, electrical,  0.023   0.122   PARTIAL
                            clocks
``szd_band``        8       all, with ``--record``      0.023   0.122   FAIL
``szd_band`` (2)    8       all                         0.023   0.122   PASS
``szd_band`` (3)    9       all, with ``--record``      0.461   0.052   PASS
``band_r10``        10      logic, layout, timing,      0.374   0.049   PARTIAL
                            decks, goals
``szd_band`` (4)    11      all, with ``--record``      0.430   0.060   PASS
``szd_band`` (5)    11      all                         0.430   0.060   PASS
``szd_band`` (6)    11      all (release 1.0)           0.430   0.060   PASS
``rel_szd_band``    11      all, ``--release``          0.430   0.060   PASS
``so_ve_band``      12      timing                      0.466   0.046   PARTIAL
``so_vf_band``      13      timing                      0.466   0.144   PARTIAL
``szd_band`` (7)    11      all, with ``--record``      0.430   0.060   PASS
``szd_band`` (8)    13      all, with ``--record``      0.466   0.144   PASS
``szd_band`` (9)    13      all, with ``--record``      0.466   0.144   PASS
                            (release 1.1)
``rel_szd_band``    13      all, ``--release``          0.466   0.144   PASS
                            (release 1.1)
``band_c1``         18      all                         0.549   0.133   FAIL
``szd_band`` (10)   20      all, with ``--record``      0.435   0.136   PASS
``szd_band`` (11)   20      all, with ``--record``      0.435   0.136   PASS
                            (release 1.2)
``rel_szd_band``    20      all, ``--release``          0.435   0.136   PASS
                            (release 1.2)
==================  ======  ==========================  ======  ======  ========

The recorded run failed only its record check, because the pending row that
asked for the record no longer had anything under it. With the row removed
the next whole run passed all 29 checks (``szd_band_signoff_full_2.json``).

3. Records
==========

The records are listed below in the order of the runs.

=====================================  ====================================
Record                                 Runs
=====================================  ====================================
``szd_band_01_column_crossing.rst``    1 and 2, the banks' south edge
``szd_band_02_sram_read_data.rst``     2 to 4, the SRAMs' output load
``szd_band_03_constant_trees.rst``     4 and 5, tie and ``scan_en`` trees
``szd_band_04_port_buffers.rst``       5 to 7, sign-off's port buffers
``szd_band_05_first_signoff.rst``      7 and 8, the first whole sign-off
                                       and the keep-out
``szd_top_01_placement_spill.rst``     top runs 1 to 7, cells outside the
                                       west strip
``szd_top_02_first_signoff.rst``       top runs 7 to 9, the first sign-off
                                       runs
``szd_top_03_scan_order.rst``          top run 10, the scan segment behind
                                       the partitions
``szd_band_06_outline.rst``            partition runs 10 and 11, top runs
                                       12 and 13, the 62% outline
``release_1_0.rst``                    the runs that made release 1.0
``szd_top_04_west_strip.rst``          top runs 14 to 27, partition runs
                                       12 and 13, the corner models, the
                                       scan head and the cut resistance
``flat_vs_signoff.rst``                flat timing against sign-off on the
                                       layouts of top runs 13 and 27
``release_1_1.rst``                    the runs that made release 1.1
``power_01_baseline.rst``              release 1.1's power by group and
                                       by unit
``power_02_partition.rst``             partition runs 14 to 18, the bank
                                       enables, row register banks and
                                       clock gates
``power_03_release.rst``               partition runs 19 to 21, top runs
                                       28 to 32, the top's clock gates and
                                       tree
``release_1_2.rst``                    the runs that made release 1.2
``eco_01_estimate.rst``                the onset ECO's estimate from its
                                       cones, against ECO run 3
``eco_02_cone_copy.rst``               ECO runs 2a to 2e, whole cones
                                       copied
``eco_03_rectified.rst``               ECO run 3, release nets rectified,
                                       and the frozen check on a faulty
                                       copy
``eco_04_signoff.rst``                 ECO run 4, the whole sign-off of
                                       the ECO layout
``release_1_3.rst``                    the runs that made release 1.3
=====================================  ====================================

4. Top runs
===========

The table gives the top's runs in the same way. Runs 1 to 6 stopped in
global routing at GRT-0116, and their overflow is the router's count of
tracks over 115% of capacity (GRT-9012). The slacks of run 1 come from its
clock tree stage, and those of runs 2 to 6 were not kept. Area is the top's
own cell area without fill, in mm2, at the last stage reached.

====  ==========================  ========  ======  ======  =====  ========  ===  ======
Run   Change                      Reached   WNS     TNS     Hold   Overflow  DRC  Area
====  ==========================  ========  ======  ======  =====  ========  ===  ======
1     placement as handed over    groute    0.091   0.000   0.101  13,741    n/a  0.3609
2     margin partially blocked    groute    n/a     n/a     n/a    5,184     n/a  n/a
3     channels closed outside     groute    n/a     n/a     n/a    52,239    n/a  n/a
      the side pins
4     west strip guided to the    groute    n/a     n/a     n/a    576,222   n/a  n/a
      end of placement
5     guide ended after timing    groute    n/a     n/a     n/a    149,200   n/a  n/a
      placement
6     guide ended after the       groute    n/a     n/a     n/a    28,070    n/a  n/a
      first placement
7     guides and partial          final     0.536   0.000   0.106  0         0    0.3636
      blockages ended with
      global placement
8     port buffers                final     0.419   0.000   0.108  0         0    0.3634
9     keep-out of 2.5 um, 14      final     0.288   0.000   0.101  0         0    0.3642
      TopMetal1 sets, partition
      run 8 views
10    top's scan segment after    final     0.443   0.000   0.081  0         0    0.3748
      the partitions
11    partition run 9 views       final     0.366   0.000   0.057  0         0    0.3645
      (``rebudget_01.rst``)
12    partition run 10 views,     final     0.411   0.000   0.075  0         0    0.3620
      three rows north
13    partition run 11 views      final     0.450   0.000   0.070  0         0    0.3660
14    partition views on corner   groute    n/a     n/a     n/a    765       n/a  n/a
      parasitics
15    north rows closed           final     0.220   0.000   0.080  0         0    0.3689
16    repair margin of 0.3 ns     final     0.506   0.000   0.095  0         0    n/a
17    die one row taller (not     final     0.561   0.000   0.026  0         0    n/a
      taken)
18    head flop ahead of          final     0.058   0.000   0.107  0         0    n/a
      ``u_band0``
19    guide through timing        groute    n/a     n/a     n/a    28,607    n/a  n/a
      placement (not taken)
20    corner extraction, ECO to   final     0.327   0.000   0.102  0         0    n/a
      0.4 ns
21    ``scan_en`` held in timing  final     0.413   0.000   0.094  0         0    0.3688
      placement
22    LEF cut resistance in       final     0.377   0.000   0.103  0         0    n/a
      extraction (not taken)
23    LEF cut resistance in       final     0.382   0.000   0.099  0         0    0.3720
      estimates, partition run
      12 views
24    partition run 13 views      final     0.394   0.000   0.088  0         0    0.3792
25    buffer at each partition    final     0.427   0.000   0.070  0         0    n/a
      clk pin
26    scan head select            final     0.438   0.000   0.036  0         0    n/a
27    ECO for hold below 0.08 ns  final     0.433   0.000   0.142  0         0    0.3736
28    partition run 18 views,     final     0.187   n/a     n/a    0         0    n/a
      release 1.1 top RTL
29    top clock gates, combiner   final     n/a     n/a     n/a    0         0    n/a
      gated (not taken)
30    combiner on the free        final     n/a     n/a     n/a    0         0    n/a
      clock, partition run 20
      views
31    top tree built to 0.10 ns   final     n/a     n/a     n/a    0         0    n/a
32    delay cells drive the scan  final     0.408   0.000   0.136  0         0    0.3670
      outputs
====  ==========================  ========  ======  ======  =====  ========  ===  ======

Runs 1 and 2 used the partition's views from its placement, runs 3 to 8 its
views of run 7, and run 9 those of its run 8. The die is 6.824 mm2 in runs 1
to 11 and 6.790 mm2 from run 12 on, around the partition's 62% outline,
except in run 17. Runs 14 to 19 are timed on the nominal extraction and
runs 20 to 27 on each corner's scaled extraction. Runs 14 to 22 use
partition run 11's layout with its views on the corners' parasitics. The
areas marked n/a were not kept. Record: ``szd_top_04_west_strip.rst``.

Runs 28 to 32 build the power changes of ``power_03_release.rst``. Their
build folders, but for run 32's, were lost when the machine stopped, and
the figures marked n/a were not kept. Run 29 read 0.601 ns of hop skew
from ``u_band3`` to the top in the flat clock figures, run 30 0.631 ns of
skew over every flop, and run 31 0.528 ns of skew but +0.084 ns of flat
hold at ``scan_out[1]``. Run 32 reads +0.370 ns setup and +0.136 ns hold
in flat timing.

5. Top sign-off runs
====================

The sign-off runs of the top are listed below, each on the layout of the
run named.

==================  ======  ==========================  ======  ======  ========
Sign-off run        Layout  Checks                      Setup   Hold    Verdict
==================  ======  ==========================  ======  ======  ========
``so_timing``       7       slack, electrical, clocks   0.497   0.086   FAIL
``so_timing2``      8       slack, electrical, clocks   0.413   0.078   PARTIAL
``so_full``         8       all                         0.413   0.078   FAIL
``so_timing3``      9       slack, electrical, clocks   0.306   0.088   PARTIAL
``so_full2``        9       all                         0.306   0.088   FAIL
``szd_top``         10      all, with ``--record``      0.318   0.071   PASS
``szd_top`` (2)     11      all, with ``--record``      0.190   0.044   PASS
``szd_top`` (3)     13      all, with ``--record``      0.368   0.043   PASS
``szd_top`` (4)     13      all                         0.368   0.043   PASS
``szd_top`` (5)     13      all (release 1.0)           0.368   0.043   PASS
``rel_szd_top``     13      all, ``--release``          0.368   0.043   PASS
``so_va_top``       20      timing                      0.342   0.096   FAIL
``so_vc_top``       21      timing                      0.461   0.093   PARTIAL
``szd_top`` (6)     21      all, with ``--record``      0.461   0.093   FAIL
``so_ve_top``       23      timing                      0.456   0.097   PARTIAL
``so_vg2_top``      25      timing                      0.513   0.069   PARTIAL
``so_vg3_top``      27      equiv, rtl, timing          0.486   0.138   PARTIAL
``szd_top`` (7)     27      all, with ``--record``      0.486   0.138   PASS
``szd_top`` (8)     27      all, with ``--record``      0.486   0.138   PASS
                            (release 1.1)
``rel_szd_top``     27      all, ``--release``          0.486   0.138   PASS
                            (release 1.1)
``szd_top`` (9)     32      all, with ``--record``      0.477   0.136   PASS
``szd_top`` (10)    32      all, with ``--record``      0.477   0.136   PASS
                            (release 1.2)
``rel_szd_top``     32      all, ``--release``          0.477   0.136   PASS
                            (release 1.2)
==================  ======  ==========================  ======  ======  ========

Partition run 9 and top run 11 were built and signed off by one
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout whose design,
constraint and flow files equal those of commit ``042289e``. The same run
passed the project's own scripts
(``szd_band_signoff_full_3.json``, ``szd_top_signoff_full_4.json``).

Partition run 11 and top run 13 were built and signed off by one
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``a4573e6``, both SIGNOFF PASS with their goals passing
(``szd_band_signoff_full_4.json``, ``szd_top_signoff_full_5.json``). In that
run the own scripts found no final stage when make started and timed
placement estimates, so flat timing failed on 3,393 drivers without
parasitics. After the fix of commit ``79268d9`` they were run again in the
same checkout on the same layouts and all passed.

Runs ``szd_band`` (5) and ``szd_top`` (4) were made by one ``make
signoff`` from a clean checkout of commit ``3ca6417`` (31 minutes), which
rebuilt partition run 11 and top run 13 unchanged; the records are
``szd_band_signoff_full_5.json`` and ``szd_top_signoff_full_6.json``. The
project's own scripts passed in the same run, and ``make handoff`` then
built the hand-off package and passed its manifest check.

Runs ``szd_band`` (6), ``szd_top`` (5), ``rel_szd_band`` and ``rel_szd_top``
made release 1.0 from a clean checkout of commit ``61c1101``; their record
is ``release_1_0.rst``. Runs ``szd_band`` (9), ``szd_top`` (8) and the
second ``rel_szd_band`` and ``rel_szd_top`` made release 1.1 from a clean
checkout of commit ``3291dc9``; their record is ``release_1_1.rst``. Runs
``szd_band`` (11), ``szd_top`` (10) and the third ``rel_szd_band`` and
``rel_szd_top`` made release 1.2 from a clean checkout of commit
``09c254b``, which rebuilt partition run 20 and top run 32 unchanged; their
record is ``release_1_2.rst``.

The run on layout 10, after the scan segment moved behind the partitions
and the partition's own run passed, passed all 30 checks
(``szd_top_signoff_full_3.json``).

The failures of ``so_full2`` and their causes are given in
``szd_top_02_first_signoff.rst`` and ``szd_top_03_scan_order.rst``.

``so_va_top`` failed its slew check on one reset net of ``u_band_power``
(2.644 ns against 2.507 ns), and ``szd_top`` (6) its equivalence and RTL
checks on ``u_band0``'s scan inputs; both causes and fixes are given in
``szd_top_04_west_strip.rst``. ``szd_band`` (7) and ``szd_top`` (6) were one
``make signoff SIGNOFF_FLAGS=--record`` on the layouts of commit
``deea8c2``, and ``szd_band`` (8) and ``szd_top`` (7) one on the layouts of
commit ``97f61d3``, in which the project's own scripts passed once commit
``131d6c2`` had fixed the scan enable check. The timing runs were made
with ``--only`` in work trees of their own.

``band_c1`` was the partition's first whole run after the power changes of
``power_02_partition.rst``, and failed only its record check, since power
had moved from the recorded 61.661 mW. ``szd_band`` (10) and ``szd_top``
(9) were one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit ``4f389da`` (32 minutes), which built partition run 20 and top
run 32. Both passed every check and their power goals, and the project's
own scripts passed in the same run (``szd_band_signoff_full_9.json``,
``szd_top_signoff_full_10.json``). ``make handoff`` then built the package
in that build and passed its manifest check (27 files).

3. 2x2 derivative runs
======================

The derivative's runs are recorded one a file. Each ran the flow from the
stage that its change touched to GDS, and a whole sign-off of the result.

====  ====================================  ============  ===========  ==============
Run   Change                                Setup, s-o    Hold, s-o    Result
====  ====================================  ============  ===========  ==============
1     first layout (``20380fe``)            +0.291 ns     +0.133 ns    setup goal
                                                                       missed
2     SRAM clock strings removed            +0.437 ns     +0.133 ns    skew 0.626 ns
      (``1d66012``)                                                    over 0.6 ns
3     last SRAM clock buffer kept           +0.309 ns     +0.128 ns    SIGNOFF PASS,
      (``6190b43``)                                                    own checks pass
====  ====================================  ============  ===========  ==============

The records are ``szd_top_2x2_01.rst`` to ``szd_top_2x2_03.rst``. Run 3's
layout is the one that release 1.4 rebuilt, byte for byte
(``release_1_4.rst``).

4. Offset ECO runs
==================

The offset ECO's runs are recorded one a file. Each rebuilt the ECO from the
change list to GDS on the derivative's released layout. Setup and hold are
the flow's own report unless a sign-off run is named.

====  ====================================  ============  ===========  ==============
Run   Change                                Setup         Hold         Result
====  ====================================  ============  ===========  ==============
1     touched nets routed on Metal1 to      none          none         stopped at a
      Metal4                                                           Metal5 pin
2     routed on Metal1 to Metal5, two       none          none         one short at
      tries                                                            an AOI21 pin
3     pin-access rule, first whole layout   -0.243 ns     +0.128 ns    run count
                                                                       setup missed
4     run count remapped (``ca31254``)      +0.329 ns     +0.128 ns    fanout 9 in
                                                                       sign-off
5     fanout fix, pin places, swaps         +0.235 ns     +0.128 ns    reset term
                                                                       setup missed
6     late cells weighted, reset one        +0.309 ns     +0.128 ns    within every
      buffer earlier (``29e9144``)          sign-off      sign-off     goal
====  ====================================  ============  ===========  ==============

The records are ``offset_eco_01.rst`` to ``offset_eco_06.rst``. Runs 1 to 3
ran before the plan section and its review were committed.
Run 6's layout is the one that release 1.5 rebuilt, byte for byte
(``release_1_5.rst``).

5. 150 MHz grade runs
=====================

The grade's runs are recorded one a file. Each built both grade levels from
synthesis to GDS. Setup and hold are the top's, from the flow's own report
unless a sign-off run is named.

====  ====================================  ============  ===========  ==============
Run   Change                                Setup         Hold         Result
====  ====================================  ============  ===========  ==============
1     unchanged RTL at 6.666 ns             +0.132 ns     +0.134 ns    512x64 reads
      (``cc2264d``)                         sign-off      sign-off     miss in one
                                                                       cycle
2     two-cycle 512x64 reads                +0.142 ns     +0.140 ns    within the
      (``8de1dd2``)                         sign-off      sign-off     goals
3     ``det_ready`` selected last, and two  -0.030 ns     +0.141 ns    dropped
      floorplan trials
====  ====================================  ============  ===========  ==============

The records are ``grade_150_01.rst`` to ``grade_150_03.rst``. Runs 2 and
3 ran before the plan's section 12 and its review were committed. Run 2's
layouts are the grade's; release 1.6 rebuilt them and read the same
sign-off and own figures (``release_1_6.rst``).

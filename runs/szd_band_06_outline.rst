..
   ===========================================================================
   szd_band_06_outline.rst
   Partition reshaped to the specification's outline
   ===========================================================================

=====================================================
szd_band runs 10 and 11, top runs 12 and 13: outline
=====================================================

1. Cause
========

The partition was signed off on an outline of 920.0 x 1,474.2 um, at 60.6%
utilization by the plan's definition. The specification sets the outline at
62% utilization and about 1.6 times taller than wide, and the locked limits
now hold the partition's die to 1,340,000 um2. The built 1,356,264 um2 fails
that goal.

The floorplan check now holds utilization to 62% within one point on the
final layout. Run on the signed-off layout of partition run 9 it failed as
follows.

.. code-block:: text

   die                           920.00 x 1474.20 um     917 x 1459 um
   utilization                   60.6 %                  61 to 63 %
   FAIL die is 920.00 x 1474.20 um
   FAIL u_hist0 at 5.000, 682.500, not 5.000, 667.380
   FAIL u_pairw at 130.000, 5.000, not 127.120, 5.000
   FAIL utilization is 60.6 %
   check_floorplan: FAIL, 7 failures

2. Fix
======

The core is set from the 0.4918 mm2 of run 9 at 62% of the free core, on the
site grid and the rows: 1,890 sites by 384 rows, so the die is 916.8 x
1,459.08 um (1,337,685 um2, aspect 1.59). The objects were placed again by
the plan's rules, not scaled. The history banks move 15.12 um south (four
rows, a whole number of Metal2 tracks), each register column gives up
1.44 um of width (three sites), ``u_pairw`` stays 0.4 um inside the core's
east edge, and the chain pin span ends 15.12 um lower. The logic band, the
least dense part, takes most of the loss.

The top's height follows the partition's, so a 3:1 die would have left the
east strip 135 um wide. Three rows north of the partitions keep it at
169.4 um. The partition pitch is now rounded down to the site grid, because
rounding to the nearest site would have given channels of 30.24 um.

3. Results
==========

The table gives each run's figures from the flow's own reports. Run 10 used
the frozen RTL and run 11 the RTL with the scorer's select kept in range
(review finding G3). Overflow is zero in every run, and the count gives the
gcell edges over the adjusted capacity after repair, all with free tracks.

======  ===============  ======  =====  ======  ============  =====  ===
Run     Level            WNS     Hold   Area    Utilization   Edges  DRC
======  ===============  ======  =====  ======  ============  =====  ===
9       partition, old   0.591   0.079  0.4918  60.6%         41     0
10      partition        0.369   0.054  0.4907  61.8%         17     0
11      partition        0.484   0.073  0.4919  62.0%         6      0
11      top, old         0.366   0.057  0.3645  n/a           n/a    0
12      top              0.411   0.075  0.3620  n/a           1      0
13      top              0.450   0.070  0.3660  n/a           69     0
======  ===============  ======  =====  ======  ============  =====  ===

The register columns reach 72.8 to 73.0%, against 72.0 to 72.5% before and
a limit of 75%, and the band 56.5%. The congestion report after global route
holds the same mouths of the columns as before, at the banks' south edge.

Flat timing of runs 11 and 13 (``make flat-timing clock-figures``) gave
setup +0.450 ns at the slow corner and hold +0.070 ns at the fast one, every
hop at least +4.178 ns setup and +0.253 ns hold, skew 0.438 ns over every
flop and at most 0.137 ns between the port registers of a hop.

4. Sign-off
===========

The layout of run 10 was signed off without the function checks
(``--only logic,layout,timing,decks,goals``). Setup was +0.374 ns and hold
+0.049 ns, both limited by the same classes as before (a lane product at the
slow corner, a write input of ``u_hist0`` at the fast one), and the goal on
``die_area_um2`` passed at 1,337,700 um2. The rtl check failed, because the
scorer's RTL was changed while the run read it. That run is not counted;
the whole runs of runs 11 and 13 are in ``runs/README.rst``.

..
   ===========================================================================
   szd_band_01_column_crossing.rst
   First global routes of the partition
   ===========================================================================

============================================
szd_band runs 1 and 2: the banks' south edge
============================================

1. Failure
==========

The first global route of the placement as handed over stopped with
congestion, at the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above. The router named the cause.

.. code-block:: text

   [WARNING GRT-1285] 1615 nets must cross the edge of the area from
   (0.0, 0.0) to (920.0, 684.0) um, but at these settings the router counts
   1063 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report held 3,522 gcells over capacity, 3,304 of them
vertical, in the register columns between y = 650 and 850 um. The four
banks block Metal1 to Metal4 from y = 682.5 um up, so every net between a
column and the band passes within the columns' width (2 x 211.4 um) on
Metal2 or Metal4, the only upright layers there. Those give 880 tracks each,
and 1,063 after the adjustments.

2. Diagnosis
============

Counting the nets with pins on both sides of y = 683 um showed where the
1,615 came from. Lanes 0 and 9 lay two thirds in the band and one third in
the columns, and lane 2 partly, because their guides reached from
y = 482.5 um to the top, so their own nets crossed the edge. The rest were
the lanes' results and operands, the history read data and repair buffers.

3. Fix
======

Each lane now lies on one side of the edge. Lanes 0 and 5 go with half of
the row register each into the band under their column, the other lanes into
the columns above y = 684.5 um. With that the crossing fell to 1,261 nets.
At the adjustments of the notes that still overflowed (7,776 tracks), so the
adjustments now follow from the edge: with 0.15 on Metal2 and 0.05 on Metal4
the columns give 1,584 tracks across it. Metal3 went to 0.30 because the
remaining overflow lay at the columns' inner corners, where the wires turn
towards the crossbar.

4. Figures
==========

The table compares the two runs at global route.

======================  ==================  ==================
Figure                  Run 1               Run 2
======================  ==================  ==================
nets across the edge    1,615               1,261
adjustments M2/M3/M4    0.65 / 0.50 / 0.15  0.15 / 0.30 / 0.05
overflow                17,158              0
setup slack             0.076 ns (tree)     0.208 ns
cell area               0.4942 mm2          0.4947 mm2
======================  ==================  ==================

Run 2 routed globally but carried 320 SRAM output pins over their
capacitance limit, which the next record treats.

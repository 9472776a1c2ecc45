..
   ===========================================================================
   offset_eco_03.rst
   First whole offset ECO layout, setup short on the run count
   ===========================================================================

=====================================================
Offset ECO 3: first layout, run count 0.24 ns short
=====================================================

1. Run
======

The first complete ECO (patch, route below Metal5, final stage), still
before the plan was committed. The run count's offset term fed the onset
condition's NOR4 (``u_combiner._2857_``), through a NOR2 of the THR_OFF
comparison and an AOI21 that the pin-access rule pushed to group 1.

2. Result
=========

Routing was clean (no router markers, no antenna violation), but the
flow's final report missed setup on the four run count flops:

.. code-block:: text

   u_combiner.run[0]$_SDFFE_PP0P_/D   9.89   10.13   -0.24 (VIOLATED)
   u_combiner.run[3]$_SDFFE_PP0P_/D   9.84    9.99   -0.15 (VIOLATED)

   7.925 v u_combiner._2990_/Y (sg13g2_a221oi_1)   THR_OFF comparison
   8.443 ^ spare_g03_5/Y (sg13g2_nor2_2)           0.057 pF
   9.020 v spare_g01_6/Y (sg13g2_a21oi_2)          0.085 pF
   9.384 ^ u_combiner._2857_/Y (sg13g2_nor4_1)

==============================================  ============  ==========
Path, slow corner                               Release 1.4   Run 3
==============================================  ============  ==========
worst through ``u_combiner._2857_`` (run[0])    +1.069 ns     -0.243 ns
worst through ``u_combiner._2837_`` (THR_ON)    +0.678 ns     +0.439 ns
==============================================  ============  ==========

3. Cause and fix
================

The mapping put the late THR_OFF comparison ahead of three gates of the
run count (NOR4, NOR2B and the bit's AOI22), and the AOI21 stood 420 um
away in group 1, so the comparison's weak drivers took two long wires. The
THR_ON term also lost 0.24 ns to an inverter load 160 um away.

The run count was mapped again: the onset condition ``u_combiner._0267_``
stays as released and a spare MUX2 passes, for a frame with the alarm
high, HOLD set, the run short and a chained score in, the THR_OFF term in
its place. The comparison then meets only a NOR2 and the MUX2 before the
flops, and the THR_ON path gains no load. The cells on the late path are
listed first in the mapping so that they take group 3.

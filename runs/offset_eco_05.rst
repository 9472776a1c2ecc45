..
   ===========================================================================
   offset_eco_05.rst
   Offset ECO setup short on the reset term of the run count
   ===========================================================================

=====================================================
Offset ECO 5: reset term 0.07 ns short
=====================================================

1. Run
======

The ECO with run 4's fanout fix and the generator's swaps.

2. Result
=========

The flow's final report gave setup +0.235 ns, below the +0.3 ns goal, on
the run count:

.. code-block:: text

   6.483 ^ rst_n (in)                          4.0 ns input budget
   7.816 v rebuffer4706/X (sg13g2_buf_1)       0.068 pF, 0.400 ns
   8.258 ^ spare_g03_4/Y (sg13g2_nor2_2)
   8.677 v spare_g02_2/Y (sg13g2_nand2_2)      group 2, 185 um further west
   9.125 v spare_g03_8/X (sg13g2_mux2_2)
   9.480 v u_combiner.run[0]$_SDFFE_PP0P_/D    slack +0.235

3. Cause and fix
================

The offset select reads the combiner's reset, which the reset port's
4.0 ns budget makes late, from ``net4706``, a weak buffer already loaded
with 0.068 pF. The swaps had also moved the select's NAND2 to group 2,
since they weighed every wire alike. The select now reads ``net4705``,
one buffer earlier, and cells on the late path are marked in the mapping
and weigh four times in the swaps, so they stay in group 3.

..
   ===========================================================================
   offset_eco_04.rst
   Offset ECO with the run count remapped, sign-off trial
   ===========================================================================

=====================================================
Offset ECO 4: timing met, two nets over the fanout
=====================================================

1. Run
======

The ECO of commit ``ca31254`` with the run count of run 3's fix, routed
below Metal5 with the Metal5 net in a pass of its own. A whole sign-off
run followed (``signoff run signoff/szd_top_2x2_offset.toml -j 8``), with
the bench of the offset design not yet written.

2. Result
=========

The flow's final report gave setup +0.329 ns and hold +0.128 ns, equal to
the derivative's, with no router marker and no antenna violation. In
sign-off, ``frozen`` (ports, pins, pin order, outline, base layers and
clock tree kept, TopMetal1 and TopMetal2 unchanged), ``equiv``, ``rtl``,
``routing``, ``antenna``, ``power``, ``ir``, ``slack`` and ``clocks``
passed. ``electrical`` failed:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst rebuffer2008/Y 9
        (at most 8), rebuffer2227/Y 9 (at most 8)

The bench runs failed only on the offset tests that did not exist yet, and
``lvs`` could not pass since the partition had no sign-off run in that
build. The run was stopped before the decks ended.

3. Cause and fix
================

The HOLD load took the ONSET load select ``net2008`` and the transmitter's
term took the thresholds select ``net2227``, both already at the kit's
limit of 8. Each now takes the same signal earlier: the HOLD load reads
``net2006``, two inverters before ``net2008``, and the transmitter reads
``u_chain_tx._0023_``, the select before its inverter, with the HOLD
flop's inverted output in a NOR2. The generator was also changed to aim
at pin places, which matter for the partitions' pins, and to move or swap
spares while the total distance falls.

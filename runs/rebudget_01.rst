..
   ===========================================================================
   rebudget_01.rst
   Partition port budget reworked from flat timing
   ===========================================================================

===================================================
Rebudget of the partition ports from flat timing
===================================================

1. Cause
========

The first partition budget gave every output a minimum output delay of
-0.6 ns, so that the hold check of each hop carried the whole 0.6 ns skew
allowance. Flat timing of both levels with extracted parasitics (top run 10
with the partition's signed-off layout, ``make flat-timing clock-figures``)
showed that the allowance was far larger than the skew that the clock trees
gave, and that the partition paid for it in setup slack on its output paths,
where the router's repair had added delay cells to meet the hold bound.

.. code-block:: text

   skew, port registers szd_top to u_band0     0.227   0.60  PASS  slow, late
   skew, port registers u_band1 to u_band2     0.122   0.60  PASS  slow, late
   partition setup WNS (sign-off)              0.023 ns, on the output ports

2. Fix
======

The minimum output delay of the shared budget file is now -0.3 ns on every
partition output, in both modes. It covers the worst measured skew of
0.227 ns with 0.07 ns to spare. The input and output maximum delays are
unchanged. The sign-off configuration of the partition holds the budget to
the same bound.

3. Figures
==========

The table compares the figures before and after the rework, from the flow's
final reports and the project's flat timing (slow corner for setup, fast
corner for hold, in ns).

========================================  ========  ========
Figure                                    Before    After
========================================  ========  ========
partition setup WNS, flow                 0.006     0.591
partition hold WNS, flow                  0.130     0.079
top setup WNS, flow                       0.443     0.366
top hold WNS, flow                        0.081     0.057
flat setup WNS, slow                      0.443     0.366
flat hold WNS, fast                       0.080     0.057
worst hop setup slack, slow               3.175     4.062
worst hop hold slack, fast                0.342     0.297
skew, port registers of a hop, slow       0.227     0.143
insertion delay, root to any flop         2.178     2.241
========================================  ========  ========

Every hop keeps at least 0.29 ns of hold slack at the fast corner. The whole
sign-off runs of both levels on the reworked layouts are listed in
``README.rst``.

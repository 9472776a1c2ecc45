..
   ===========================================================================
   szd_top_03_scan_order.rst
   Top scan segment moved behind the partitions
   ===========================================================================

==================================================
szd_top run 10: the top's scan segment comes last
==================================================

1. Cause
========

The second whole sign-off of the top (run 9) failed equivalence against the
synthesized netlist and the RTL at four partition pins.

.. code-block:: text

   FAIL  equiv  macros: 4 of 1146 macro inputs differ from the synthesised
                netlist: u_band0/scan_in[0], u_band0/scan_in[1], ...
   FAIL  rtl    the same four pins; 149 registers undecided

The layout had put the top's own scan segment between ``scan_in[k]`` and
``u_band0/scan_in[k]``, so those pins saw the segment's last flop where the
RTL joins them to the ports. The inserted-logic list of the sign-off
configuration names ports only, so the rewired partition pins could not be
excused, and the differing pins also left 149 register proofs undecided.

2. Fix
======

Each chain now runs from ``scan_in[k]`` through ``u_band0`` to ``u_band3`` and
then through the top's 550 flops of that chain to ``scan_out[k]``. Every
partition pin stays joined as in the RTL, and only the ``scan_out`` ports are
rewired, which the inserted-logic list covers. The scan inputs moved under
``u_band0`` and the scan outputs under the west strip, where the top's
segments end. The plan's clocking section states the new order.

3. Figures
==========

The flow's own reports and the project's scripts before and after the
change are listed below (slow corner for setup, fast for hold, in ns).

======================================  =============  =============
Figure                                  Run 9          Run 10
======================================  =============  =============
top setup WNS, flow                     0.288          0.443
top hold WNS, flow                      0.101          0.081
flat setup WNS, slow / fast             0.190 / 2.269  0.443 / 2.497
flat hold WNS, slow / fast              0.290 / 0.108  0.179 / 0.080
skew over every flop, slow              0.428          0.588
skew at the top's port registers, slow  0.076          0.227
scan chains, flops                      4,518 to       4,518 to
                                        4,522          4,522
======================================  =============  =============

The skew over every flop rose to 0.588 ns of the 0.6 ns allowed, because the
tree of the rebuilt top reaches some of its own port registers later. It
passes, with little margin.

4. Sign-off
===========

The whole sign-off of layout 10, with the partition's passing run beside
it, passed all 30 checks (``szd_top_signoff_full_3.json``).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS szd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The 20,480 off-grid pin markers of run 9 did not return in this run, whose
GDS was merged anew by the current merge script. Which change cleared them
was not established. The pending row that blamed the sign-off command for
them had nothing left under it and has been removed. Setup slack is
0.318 ns and hold slack 0.071 ns.

..
   ===========================================================================
   power_02_partition.rst
   Partition bank enables, row register banks and clock gates
   ===========================================================================

=================================================================
Power 02: partition bank enables, row register banks, clock gates
=================================================================

1. Change
=========

Six RTL commits take the partition's units in the order of the breakdown
in ``power_01_baseline.rst``, and one flow commit keeps hold margin:

* ``8e2bbc2``: only the history banks that hold the row channel or a
  lane's column are enabled, and each read register has its own gate;
* ``aa78982``: the row register keeps slot ``s`` in bank ``s mod 4``, and
  each bank of eight entries shifts only on its own slots;
* ``7e2628d``: the chain hop's beat and output registers load behind gates;
* ``0aaea67``: the pair-weight read register loads only after a read and its
  write data only for a write;
* ``056a910``: the scorer's held and output scores load behind gates;
* ``167b592``: a lane's column operand loads only when the lane takes a
  pair;
* ``44ad008``: the ECO repairs hold below 0.105 ns on the routed wires.

The changes were reviewed against the plan before they were built
(``doc/design_review.rst``, section 5). The review found that a proposed
rule, to stop the row register in a row's last group, gave the wrong row
phasor on 28 of 32 slots of that group. The rule was dropped before any
layout run, and the partition bench, which failed on every run with it,
passes without it.

2. Run
======

The figures come from ``signoff run signoff/szd_band.toml -j 8`` on the
layout of commit ``44ad008`` (partition run 18 of ``runs/README.rst``), against
the release 1.1 run of ``power_01_baseline.rst``. The run passed every
check but ``record``, whose power figure was recorded at 61.661 mW, and the
power goal of at most 52.4 mW passed. Power fell by 11.691 mW (19.0%), and
the workload's energy from 471,436 to 382,055 nJ (19.0%) over the same
7,645,640 ns. The groups are compared below.

   =============  ======  ======  =======
   Group          1.1 mW  Now mW   Change
   =============  ======  ======  =======
   total          61.661  49.970  -11.691
   internal       49.142  39.631   -9.511
   switching      12.512  10.332   -2.180
   leakage         0.007   0.007   +0.000
   clock           7.545   6.430   -1.115
   sequential     21.007  16.508   -4.499
   combinational   7.885   7.517   -0.368
   macro          25.224  19.515   -5.709
   =============  ======  ======  =======

The units are compared below. The tables were written by
``scripts/power_units.py`` on both runs.

   ================================  ======  ======  =======
   Unit                              1.1 mW  Now mW   Change
   ================================  ======  ======  =======
   history bank 0, macro              6.229   4.379   -1.850
   history bank 0, read register      0.607   0.416   -0.191
   history bank 1, macro              6.229   4.667   -1.562
   history bank 1, read register      0.661   0.491   -0.170
   history bank 2, macro              6.229   4.961   -1.268
   history bank 2, read register      0.653   0.511   -0.142
   history bank 3, macro              6.229   5.241   -0.988
   history bank 3, read register      0.601   0.514   -0.087
   history port registers and gates   0.355   0.368   +0.013
   pair-weight SRAM, macro            0.309   0.268   -0.041
   pair-weight SRAM, read register    0.271   0.014   -0.257
   pair-weight buffer and queue       0.477   0.339   -0.138
   lanes (10)                        14.390  14.219   -0.171
   operand crossbar                   1.943   1.786   -0.157
   row register                       3.552   1.080   -2.472
   scorer                             1.644   1.353   -0.291
   sweep sequencer                    0.434   0.436   +0.002
   chain hop                          0.771   0.188   -0.583
   SRAM clear                         0.057   0.054   -0.003
   clock tree buffers                 7.423   6.241   -1.182
   hold buffers                       0.048   0.054   +0.006
   repair buffers                     2.370   2.163   -0.207
   other top-level cells              0.180   0.227   +0.047
   sum                               61.661  49.970  -11.691
   ================================  ======  ======  =======

The banks' macros fell by 5.668 mW, close to the 5.8 mW that the count of
3.07 banks a cycle gives. Bank 3, which holds channels 12 to 15 of every 16,
is read most (5.241 mW) and bank 0 least (4.379 mW). The row
register fell by 2.472 mW, about three quarters of its flip-flops' power
as expected, and the chain hop by 0.583 mW. The clock tree fell by
1.182 mW, because its gated branches below the row register, the read
registers and the chain hop now stop in most cycles. The lanes' 14.219 mW,
the largest unit left, is the work of the pairs themselves: their
products, sums and accumulators load on every sweep cycle that carries a
pair.

3. Cost
=======

Timing and area at sign-off are compared below.

=============================  =============  =============
Figure                         Release 1.1    Now
=============================  =============  =============
Setup WNS, func, slow          +0.466 ns      +0.549 ns
Hold WNS, func, fast           +0.144 ns      +0.133 ns
Skew over the flops (report)   0.175 ns       0.160 ns
Placed cell area               0.4952 mm2     0.4988 mm2
Placed cells                   29,041         28,960
Synthesized cells              24,234         24,095
Static IR drop                 0.074%         0.075%
=============================  =============  =============

The 20 new clock gates and their branches add about 0.002 mm2 of clock
tree. Gating registers that held through a multiplexer took some cells
out of the chain hop and the scorer.

4. Tried and not taken
======================

With the same RTL, the flow's route left many hold endpoints at exactly
its estimates' margin of 0.10 ns, and the ECO, which started below
0.08 ns, did not run (run 14: hold +0.100 ns, 0.4968 mm2). A margin of 0.12 ns at
the tree and the route gave +0.147 ns but 0.5007 mm2 (run 15), and the same
margin in the ECO alone 0.5011 mm2 (run 16), both over the 0.50 mm2 ceiling.
The ECO at 0.105 ns was taken.

A run without the column-operand gates, at the same ECO setting (run 17),
gave +0.249 ns setup in the flow and 0.5003 mm2, against +0.406 ns and 0.4988 mm2
with them, so the gates stayed. Their own gain is about 0.33 mW, in the
crossbar and in the idle lanes' multipliers.

Cell sizes recovered on paths with slack and a leaner clock tree were not
tried, since the goal was met with 2.43 mW in hand.

Three of these savings were partly given back after run 18, because the
benches' clock-gate checks and the flat clock figures asked for it
(``power_03_release.rst``): the read registers load on every read cycle
again, and the chain hop's beat registers and the scorer's held score are
clocked freely, since a gate opened by an input port clocks its registers
ahead of the upstream port registers.

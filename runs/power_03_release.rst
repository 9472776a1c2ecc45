..
   ===========================================================================
   power_03_release.rst
   Bench-led corrections, top clock gates and the top's tree
   ===========================================================================

=========================================================================
Power 03: bench-led corrections, the top's clock gates and the top's tree
=========================================================================

1. Change
=========

After partition run 18 (``power_02_partition.rst``) the clock-gate checks
of both benches and the flat clock figures asked for four corrections in
the partition:

* ``879344c``: each history read register loads on every read cycle
  again, since the benches count 32 G edges on each read gate; only the
  macros' enables follow the banks in use;
* ``e374cdb``: the row register's phase count loads behind the register's
  own gate, whose edges the benches count;
* ``8afe19a``: the chain hop's beat registers go back on the free clock.
  Their gate, opened by ``chain_in_valid``, clocked them about 0.7 ns
  before the upstream port registers, and the flat clock figures read 0.709
  to 0.761 ns of skew on the chain hops against the 0.3 ns limit;
* ``ca11652``: the scorer's held score goes back on the free clock for the
  same reason on the score hop.

The top's own registers that load rarely were gated in six commits, each
with its line of the release 1.1 power report: the reset controller's count
(``10faa1f``), the receiver's beat and command registers (``ab6e9e9``), the
configuration registers and counters (``7843d5c``), the band-power unit's
pipeline and SRAM port registers (``55db72c``), the chain transmitter's
collect, score and beat registers (``5e4a36c``) and the spectral unit's
state SRAM address registers (``cfdd38a``). The combiner's gates
(``5131c29``) were reverted (``a8ed79b``), see section 4.

Three flow commits hold the margins: the partition's ECO also repairs
setup below 0.3 ns (``123da92``), because with the held score on the free
clock the routed partition left ``score_out[14]`` at +0.018 ns; the top's
tree is built to 0.10 ns and a delay cell drives each scan output
(``597f5dd``).

2. Run
======

The figures come from one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit ``4f389da`` with ``build/`` linked to an empty
folder: partition run 20 and top run 32 of ``runs/README.rst``. Both levels
gave SIGNOFF PASS with their power goals passing. The tables were written
by ``make power-units`` in that build. The release 1.1 figures are those of
``power_01_baseline.rst``, and run 18 those of ``power_02_partition.rst``.

2.1 Partition
-------------

   =============  ======  ======  ======  =======
   Group          1.1 mW  Run 18  Run 20   Change
   =============  ======  ======  ======  =======
   total          61.661  49.970  50.812  -10.849
   internal       49.142  39.631  40.368   -8.774
   switching      12.512  10.332  10.436   -2.076
   leakage         0.007   0.007   0.007   +0.000
   clock           7.545   6.430   6.672   -0.873
   sequential     21.007  16.508  17.194   -3.813
   combinational   7.885   7.517   7.431   -0.454
   macro          25.224  19.515  19.515   -5.709
   =============  ======  ======  ======  =======

Power fell by 10.849 mW (17.6%), and the workload's energy from 471,436
to 388,491 nJ (17.6%) over the same 7,645,640 ns. The change column is
run 20 against release 1.1.

   ================================  ======  ======  ======  =======
   Unit                              1.1 mW  Run 18  Run 20   Change
   ================================  ======  ======  ======  =======
   history bank 0, macro              6.229   4.379   4.379   -1.850
   history bank 0, read register      0.607   0.416   0.492   -0.115
   history bank 1, macro              6.229   4.667   4.667   -1.562
   history bank 1, read register      0.661   0.491   0.566   -0.095
   history bank 2, macro              6.229   4.961   4.961   -1.268
   history bank 2, read register      0.653   0.511   0.566   -0.087
   history bank 3, macro              6.229   5.241   5.241   -0.988
   history bank 3, read register      0.601   0.514   0.551   -0.050
   history port registers and gates   0.355   0.368   0.360   +0.005
   pair-weight SRAM, macro            0.309   0.268   0.268   -0.041
   pair-weight SRAM, read register    0.271   0.014   0.015   -0.256
   pair-weight buffer and queue       0.477   0.339   0.342   -0.135
   lanes (10)                        14.390  14.219  14.240   -0.150
   operand crossbar                   1.943   1.786   1.721   -0.222
   row register                       3.552   1.080   1.086   -2.466
   scorer                             1.644   1.353   1.527   -0.117
   sweep sequencer                    0.434   0.436   0.434   +0.000
   chain hop                          0.771   0.188   0.485   -0.286
   SRAM clear                         0.057   0.054   0.057   +0.000
   clock tree buffers                 7.423   6.241   6.480   -0.943
   hold buffers                       0.048   0.054   0.060   +0.012
   repair buffers                     2.370   2.163   2.100   -0.270
   other top-level cells              0.180   0.227   0.211   +0.031
   sum                               61.661  49.970  50.812  -10.849
   ================================  ======  ======  ======  =======

Against run 18, power rose by 0.842 mW: the read registers by 0.243 mW,
the chain hop by 0.297 mW, the scorer by 0.174 mW and the clock tree by
0.239 mW, while the crossbar and the repair buffers fell by 0.128 mW
together. The macros keep all of their 5.709 mW.

2.2 Top
-------

   =============  =======  =======  ========
   Group           1.1 mW   Run 32    Change
   =============  =======  =======  ========
   total          260.025  212.203   -47.822
   internal         8.725    4.933    -3.792
   switching        4.652    4.016    -0.636
   leakage          0.006    0.006    +0.000
   clock            3.211    2.292    -0.919
   sequential       5.409    1.876    -3.533
   combinational    4.343    4.366    +0.023
   macro          247.063  203.669   -43.394
   =============  =======  =======  ========

Power fell by 47.822 mW (18.4%), and the workload's energy from 2,146,766
to 1,751,943 nJ (18.4%) over the same 8,255,988 ns. The top counts each
partition at the 50.81 mW of its own run, so the macro group holds the
four partitions; the top's own cells and SRAMs fell from 13.38 to 8.96 mW.

   ============================  =======  =======  =======
   Unit                           1.1 mW   Run 32   Change
   ============================  =======  =======  =======
   partitions (4)                246.644  203.248  -43.396
   spectral unit, state SRAMs      0.379    0.379   +0.000
   spectral unit, logic            3.284    3.484   +0.200
   band-power unit, weight SRAM    0.042    0.042   +0.000
   band-power unit, logic          0.670    0.127   -0.543
   combiner                        0.793    0.790   -0.003
   acquisition receiver            0.599    0.307   -0.292
   configuration                   1.811    0.063   -1.748
   chain transmitter               0.801    0.038   -0.763
   reset control                   0.076    0.024   -0.052
   return and clear pipelines      0.065    0.065   +0.000
   clock tree buffers              3.207    2.230   -0.977
   hold buffers                    0.004    0.045   +0.041
   repair buffers                  1.637    1.344   -0.293
   other top-level cells           0.014    0.018   +0.004
   sum                           260.025  212.203  -47.822
   ============================  =======  =======  =======

The configuration registers, clocked on every cycle for a write that comes
a few times a run, fell from 1.811 to 0.063 mW, and the chain transmitter
from 0.801 to 0.038 mW. The spectral unit's logic rose by 0.200 mW and the hold buffers from
0.004 to 0.045 mW (770 cells against 704, none over 1.5 uW); neither rise
was traced further.

3. Cost
=======

Timing and area at sign-off, in the flow's final report and in flat timing
are compared below. Flat timing and the clock figures come from ``make
verif`` in the same build.

========================================  ================  ================
Figure                                    Release 1.1       Runs 20 and 32
========================================  ================  ================
Partition setup WNS, func, slow           +0.466 ns         +0.435 ns
Partition hold WNS, func, fast            +0.144 ns         +0.136 ns
Partition placed cell area                0.4952 mm2        0.4984 mm2
Partition synthesized cells               24,234            24,142
Top setup WNS, func, slow                 +0.486 ns         +0.477 ns
Top hold WNS, func, fast                  +0.138 ns         +0.136 ns
Top's own placed cell area                0.3736 mm2        0.3670 mm2
Top synthesized cells                     22,228            20,694
Flat setup WNS, slow                      +0.433 ns         +0.370 ns
Flat hold WNS, fast                       +0.119 ns         +0.136 ns
Skew over every flop, slow                0.472 ns          0.528 ns
Hop skew between port registers, worst    0.180 ns          0.237 ns
Insertion delay in a partition            1.465 ns          1.480 ns
Insertion delay, root to any flop         2.314 ns          2.594 ns
Static IR drop, partition                 0.074%            0.063%
Static IR drop, top                       0.152%            0.129%
========================================  ================  ================

The skew over every flop rose by 0.056 ns, since the gated branches of the
partition spread its own arrivals; it stays 0.072 ns under its 0.6 ns
limit. The hop from ``u_band3`` to the top is the worst hop at 0.237 ns.

4. Tried and not taken
======================

* The combiner's beat and chained score registers behind gates opened by
  ``u_band3``'s chain and score valids (``5131c29``): these registers
  capture the hop from ``u_band3``, and the gate clocked them ahead of
  ``u_band3``'s port registers, so the flat clock figures read 0.601 ns of
  skew on that hop against 0.3 ns. Reverted in ``a8ed79b``; the combiner
  stays at 0.790 mW. The same rule kept every register that a port loads
  on the free clock.
* The partition's tree built to 0.20 ns (partition run 21): its own
  arrivals spread by 0.282 ns and the skew over every flop read 0.361 ns,
  but the top then closed at +0.290 ns setup and flat hold read +0.082 ns,
  under the 0.1 ns margin. Not taken.
* Before commit ``597f5dd`` the partition's own arrivals, with its SRAM
  clock pins, spread by 0.473 ns and the four partition clock pins lay
  0.130 ns apart, so the flat clock figures read 0.631 ns of skew over
  every flop. A tree built to 0.10 ns put the pins within 0.032 ns and the
  skew at 0.528 ns, but flat hold at ``scan_out[1]`` read +0.084 ns through
  a plain buffer; the delay cells at the scan outputs gave +0.136 ns.
* Cell sizes recovered on paths with slack and a leaner clock tree were
  not tried: both goals were met, the partition's with 1.59 mW and the
  top's with 8.80 mW in hand, and each would have cost another round of
  layout at both levels.

The build folders of partition runs 19 and 21 and top runs 28 to 31 were
lost when the machine stopped, so only the figures given here and in
``runs/README.rst`` are kept of them.

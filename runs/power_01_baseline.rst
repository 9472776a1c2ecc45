..
   ===========================================================================
   power_01_baseline.rst
   Power of release 1.1 by group and by unit
   ===========================================================================

==============================================
Power 01: release 1.1 by group and by unit
==============================================

1. Run
======

The figures come from the sign-off runs of release 1.1's layouts, made from
a clean checkout of commit 3291dc9 with ``signoff run signoff/szd_band.toml
-j 8 --release --out build/so/rel_szd_band`` and the same for ``szd_top``
(``runs/release_1_1.rst``). Power is computed at the typical corner
(1.20 V, 25 C) on the activity of the testbench run ``test=workload`` on the
final netlist, with extracted parasitics. The workload sends 34 frames and
waits for each sweep before the next frame, so the sweep runs in 948,124 of
its 955,705 cycles. The unit tables were written by
``scripts/power_units.py`` from each run's ``power/instances.tsv``, and
their rows add up to the run's ``power_mw``. The top counts each partition
at the 61.66 mW of the partition's own run.

2. Partition
============

The groups of the partition's run are given below.

   =============  ======
   Group              mW
   =============  ======
   total          61.661
   internal       49.142
   switching      12.512
   leakage         0.007
   clock           7.545
   sequential     21.007
   combinational   7.885
   macro          25.224
   =============  ======

Workload 7,645,640 ns, energy 471,436 nJ. The units are listed below. "In flops" is the part of a row's total
that its flip-flops draw.

   ================================  ======  =====  ========  =========  =======  ========  ========
   Unit                               Cells  Flops  Internal  Switching  Leakage  In flops  Total mW
   ================================  ======  =====  ========  =========  =======  ========  ========
   history bank 0, macro                143      0     6.222      0.007   0.0002     0.000     6.229
   history bank 0, read register         67     64     0.420      0.186   0.0000     0.607     0.607
   history bank 1, macro                143      0     6.222      0.006   0.0002     0.000     6.229
   history bank 1, read register         65     64     0.421      0.240   0.0000     0.661     0.661
   history bank 2, macro                143      0     6.222      0.007   0.0002     0.000     6.229
   history bank 2, read register         65     64     0.418      0.235   0.0000     0.653     0.653
   history bank 3, macro                143      0     6.222      0.006   0.0002     0.000     6.229
   history bank 3, read register         67     64     0.423      0.178   0.0000     0.601     0.601
   history port registers and gates     191     58     0.325      0.030   0.0001     0.317     0.355
   pair-weight SRAM, macro              144      0     0.308      0.000   0.0004     0.000     0.309
   pair-weight SRAM, read register       71     64     0.268      0.003   0.0000     0.271     0.271
   pair-weight buffer and queue         656    388     0.466      0.011   0.0003     0.457     0.477
   lanes (10)                        14,950  1,880    10.843      3.544   0.0030     9.792    14.390
   operand crossbar                   1,227    186     1.338      0.605   0.0003     1.590     1.943
   row register                         582    512     3.373      0.178   0.0004     3.546     3.552
   scorer                             3,731    369     1.332      0.311   0.0007     1.263     1.644
   sweep sequencer                      193     84     0.426      0.009   0.0001     0.429     0.434
   chain hop                            491    164     0.741      0.030   0.0002     0.763     0.771
   SRAM clear                            38     10     0.057      0.000   0.0000     0.057     0.057
   clock tree buffers                   831      0     2.726      4.697   0.0004     0.000     7.423
   hold buffers                         694      0     0.036      0.012   0.0002     0.000     0.048
   repair buffers                     3,955      0     0.282      2.087   0.0005     0.000     2.370
   other top-level cells                456      0     0.049      0.131   0.0001     0.000     0.180
   fill and taps                     30,835      0     0.000      0.000   0.0000     0.000     0.000
   sum                               59,881  3,971    49.142     12.512   0.0074    21.007    61.661
   ================================  ======  =====  ========  =========  =======  ========  ========

The four history banks take 24.92 mW, 40% of the partition. A read of a
256x64 bank costs 49.63 pJ in the kit's typical Liberty, which gives
6.20 mW for a bank that is read on every cycle at 125 MHz, and 6.16 mW on
the workload's 99.2% of sweep cycles. The run gives 6.222 mW of internal
power for each bank, of which the address and data pins take the rest, so
the banks are read on every sweep cycle as the estimate says. A read window
holds 16 phasors, of which a group uses 10 or 11, and averaged over the 871
groups of a sweep only 3.07 of the 4 banks hold a used channel.

The flip-flops draw 21.01 mW. A scan flip-flop that is clocked every cycle
without a data change draws about 4.4 uW (the chain hop's output data, the
scorer's held score), and one whose data changes about 6.7 uW. The row
register's 512 flip-flops shift on every sweep cycle (3.55 mW), and the
crossbar's column operands load on every cycle (1.42 mW), also for a lane
that has no pair. The chain hop's beat and output registers (0.60 mW), the
pair-weight read register (0.27 mW) and the scorer's held and output scores
(0.32 mW) are clocked on every cycle but load only a few thousand times in
the run. The clock tree takes 7.42 mW, of which 4.70 mW is the switching of
its nets into the flip-flops' clock pins.

3. Top
======

The groups of the top's run are given below.

   =============  =======
   Group               mW
   =============  =======
   total          260.025
   internal         8.725
   switching        4.652
   leakage          0.006
   clock            3.211
   sequential       5.409
   combinational    4.343
   macro          247.063
   =============  =======

Workload 8,255,988 ns, energy 2,146,766 nJ. The units are listed below.

   ============================  ======  =====  ========  =========  =======  ========  ========
   Unit                           Cells  Flops  Internal  Switching  Leakage  In flops  Total mW
   ============================  ======  =====  ========  =========  =======  ========  ========
   partition u_band0                  1      0     0.000      0.000   0.0000     0.000    61.661
   partition u_band1                  1      0     0.000      0.000   0.0000     0.000    61.661
   partition u_band2                  1      0     0.000      0.000   0.0000     0.000    61.661
   partition u_band3                  1      0     0.000      0.000   0.0000     0.000    61.661
   spectral unit, state SRAM 0      208      0     0.189      0.000   0.0004     0.000     0.190
   spectral unit, state SRAM 1      208      0     0.189      0.000   0.0004     0.000     0.189
   spectral unit, logic          12,306    811     1.569      1.713   0.0021     0.601     3.284
   band-power unit, weight SRAM      47      0     0.042      0.000   0.0001     0.000     0.042
   band-power unit, logic         1,863    127     0.669      0.001   0.0003     0.669     0.670
   combiner                       3,010    610     0.792      0.000   0.0007     0.791     0.793
   acquisition receiver             420    122     0.597      0.002   0.0001     0.596     0.599
   configuration                  1,564    340     1.811      0.000   0.0004     1.811     1.811
   chain transmitter                632    164     0.800      0.000   0.0002     0.800     0.801
   reset control                     44     14     0.076      0.000   0.0000     0.076     0.076
   return and clear pipelines        23     12     0.065      0.000   0.0000     0.065     0.065
   clock tree buffers               467      0     1.550      1.657   0.0002     0.000     3.207
   hold buffers                     704      0     0.003      0.001   0.0001     0.000     0.004
   repair buffers                 4,909      0     0.370      1.267   0.0007     0.000     1.637
   other top-level cells            189      0     0.003      0.012   0.0000     0.000     0.014
   fill and taps                 48,893      0    -0.000      0.000   0.0000     0.000     0.000
   sum                           75,491  2,200     8.725      4.652   0.0056     5.409   260.025
   ============================  ======  =====  ========  =========  =======  ========  ========


Of the 13.38 mW that the top's own cells and SRAMs draw, 5.41 mW is in
flip-flops, and most of it in registers that are clocked on every cycle but
load rarely: the configuration registers (1.81 mW, all in flip-flops), the
chain transmitter (0.80 mW), the combiner's beat and score registers, the
receiver's command registers and the band-power unit's score and product.
The spectral unit's datapath is already gated and draws mostly switching
power.

4. Candidates
=============

The candidates are taken in the order of the breakdown:

* bank enables for the banks whose words a group uses, about 5.8 mW in the
  macros and 0.6 mW in their read registers;
* a row register whose entries are clocked once in four cycles instead of
  every cycle, about 2.7 mW and a part of its 0.75 mW of clock tree;
* clock gates on the chain hop's, the pair-weight unit's and the scorer's
  registers that load rarely, about 1.2 mW with their tree;
* the crossbar's column operands held for a lane without a pair, about
  0.1 mW and the idle lanes' multiplier switching;
* clock gates on the top's configuration, chain transmitter, combiner,
  receiver and band-power registers, about 3.5 mW at the top.

Cell sizes recovered on paths with slack and a leaner clock tree were not
taken up first, because the tree's power is mostly the clock pins' load and
the repair buffers draw 2.37 mW in all.

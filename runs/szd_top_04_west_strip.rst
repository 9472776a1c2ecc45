..
   ===========================================================================
   szd_top_04_west_strip.rst
   Top rework for the corner models and the cut resistance
   ===========================================================================

===============================================================
szd_top runs 14 to 27: corner models, scan head, cut resistance
===============================================================

1. Failure
==========

Run 14 took the partition's slow and fast models written on their own
corners' parasitics (capacitance 1.12 and 0.88 times the nominal
extraction) in place of the nominal one. The models changed the top's
synthesis slightly, and its global route stopped.

.. code-block:: text

   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can
   fill, up to 320% near (590.4, 1454.4) um. With 765 tracks over 115% ...
   [WARNING GRT-1285] 808 nets must cross the edge of the area from
   (0.0, 720.0) to (590.4, 1504.4) um, but at these settings the router
   counts 776 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put 134 gcell edges of the north-west strip over
capacity, 699 tracks in all, the worst of them in the rows above
``u_band0`` (y 1,476 to 1,497 um). The placement picture showed a
line of cells in those rows, and a count found 112 spectral unit cells and
about 60 repair and band-power cells there, up to 400 um east of the strip.
The west strip's guide ends after the first placement, and the
timing-driven pass moved them into the only free rows next to the strip.
Their nets back to the strip had just the north margin's few horizontal
tracks. Release 1.0 had 56 band-power cells there and routed, with 47 gcell
edges over capacity in the strip.

2. Fixes
========

Closing the north rows from ``u_band0`` to the east strip (run 15) routed
with no overflow, but the cells pushed back into the strip cost setup
(+0.220 ns after the route, from +0.450 ns in release 1.0). Timing repair
at the clock tree and global route with 0.3 ns of setup margin (run 16)
brought it back to +0.506 ns. A die one row taller with a wider west strip
(run 17) gave +0.561 ns but only +0.026 ns of hold, and was not taken.

Run 18 moved each chain's start to a top flop beside ``u_band0``'s scan
pins, which is the fix for the partition's scan input budget in section 3.
Its placement drew spectral unit cells into the channel between ``u_band0``
and ``u_band1``, and timing before the tree's repair fell to -6.312 ns.
Keeping the west strip's guide through the timing-driven pass (run 19)
stopped that, but about 300 buffers that the pass added, which belong to no
guide, were pushed east, and the global route overflowed again (28,607 tracks over
115%). It was not taken.

Run 20 timed the routed stages on each corner's scaled extraction, as flat
timing and sign-off do, and let the ECO repair every path below 0.4 ns. The
flow then read +0.327 ns. A sign-off timing run on it failed its slew check
on one reset net of ``u_band_power`` (2.644 ns against 2.507 ns). Its loads
stood in the south margin up to 2.2 mm east of the strip. They were the
first flops of scan segments and their neighbours, drawn east by the link
from ``u_band3``'s scan output, because the flow leaves ``scan_en`` free
and so timed that link at one period. Run 21 holds ``scan_en`` at 0 for the
timing-driven pass alone. Only 5 cells of the west strip's units stand
outside it now, the four head flops among them, and the flow reads
+0.413 ns.

3. Scan input budget
====================

In release 1.0 the ``scan_in`` ports drove ``u_band0``'s scan inputs
directly, so those inputs arrived 12.096 ns after the clock in ``shift``,
past the partition's 12.0 ns budget. Each chain now starts at the top flop
nearest ``u_band0``'s scan input, which stitching takes from the chain's
segment. The head flops are the chain transmitter's ``end_pending``,
``thresholds_pending``, ``score_held`` and ``phasors_done``. Every chain
keeps its length, 4,518 to 4,522 flops, and the scan shift run passes
through all four. The equivalence run joins the partitions' scan inputs
back to the ports, as it did before. The hand-off's budget report of run 21
gives no partition port past its budget in either mode.

4. Cut resistance and clock entry
=================================

The trace of flat timing against sign-off (``flat_vs_signoff.rst``) found
that the platform's wire settings gave the cut layers a tenth of the
technology LEF's resistance, and that the router's extractor used it. Run
22 took the LEF's values in the extraction alone. The tree had been built
for the low values, and flat timing then read 0.682 ns of skew over every
flop against the 0.6 ns limit, where the low values had shown 0.472 ns.
Run 23 gave the LEF's values to the estimates too, so that the tree is
built for them. It met every clock figure (0.580 ns over every flop), but
left 0.042 ns of hold in flat timing at the partition's SRAM inputs.

Partition run 13 timed its routed stages on the corners' scaled
extraction, as the top does, and let its ECO repair hold below 0.08 ns.
Its sign-off hold rose from +0.046 ns to +0.144 ns. On its views (run 24)
the top's tree clocked the partitions' port registers 0.25 ns before the
top's own, so that the hop into ``u_band0`` showed 0.315 ns of skew between
its port registers, over the 0.3 ns that the output hold budget covers.

.. code-block:: text

   launch  szd_top>u_band0  80 registers  2.164 to 2.214 ns
   capture szd_top>u_band0  84 registers  1.899 to 1.967 ns

Run 25 puts one buffer in front of each partition's clk pin, which delays
the four partitions alike and leaves the hops between them as they were.
The skew of that hop fell to 0.212 ns and the skew over every flop to
0.503 ns.

5. Scan head select
===================

A whole sign-off run of run 21 failed its equivalence and RTL checks,
because they compare the partitions' inputs with ``scan_en`` at 0.

.. code-block:: text

   fail macros: 4 of 1146 macro inputs differ from the synthesised netlist:
   u_band0/scan_in[0], u_band0/scan_in[1], u_band0/scan_in[2], u_band0/scan_in[3]

The RTL joins those inputs to the ``scan_in`` ports. Run 26 puts a
multiplexer in front of each, which passes the head flop when ``scan_en``
is high and the port when it is low, so the inputs keep the partition's
budget in shift and equal the RTL in functional mode. The scan chain
tracer and the floorplan check follow the chains through it. The route of
run 26 left 0.036 ns of hold on the fast corner's parasitics, and run 27
lets the top's ECO repair hold below 0.08 ns as well, to 0.10 ns.

6. Figures
==========

The table gives each run's last stage. Runs 14 to 19 are timed on the
nominal extraction and runs 20 and 21 on the corners' scaled extraction,
the slow corner for setup and the fast corner for hold.

=====  ===================================  ========  ======  =====  ========
Run    Change                               Reached   Setup   Hold   Overflow
=====  ===================================  ========  ======  =====  ========
13     release 1.0                          final     0.450   0.070  0
14     models on corner parasitics          groute    n/a     n/a    765
15     north rows closed                    final     0.220   0.080  0
16     repair margin of 0.3 ns              final     0.506   0.095  0
17     die one row taller (not taken)       final     0.561   0.026  0
18     head flop ahead of ``u_band0``       final     0.058   0.107  0
19     guide through timing placement       groute    n/a     n/a    28,607
       (not taken)
20     corner extraction, ECO to 0.4 ns     final     0.327   0.102  0
21     ``scan_en`` held in timing           final     0.413   0.094  0
       placement
22     LEF cut resistance in extraction     final     0.377   0.103  0
       (not taken)
23     LEF cut resistance in estimates      final     0.382   0.099  0
24     partition run 13 views               final     0.394   0.088  0
25     buffer at each partition clk pin     final     0.427   0.070  0
26     scan head select                     final     0.438   0.036  0
27     ECO for hold below 0.08 ns           final     0.433   0.142  0
=====  ===================================  ========  ======  =====  ========

Run 27, with partition run 13, was then signed off whole by ``make
signoff`` and checked by the project's scripts, all on the corners' scaled
extraction.

==================================  =========  ========  =========
Figure                              Release    Run 27    Limit
                                    1.0
==================================  =========  ========  =========
Sign-off setup, slow, top           +0.368     +0.486    >= 0
Sign-off hold, fast, top            +0.043     +0.138    >= 0
Sign-off setup, slow, partition     +0.430     +0.466    >= 0
Sign-off hold, fast, partition      +0.060     +0.144    >= 0
Flat setup, slow                    +0.283     +0.433    >= 0
Flat hold, fast                     +0.048     +0.119    >= 0
Worst hop setup, slow               4.061      3.731     >= 0
Worst hop hold, fast                0.249      0.280     >= 0
Models less flat, largest           +0.117     +0.003    <= 0.030
Ports past their budget             1          0         0
Skew over every flop, slow          0.446      0.472     <= 0.6
Skew of hop registers, largest      0.141      0.180     <= 0.3
West strip gcell edges over         47         11        none left
capacity in the congestion report
==================================  =========  ========  =========

The worst gcell of the west strip in run 27's report holds 6 wires on 5
tracks, at the state SRAMs' south edge (360.0, 705.6 um), and global
routing ended with none over capacity. The top's own cell area is
0.3736 mm2 (0.3660 mm2 in release 1.0).

7. Not checked
==============

The runs that were not taken were not carried past the stage given. The
congestion figures come from the router's own report, which lists gcells
near or over capacity only, so no usage map of the whole strip was made.

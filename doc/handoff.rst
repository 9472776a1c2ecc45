..
   ===========================================================================
   handoff.rst
   Integration data of the detector's two levels
   ===========================================================================

====================
SZD hand-off notes
====================

1. Design
=========

The SZD seizure-onset detector is a hardened block in IHP SG13G2 with one
clock, ``clk``, at 125 MHz. Its top ``szd_top`` holds the acquisition
receiver, configuration, spectral unit, band-power scorer, chain
transmitter, combiner and three SRAMs. It contains four copies of the
partition ``szd_band`` in a row, ``u_band0`` to ``u_band3`` from west to
east, one for each frequency band. The partition is hardened once, so one
set of views serves all four instances, and all four use one port budget
file.

The hand-off package is written by ``make handoff`` from one build of both
levels, after their sign-off. Every figure below is read from a report of
the package (section 2), so a new build is described by copying the
figures from its reports. The figures given here are those of the package
that ``make signoff`` and then ``make handoff`` built from a clean checkout
of commit ``4f389da``, in which both levels passed sign-off. Those are the
layouts of partition run 20 and top run 32 of the document "SZD layout and
sign-off runs".

2. Package
==========

The package lies in ``build/handoff``. Its files are listed below.

====================================  ============================================
File                                  Content
====================================  ============================================
``szd_band/szd_band.lef``             abstract, with the pins on their edges and
                                      layers, every layer blocked, TopMetal1
                                      supply pins
``szd_band/szd_band_slow.lib``        timing model, slow corner (1.08 V, 125 C)
``szd_band/szd_band_typ.lib``         timing model, typical corner (1.20 V, 25 C)
``szd_band/szd_band_fast.lib``        timing model, fast corner (1.32 V, -40 C)
``szd_band/szd_band.v``               netlist of the final layout
``szd_band/szd_band_CORNER.spef``     parasitics of the final layout at the
                                      slow, typical and fast corner
``szd_band/szd_band.gds``             layout, top cell ``szd_band``
``szd_band/szd_band_ports.sdc``       port budgets of the four instances
``szd_top/szd_top.gds``               assembled layout with the four partitions
``szd_top/szd_top.v``                 netlist of both levels, the partition's
                                      module first
``szd_top/szd_top_CORNER.spef``       parasitics of the top's own nets at the
                                      slow, typical and fast corner
``szd_top/szd_top_func.sdc``          constraints of the functional mode
``szd_top/szd_top_shift.sdc``         constraints of the scan shift mode
``reports/outline.txt``               outlines, pins, supply pins, partition
                                      places and SRAMs
``reports/flat_func.txt``             flat timing of both levels on extracted
                                      parasitics, functional mode
``reports/flat_shift.txt``            the same in scan shift mode
``reports/clock_figures.txt``         insertion delay and skew from flat timing
``reports/budget.txt``                port budgets against flat timing, worst pin
                                      of each hop and direction
``reports/budget_pins.txt``           the same for every partition pin
``reports/model_vs_flat.txt``         hop slacks through the partition's Liberty
                                      against flat timing
``reports/power_ir.txt``              power and static IR drop of both levels
``reports/scan_chains.txt``           order and length of the scan chains
``handoff.rst``                       these notes
``manifest.txt``                      checksum and generator of every file, and
                                      the commit
====================================  ============================================

The abstract, the three timing models and the budget file are also
committed under ``handoff/``, and the partition's sign-off holds them equal
to the build. The comment lines in which the placer names itself are
dropped from the abstract and the models, in the package and in the
committed copies alike. The layouts, netlists and parasitics are built and
only listed in the manifest.

The kit's open flow ships one set of extraction rules, at nominal. Each
level is extracted once, and its corners' parasitics scale the capacitance
by 1.12 at the slow corner (maximum RC), 1.00 at the typical one and 0.88 at
the fast one (minimum RC), the spread that sign-off times with; resistance
stays nominal. The cut layers take the technology LEF's resistance. Flat
timing (section 6) reads these files, and each of the partition's three
timing models is written on its own corner's file, so that no model reads
more slack than flat timing at its corner (section 6.4).

3. Outline and pins
===================

3.1 Partition
-------------

The partition is 916.80 x 1,459.08 um (1.3377 mm2), 1.591 times taller than
wide, and its core runs from (4.80, 3.78) to (912.00, 1,455.30) um. The pins
are listed below, with their span along the edge in um from the
partition's origin.

=================  ====  ======  ==============  =================
Pins               Dir   Edge    Layers          Span
=================  ====  ======  ==============  =================
``chain_in_*``     in    west    Metal3, Metal5  215.88 to 522.06
``clk``            in    west    Metal3          427.56
``rst_n``          in    west    Metal5          431.34
``score_in*``      in    west    Metal3, Metal5  525.84 to 646.80
``chain_out_*``    out   east    Metal3, Metal5  215.88 to 522.06
``score_out*``     out   east    Metal3, Metal5  525.84 to 646.80
``band_id``        in    south   Metal2, Metal4  14.88 to 24.96
``scan_en``        in    south   Metal2          35.04
``scan_in``        in    south   Metal2, Metal4  45.12 to 74.88
``scan_out``       out   south   Metal2, Metal4  84.96 to 115.20
=================  ====  ======  ==============  =================

Every east pin faces the west pin of the same bit at the same height and on
the same layer, so the buses of two neighbours join across the channel with
straight wires. The chain and score pins alternate Metal3 and Metal5 at a
pitch of 3.78 um.

3.2 Top
-------

The top is 4,513.44 x 1,504.44 um (6.7902 mm2), three times as wide as high.
Its pins are listed below, with their span along the edge in um.

=================  ====  ======  ======  ==================
Pins               Dir   Edge    Layer   Span
=================  ====  ======  ======  ==================
``acq_ready``      out   west    Metal3  318.78
``acq_data``       in    west    Metal3  322.98 to 453.18
``acq_valid``      in    west    Metal3  457.38
``det_data``       out   east    Metal3  318.78 to 654.78
``det_ready``      in    east    Metal3  419.58
``det_valid``      out   east    Metal3  427.98
``scan_out``       out   south   Metal2  539.04 to 552.00
``scan_in``        in    south   Metal2  629.76 to 660.00
``scan_en``        in    south   Metal2  2,197.92
``rst_n``          in    south   Metal2  2,202.24
``clk``            in    south   Metal2  2,256.96
=================  ====  ======  ======  ==================

The partitions are placed as below, all in orientation N. Their pitch is
916.80 + 29.76 = 946.56 um.

===========  ==========  ======  ===============
Instance     x (um)      y (um)  East of it
===========  ==========  ======  ===============
``u_band0``  583.68      26.88   29.76 um channel
``u_band1``  1,530.24    26.88   29.76 um channel
``u_band2``  2,476.80    26.88   29.76 um channel
``u_band3``  3,423.36    26.88   east strip
===========  ==========  ======  ===============

4. Layers and power grid
========================

The partition routes signals on Metal1 to Metal5 and the top on Metal1 to
TopMetal1. The table gives each level's supply connection points and its
inner grid.

==========  =============================================  ===================
Level       Supply pins                                    Inner grid
==========  =============================================  ===================
partition   TopMetal1 straps 2.2 um wide at a pitch of     Metal1 rails, and
            50 um, 18 of each net from y = 3.56 to         Metal5 straps
            1,455.52 um, VDD at x = 39.8 to 889.8 um and   (2.0 um, 30 um
            VSS 25 um west of each                         pitch) over
                                                           ``u_pairw``
top         TopMetal2 straps over the whole die, 2.2 um    Metal1 rails, and
            wide with 4.0 um between VDD and VSS, at a     TopMetal1 straps in
            pitch of 75.6 um, 21 of each net               its own strips, 14
                                                           sets to a partition
                                                           pitch
==========  =============================================  ===================

The partition's abstract blocks Metal1 to TopMetal1 over the whole die, its
supply pins aside. The top therefore keeps its own TopMetal1 off the
partitions and joins their TopMetal1 straps from TopMetal2, with TopVia2
where the straps cross. The partition's Metal5 straps lie under the
blockage and are no connection point.

Static IR drop is budgeted at 2.5% of the supply, 1.0% inside a partition
from its TopMetal1 pins and 1.5% at the top. The figures of
``reports/power_ir.txt`` are given below, at the typical corner on the
sign-off workload at 8.0 ns.

==========  ==========  ================  =======
Level       Power       IR drop, worst    Limit
==========  ==========  ================  =======
partition   50.81 mW    0.0633% (VDD)     1.0%
top         212.20 mW   0.1292% (VSS)     1.5%
==========  ==========  ================  =======

The top's power counts each partition with the 50.81 mW of the
partition's own run, so the top's own cells and SRAMs take 9.0 mW. Both
drops are static, with the supply pins held ideal: the partition fed over
its 18 TopMetal1 straps of each net, the top over its 21 TopMetal2 straps.
An integrator's bumps or pads add their own drop.

5. Clocking
===========

Every level has one clock, ``clk``, and nothing is asynchronous. Insertion
delay is budgeted at 5.1 ns from the top's root to any flip-flop, of which
2.7 ns lie inside a partition, so the top's branch to each partition's
``clk`` pin has 5.1 - 2.7 = 2.4 ns. The budget file gives that branch as a
source latency. Skew is held to 0.6 ns over every flip-flop and to 0.3 ns
between the port registers of a hop, the skew that the partition's output
hold budget of 0.3 ns covers. The figures of ``reports/clock_figures.txt``
and ``reports/budget.txt`` are given below in ns, late at the slow corner
and early at the fast one.

==============================  ======  ===============  ===============
Figure                          Budget  Slow             Fast
==============================  ======  ===============  ===============
branch to each partition pin    2.4     1.083 to 1.115   0.388 to 0.438
partition pin to latest flop    2.7     1.479 to 1.480
root to any flop                5.1     2.594
skew over every flop            0.6     0.528            0.234
skew between hop registers      0.3     0.237 at most    0.084 at most
==============================  ======  ===============  ===============

The top's tree reaches each partition pin early by the longest tree path of
the partition's timing model, so that the partition's flip-flops arrive
with the top's, and one buffer after the tree drives each partition's
``clk`` pin, which delays the four partitions alike by about 0.1 ns. An integrator who builds another tree must do the same. The
2.4 ns enters only the partition's own timing, and it cancels there,
because every port budget counts from the mean clock arrival at the
partition's registers.

6. Port budgets and timing
==========================

6.1 Modes
---------

Both levels are timed in the two modes below, at the slow corner for setup
and at the fast corner for hold, with 5% derates on cells and nets and
0.25 ns of setup and 0.05 ns of hold uncertainty.

=========  ========  ============================================
Mode       Period    Conditions
=========  ========  ============================================
``func``   8.0 ns    ``scan_en`` held at 0 by case analysis
``shift``  40.0 ns   ``scan_en`` held at 1, scan shift at 25 MHz
=========  ========  ============================================

6.2 Partition budgets
---------------------

``szd_band_ports.sdc`` is sourced after the mode's clock and derates, and
all four instances use it unchanged. Its delays are listed below in ns,
each as the minimum and the maximum. All inputs are driven by
``sg13g2_buf_4`` and all outputs load 10 fF.

=======================================  ===========  ============
Ports                                    ``func``     ``shift``
=======================================  ===========  ============
chain and score inputs                   0.0, 5.0     0.0, 12.0
chain and score outputs                  -0.3, 5.0    -0.3, 12.0
``rst_n``, ``band_id``, ``scan_en``,     0.0, 4.0     0.0, 12.0
``scan_in``
``scan_out``                             -0.3, 4.0    -0.3, 12.0
=======================================  ===========  ============

The delays count from the mean clock arrival at the partition's registers.
An output path inside a partition therefore has 8.0 - 5.0 - 0.25 = 2.75 ns,
and an output must hold for 0.3 + 0.05 = 0.35 ns after the clock. The
top's ports have 3.2 ns (acquisition) and 4.0 ns (detection, reset and
scan) in ``func`` and 12.0 ns in ``shift``, with minimum delays of 0.0 ns.
The SDC files of both levels take the mean arrival from ``at_mean_arrival``
of the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which
an integrator's timer must provide.

6.3 Budgets against flat timing
-------------------------------

Flat timing of both levels, each with its extracted parasitics, gives the
arrivals below at the partition pins in ``func``, in ns after the mean
clock arrival at the flip-flops of the pin's own instance. The latest is
the slow corner's and the earliest the fast corner's. Inputs are timed at
their first cell inside the partition and outputs at their driver.

=================  ============================  ======  ======  ========  ======
Pins               Hop                           Latest  Budget  Earliest  Budget
=================  ============================  ======  ======  ========  ======
``u_band0`` west   top > ``u_band0``             0.486   5.000   0.093     0.000
``u_band0`` east   ``u_band0`` > ``u_band1``     2.317   2.750   0.613     0.350
``u_band1`` west   ``u_band0`` > ``u_band1``     2.318   5.000   0.632     0.000
``u_band1`` east   ``u_band1`` > ``u_band2``     2.316   2.750   0.613     0.350
``u_band2`` west   ``u_band1`` > ``u_band2``     2.337   5.000   0.645     0.000
``u_band2`` east   ``u_band2`` > ``u_band3``     2.316   2.750   0.613     0.350
``u_band3`` west   ``u_band2`` > ``u_band3``     2.286   5.000   0.575     0.000
``u_band3`` east   ``u_band3`` > combiner        2.556   2.750   0.614     0.350
=================  ============================  ======  ======  ========  ======

Every side of every hop keeps its budget in both modes, the outputs with at
least 0.194 ns of setup and 0.263 ns of hold margin in ``func``. In
``shift`` the scan inputs of ``u_band0``, which a top flip-flop drives
(section 8), arrive at most 1.539 ns after the clock against their 12.0 ns
budget. The flat timing of the whole design, both levels at each corner's
parasitics, passes with setup +0.370 ns at the slow corner and hold
+0.136 ns at the fast one in ``func``.

6.4 Partition model against flat timing
---------------------------------------

The top's flow and sign-off time the partitions through their Liberty. The
table compares the hop slacks that the top's final netlist gives through
the slow and fast models with the flat slacks, in ns, setup at the slow
corner and hold at the fast one. Both read each corner's parasitics.

============================  ===========  ============  ==========  ===========
Hop                           Setup, flat  Setup, model  Hold, flat  Hold, model
============================  ===========  ============  ==========  ===========
top > ``u_band0``             5.707        5.603         0.239       0.231
``u_band0`` > ``u_band1``     3.710        3.705         0.757       0.756
``u_band1`` > ``u_band2``     3.670        3.666         0.762       0.761
``u_band2`` > ``u_band3``     3.719        3.715         0.688       0.687
``u_band3`` > combiner        4.333        4.317         0.631       0.638
============================  ===========  ============  ==========  ===========

The models read no more setup slack than flat timing on any hop in
``func``, and at most 0.009 ns more of hold (on the hop into the combiner,
whose hold slack is 0.631 ns or more), so the top can be timed through
them without a margin of its own. The largest difference is 0.104 ns less
setup slack through the model on the hop into ``u_band0``. In ``shift``
the models read at most 0.010 ns more setup slack, on the same hop, whose
setup slack is 36.690 ns.

7. Reset
========

``rst_n`` is synchronous and active low at both levels. Each partition's
``rst_n`` is a registered copy of the top's, released at most 4 cycles
later, and every level then clears its SRAMs in 512 cycles. The top holds
``acq_ready`` low from the first edge at which ``rst_n`` is sampled low until
its clearing and 8 more cycles have passed, and no port accepts a transfer
while the logic behind it is in reset or clearing. The rules are given in
the SZD interface specification, section 1.9. At the partition pins
``rst_n`` arrives at most 2.088 ns after the clock, against its budget of
4.0 ns.

8. Scan
=======

Both levels use full scan with four chains. At the top, chain ``k`` runs
from ``scan_in[k]`` through one top flip-flop beside ``u_band0``'s scan
pins, then through ``u_band0`` to ``u_band3`` in order and the rest of the
top's segment to ``scan_out[k]``. A multiplexer on ``scan_en`` in front of
each of ``u_band0``'s scan inputs passes the head flip-flop when ``scan_en``
is high, which keeps those inputs within the partition's budget in
``shift``, and the ``scan_in`` port when it is low, as the RTL joins them.
The scan inputs enter on the top's south edge under ``u_band0`` and the scan
outputs leave under the west strip. The lengths of
``reports/scan_chains.txt`` are given below in flip-flops, the top's
including the head.

=====  ==============  =============  =====
Chain  Each partition  Top's flops    Total
=====  ==============  =============  =====
0      993             550            4,522
1      993             550            4,522
2      993             550            4,522
3      994             550            4,526
=====  ==============  =============  =====

No chain inverts its data. The shift and capture protocol, with the cycles
that ``clk`` must stay low around each change of ``scan_en``, is given in
the SZD interface specification, section 4.

9. SRAMs
========

The design holds 23 SRAMs of the kit's single-port family, 3 at the top and
5 in each partition, as listed below. Each sits behind a wrapper that ties
``A_DLY`` high and the BIST inputs off.

===================================  =====  ========================  ===============
Master                               Count  Instances                 Size (um)
===================================  =====  ========================  ===============
``RM_IHPSG13_1P_256x64_c2_bm_bist``  16     ``u_hist0`` to            784.48 x 118.78
                                            ``u_hist3`` of each
                                            partition
``RM_IHPSG13_1P_512x64_c2_bm_bist``  6      ``u_pairw`` of each       784.48 x 191.34
                                            partition, ``u_state0``
                                            and ``u_state1``
``RM_IHPSG13_1P_256x16_c2_bm_bist``  1      ``u_bpw``                 236.8 x 118.78
===================================  =====  ========================  ===============

The package's layouts contain the SRAMs. An integrator who reads the
netlists, times the design or simulates it needs the kit's views below,
from ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram`` unless another source is
named. The SRAMs' places at both levels are given in
``reports/outline.txt``.

==========  ==================================================================
View        Source
==========  ==================================================================
abstract    the open flow's platform LEF of the 256x64 and the 512x64, and
            ``lef/`` of the 256x16
Liberty     ``lib/``, at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
            ``fast_1p32V_m55C``, and never the platform's copy, which gives
            ``A_DOUT`` a capacitance limit of 6.4e-14 in a library whose unit
            is the pF
layout      ``gds/``
simulation  ``verilog/``, with ``RM_IHPSG13_1P_core_behavioral_bm_bist.v``
==========  ==================================================================

10. Onset ECO top
=================

The onset design (interface specification, section 1.10) is delivered as
a top of its own, ``szd_top_onset/`` in the package, beside release 1.2's.
Integration sees the same ports, pins, outline, partition views, power
grid and constraints as in release 1.2. The configuration map gains
``ONSET`` at 0x000B, which release 1.2 leaves unmapped. The ECO's GDS,
which holds release 1.2's partition GDS, replaces the top GDS, and its
netlist and parasitics at each corner replace the top's. Its flat timing,
clock figures and scan description are in ``szd_top_onset/reports``. The
four chains hold 4,522 to 4,535 flops, since the 16 new flops join the
nearest chains. The ECO layout gave SIGNOFF PASS in a whole sign-off run
with every goal: setup +0.412 ns, hold +0.137 ns, 212.31 mW on the
sign-off workload against the goal of 221.0 mW, IR drop 0.129%, no DRC or
LVS error (ECO run 4 in the run records).

11. 2x2 derivative top
======================

11.1 Design
-----------

The 2x2 derivative places the four partitions in two rows of two, on a die
closer to square than the row top's. Its sign-off name is ``szd_top_2x2``
and its design is the onset ECO top ``szd_top`` (section 10) around release
1.2's partition. Integration sees the row top's ports, port budgets and
constraints (section 6), and the ECO's function. The outline, the pin
places, the partitions' places and orientations and the spare cells are
its own, and are described below.

The derivative is delivered as a set of its own, ``szd_top_2x2/`` in the
package, beside the row top's and the ECO's. Its files are listed below.

========================================  ======================================
File                                      Content
========================================  ======================================
``szd_top_2x2/szd_top.gds``               assembled layout with the four
                                          partitions
``szd_top_2x2/szd_top.v``                 netlist of both levels, the
                                          partition's module first
``szd_top_2x2/szd_top_CORNER.spef``       parasitics of the top's own nets at
                                          the slow, typical and fast corner
``szd_top_2x2/szd_top_func.sdc``          constraints of the functional mode,
                                          the row top's file
``szd_top_2x2/szd_top_shift.sdc``         constraints of the scan shift mode,
                                          the row top's file
``szd_top_2x2/reports/flat_timing.txt``   flat timing of both levels on
                                          extracted parasitics, both modes
``szd_top_2x2/reports/spare_cells.txt``   every spare cell with its master,
                                          place, orientation and group
========================================  ======================================

The flat timing report is the summary of the derivative's own flat timing
run, which ``make handoff`` reads from ``FLAT_2X2_REPORT`` (by default
``build/verif_2x2/verif/flat/summary.txt``). The package is not made while
that file is missing, or while either mode fails or is timed on estimated
parasitics. ``make handoff-check`` fails when a file of the set is
missing or differs from the manifest.

11.2 Outline and pins
---------------------

The die is 2,330.88 x 2,963.52 um (6.9076 mm2), 1.271 times taller than
wide. Every port lies on the west edge on Metal3, the bits of a bus at a
pitch of 4.2 um. The pins are listed below from south to north, with their
span in um from the die's south edge.

=================  ====  ====================
Pins               Dir   Span
=================  ====  ====================
``scan_out``       out   759.78 to 772.38
``scan_in``        in    776.58 to 789.18
``scan_en``        in    793.38
``det_data``       out   810.18 to 1,007.58
``det_ready``      in    1,011.78
``det_valid``      out   1,015.98
``clk``            in    1,052.52
``rst_n``          in    1,070.58
``acq_valid``      in    1,108.38
``acq_ready``      out   1,112.58
``acq_data``       in    1,116.78 to 1,246.98
=================  ====  ====================

The supply pins are TopMetal2 straps over the whole die, 2.2 um wide at a
pitch of 75.6 um, as at the row top.

11.3 Partitions
---------------

The partitions are placed as below, with the lower-left corner of each
in um. The north row stands in R0 and the south row is turned by 180
degrees, so the chain runs east through ``u_band0`` and ``u_band1``,
crosses the east strip into ``u_band2`` and returns west through
``u_band3`` to the combiner in the west strip.

===========  ==========  ==========  ==========  ===========
Instance     Place       x (um)      y (um)      Orientation
===========  ==========  ==========  ==========  ===========
``u_band0``  north-west  403.68      1,496.46    R0 (N)
``u_band1``  north-east  1,350.24    1,496.46    R0 (N)
``u_band2``  south-east  1,350.24    7.56        R180 (S)
``u_band3``  south-west  403.68      7.56        R180 (S)
===========  ==========  ==========  ==========  ===========

The columns are 29.76 um apart and the rows 29.82 um. The west strip,
403.68 um wide up to the partitions, holds every top unit and the three
SRAMs. The east strip, 63.84 um wide, holds the hop from ``u_band1`` to
``u_band2``. In the south row the partitions' scan pins face north, into
the channel between the rows. One set of partition views serves both
orientations.

11.4 Spare cells
----------------

The layout contains 323 spare cells for later metal-only changes, in 17
groups named ``spare_g00_*`` to ``spare_g16_*``. Fourteen groups lie on a
grid of two columns and seven rows over the west strip, two lie in the east
strip level with the hop pins, and one lies where the channels cross. Each
group holds the cells below. Its tie cells hold the gate inputs low and the
flip-flop resets high, and none drives more than 7 inputs.

===================  =========  ======
Master               Per group  In all
===================  =========  ======
``sg13g2_inv_2``     2          34
``sg13g2_nand2_2``   2          34
``sg13g2_nor2_2``    2          34
``sg13g2_a21oi_2``   1          17
``sg13g2_o21ai_1``   1          17
``sg13g2_mux2_2``    1          17
``sg13g2_xor2_1``    1          17
``sg13g2_buf_4``     2          34
``sg13g2_sdfrbp_1``  2          34
``sg13g2_tielo``     4          68
``sg13g2_tiehi``     1          17
all                  19         323
===================  =========  ======

The spare flip-flops take ``clk`` and ``scan_en`` like every other
flip-flop, and the clock tree and the scan chains include them.
``reports/spare_cells.txt`` lists each spare cell with its master, the
lower-left corner in um, its orientation and its group, followed by the
counts by master and by group.

11.5 Timing and power
---------------------

The derivative is signed off with the row top's limits and its own goals.
The figures below are those of derivative run 3 (runs/szd_top_2x2_03.rst),
in the functional mode on the sign-off workload at 8.0 ns.

===============================  ==========  ===============
Figure                           2x2         Goal or limit
===============================  ==========  ===============
setup slack, slow corner         +0.309 ns   at least 0.3 ns
hold slack, fast corner          +0.128 ns   at least 0.1 ns
power, typical corner            212.37 mW   at most 221.0 mW
static IR drop, worst            0.129%      1.5%
skew over every flop, slow       0.545 ns    0.6 ns
partition clk pins apart, slow   0.049 ns    0.2 ns
DRC and LVS errors               0           0
===============================  ==========  ===============

The outline is 1.271 times taller than wide, within the goal of 1.4 either
way. Flat timing of both levels is in ``reports/flat_timing.txt`` of the
set, with every hop at the slow and fast corners. The spare cells take
0.183 mW of the power.

12. Offset ECO on the 2x2 derivative
====================================

12.1 Design
-----------

The offset ECO adds offset persistence (``HOLD``, bit 4 of ``ONSET``, in
section 1.11 of the interface specification) to the 2x2 derivative of
section 11 in metal only. Its sign-off name is ``szd_top_2x2_offset``. No
cell is added, removed, moved or resized: the new logic takes 19 of the
derivative's spare cells, and every other wire stays as in release 1.4.
Integration sees the derivative's ports, port budgets, outline, pins and
constraints unchanged, and the offset design's function. The mask shop
sees nine changed masks and every other mask as released.

The ECO is delivered as a set of its own, ``szd_top_2x2_offset/``, beside
the derivative's. Its files are listed below.

=================================================  ====================================
File                                               Content
=================================================  ====================================
``szd_top_2x2_offset/szd_top.gds``                 assembled layout with the four
                                                   partitions
``szd_top_2x2_offset/szd_top.v``                   netlist of both levels, the
                                                   partition's module first
``szd_top_2x2_offset/szd_top_CORNER.spef``         parasitics of the top's own nets at
                                                   the slow, typical and fast corner
``szd_top_2x2_offset/szd_top_func.sdc``            constraints of the functional mode,
                                                   the row top's file
``szd_top_2x2_offset/szd_top_shift.sdc``           constraints of the scan shift mode,
                                                   the row top's file
``szd_top_2x2_offset/reports/flat_timing.txt``     flat timing of both levels on
                                                   extracted parasitics, both modes
``szd_top_2x2_offset/reports/change_list.txt``     every moved pin, with its instance,
                                                   its old net and its new net
``szd_top_2x2_offset/reports/spare_cells.txt``     every spare cell, the cell of the
                                                   change that it implements or free,
                                                   and the spares used and left by group
``szd_top_2x2_offset/reports/masks.txt``           every GDS layer of the ECO against
                                                   the derivative's, and the changed
                                                   masks
=================================================  ====================================

``make handoff`` reads the flat timing from ``FLAT_OFFSET_REPORT`` (by
default ``build/verif_offset/verif/flat/summary.txt``) and refuses it as
for the derivative.

12.2 Masks
----------

The masks below change. Every layer below Metal1, Cont, TopVia1,
TopMetal1, TopMetal2 and every marker layer is unchanged, which
``reports/masks.txt`` shows layer by layer. Metal5 and Via4 change on one
net only, the combiner's new read of ``u_band3``'s chain address bit 5,
whose pin lies on Metal5.

==========  ===========
Mask        GDS layer
==========  ===========
Metal1      8/0
Via1        19/0
Metal2      10/0
Via2        29/0
Metal3      30/0
Via3        49/0
Metal4      50/0
Via4        66/0
Metal5      67/0
==========  ===========

12.3 Spare cells
----------------

The change takes 19 spares in groups 2 to 5 of the west strip: 16 gates
and 3 flip-flops. The flip-flops keep their clock leaves, scan inputs and
scan enables, and their outputs stay on the scan chains, whose lengths are
unchanged. ``spare_g00_12``, the budget reference of the sign-off
constraints, is not used. 304 spares are left, 219 of them functional, for
a later change.

12.4 Timing and power
---------------------

The ECO keeps the derivative's goals. The figures of the release run are
given in the README and in ``runs/release_1_5.rst``.

13. 150 MHz grade
=================

13.1 Design
-----------

The 150 MHz grade is release 1.2's partition and row top with a 6.666 ns
functional clock, as ``szd_band_150`` and ``szd_top_150``. Its sign-off
figures are given in the README. It drops into the row top's floorplan as
release 1.2 does: the partition's abstract has the same size, pins, layers
and shapes (``make lef-compare-150`` compares it with the package's
``szd_band/szd_band.lef``), and the top keeps its outline, pin sides,
channels, power grid and supply pins. Scan shift stays at 40.0 ns with the
same budgets.

What changes for integration is the clock, the budgets and the timing
models, given in the table below.

==============================  ==============================  ==============================
Item                            125 MHz                         150 MHz grade
==============================  ==============================  ==============================
``clk`` period in ``func``      8.0 ns                          6.666 ns
Reset and scan ports (``*``)    4.0 ns                          3.3 ns
in ``func``
Acquisition, detection ports    3.2 ns, 4.0 ns                  3.2 ns, 4.0 ns
Partition chain and score       5.0 ns                          3.666 ns
budget
Partition reset, band tie-off   4.0 ns                          3.3 ns
and scan budget
Clock latency budget            2.4 ns to ``clk``, 2.7 ns       the same
                                inside
Timing models                   ``szd_band/szd_band_*.lib``     ``grade_150/szd_band/``
                                                                ``szd_band_*.lib``
Sample beats accepted           one every 16 cycles at most     one every 24 cycles at most
==============================  ==============================  ==============================

The 512x64 reads of the grade take two cycles, which its constraints give
as multicycle paths from the macros' clock pins (``u_spectral.u_state0``
and ``u_state1`` at the top, ``u_pair_weights.u_pairw`` in each partition).
An integrator who times both levels flat must add the partition's paths,
as ``constraints/szd_top_150_flat.sdc`` does.

13.2 Package
------------

The grade is a set of its own, ``grade_150/``, beside the 125 MHz files.
Its files are listed below.

==============================================  ========================================
File                                            Content
==============================================  ========================================
``grade_150/szd_band/szd_band.lef``             abstract, equal to release 1.2's
``grade_150/szd_band/szd_band_CORNER.lib``      timing models at the slow, typical and
                                                fast corner
``grade_150/szd_band/szd_band_ports.sdc``       the grade's port budgets of the four
                                                instances
``grade_150/szd_band/szd_band.v``               netlist of the grade's partition
``grade_150/szd_band/szd_band_CORNER.spef``     its parasitics at each corner
``grade_150/szd_band/szd_band.gds``             its layout
``grade_150/szd_top/szd_top.gds``               assembled layout with four grade
                                                partitions
``grade_150/szd_top/szd_top.v``                 netlist of both levels, the partition's
                                                module first
``grade_150/szd_top/szd_top_CORNER.spef``       parasitics of the top's own nets
``grade_150/szd_top/szd_top_func.sdc``          constraints of the functional mode at
                                                6.666 ns
``grade_150/szd_top/szd_top_shift.sdc``         constraints of the scan shift mode, the
                                                row top's file
``grade_150/reports/flat_timing.txt``           flat timing of both levels on extracted
                                                parasitics, both modes
``grade_150/reports/clock_figures.txt``         insertion delay and skew from flat
                                                timing
==============================================  ========================================

14. Rebuilding and signing off
==============================

Each level is rebuilt and signed off by the commands below, from the
project's root. ``BUILD`` can name another build folder, but sign-off always
judges the layouts under ``build/``.

================================  ====================================================
Command                           Result
================================  ====================================================
``make szd_band-all``             partition from RTL to GDS and views, about two
                                  minutes
``make szd_top-all``              top around the current views, about one minute
``make szd_top_2x2-all``          the 2x2 derivative around the same views, about
                                  one minute after the onset ECO's synthesis
``make szd_top_2x2_offset-all``   the offset ECO on the derivative's routed layout,
                                  about one minute
``make szd_band_150-all``,        both levels of the 150 MHz grade, about two
``make szd_top_150-all``          minutes each
``make signoff``                  both levels, the onset ECO, the 2x2 derivative,
                                  the offset ECO and both levels of the 150 MHz
                                  grade rebuilt and signed off, and the
                                  project's own checks, from a clean checkout on
                                  15 cores
``make handoff``                  the package, from the sign-off runs of the same
                                  layouts
``make handoff-check``            the package against its manifest
``make handoff-views``            the small views copied into ``handoff/`` for a
                                  commit
================================  ====================================================

``make handoff`` refuses a sign-off report of another layout, so a change
to either level needs ``make signoff`` first. After a change to the
partition, ``make handoff-views`` brings the committed views up to date,
and the partition's next sign-off holds them to the build.

15. Known weaknesses and open items
===================================

The items below are open. Each figure is that of this package unless a
run is named. The project's list of open items carries each of them.

=================================  ===========================================
Item                               Figure and cause
=================================  ===========================================
flat timing against sign-off       Flat timing reads the top's worst setup
                                   (``det_ready`` to
                                   ``u_combiner.g_entry[6].stored[4]``) at
                                   +0.370 ns where sign-off reads
                                   +0.477 ns. Flat timing launches the input
                                   0.113 ns later, from the mean clock
                                   arrival over every flop with the
                                   partitions'. The router's extractor,
                                   whose parasitics the package holds,
                                   gives 1.9% more capacitance than
                                   sign-off's on the same rules, which
                                   slows the path by 0.034 ns. Sign-off is
                                   the reference.
views older than the layout        A target that rebuilds a level's final
                                   stage alone, such as ``make flat-timing``,
                                   leaves the views of the earlier layout.
                                   ``make handoff`` and ``make signoff`` make
                                   the views first.
TopMetal1 over the partitions      The abstract blocks TopMetal1 over the
                                   whole die besides the supply pins, so no
                                   top signal crosses a partition.
mean clock arrival in the SDC      The SDC files of both levels need
                                   ``at_mean_arrival`` from
                                   ``/opt/signoff/sdc.tcl``.
2x2 derivative's setup margin      The derivative meets its +0.3 ns setup
                                   goal by 9 ps (+0.309 ns) on
                                   ``u_state0``'s read path, and flat
                                   timing reads its fast hold at +0.089 ns
                                   where sign-off reads +0.128 ns.
2x2 budget reference               The sign-off constraints take the port
                                   budgets from the register nearest the
                                   mean clock arrival, which in the
                                   derivative is the spare flop
                                   ``spare_g00_12``. A metal change that
                                   uses it keeps its clock pin.
``scan_en`` exception              The flow times ``scan_en``'s own paths
                                   over five periods, because it changes
                                   only between shift cycles. Sign-off holds
                                   it by case analysis in both modes.
partial proofs in sign-off         Sign-off's RTL check rests 594 of 13,432
                                   compare points of the partition (lane
                                   products) and 129 of 7,796 of the top
                                   (band power) on 64 random runs of 20,000
                                   cycles. The project's own equivalence
                                   run proves both final netlists equal to
                                   the RTL, with the top's glitch rule off.
surviving mutants                  Sign-off catches 29 of 30 mutants in the
                                   partition and 28 of 30 in the top. The
                                   three survivors hold a clock gate open,
                                   and the benches' clock-gate checks catch
                                   them (``make mutants-rtl``), which
                                   sign-off's bench does not run.
                                   ``u_combiner.alarm`` inverted survived
                                   release 1.1's draw because every score
                                   reaches the combiner on one cycle parity
                                   after reset, which 27 of 27 scores in
                                   five runs showed and no proof does. On
                                   the onset ECO's configuration sign-off
                                   caught an inversion of it, and left two
                                   of the clock-gate survivors (28 of 30).
=================================  ===========================================

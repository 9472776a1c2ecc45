..
   ===========================================================================
   plan.rst
   SZD specification, floorplan and clocking
   ===========================================================================

==================================
SZD seizure-onset detector plan
==================================

1. Design
=========

SZD scores phase synchrony between 128 ECoG channels in four frequency
bands (beta to high gamma) and raises an alarm for the stimulation
controller. It is built in IHP SG13G2 at 125 MHz as two levels. The partition
``szd_band`` holds one band's phasor history and pair sweep and is placed four
times (``u_band0`` to ``u_band3``, west to east, band 0 to band 3). The top
``szd_top`` holds the acquisition receiver, configuration, the spectral unit,
the band-power scorer, the chain transmitter and the combiner, and contains
the four partitions in a row.

Data flows west to east. The front end sends sample beats into the top's
west edge at 2 kHz per channel. The spectral unit turns each channel into
four unit phasors per 500 Hz frame and sends one chain beat per channel. Each
partition keeps the last 32 frames of its band, sweeps all 8,128 channel
pairs after each frame, and adds its weighted score to the score chain. The
combiner on the east edge adds the band-power score, applies threshold and
hysteresis, and sends a detection record.

Ports, formats, registers and the arithmetic of every unit are given in the
SZD interface specification. This document gives the structure, schedule,
budgets, floorplan and clocking, and derives the main sizes.

2. Units
========

The top contains the units below.

======================  =====================================================
Unit                    Function
======================  =====================================================
acquisition receiver    packet parsing with sync search, ``acq_ready``
configuration           registers, band-power weight access, read credits
spectral unit           two complex one-pole stages per channel and band,
                        decimation by 4, unit phasor, band power
band-power scorer       weighted sum of band powers per frame
chain transmitter       phasor, thresholds and frame-end beats, configuration
                        and read-data beats, drives ``u_band0``
combiner                total score, hysteresis, record queue, frame-done
                        and credit return
======================  =====================================================

The partition contains the units below. ``LANES`` is the sizing parameter.

======================  =====================================================
Unit                    Function
======================  =====================================================
chain hop               west and east registers (two cycles a beat), own
                        beats taken, read data inserted into idle slots
history                 four 256x64 banks, masked writes, read registers,
                        a bank read only when the group uses its word
sweep sequencer         rows, column groups, slots and the banks to read
row register            the row channel's 32 phasors, in four banks by slot
operand crossbar        16 phasors a cycle to the lanes
lane (x ``LANES``)      complex product and 22-bit accumulation
scorer                  squared magnitude, pair weight, local score, score
                        chain add
======================  =====================================================

The lane count was set from the first synthesis of the partition at full
size, at 8.0 ns with the slow corner's library. The table gives the cells of
that synthesis (SRAMs included, before scan, clock tree and repair).

=========  ======  =========  ===============
``LANES``  Cells   Registers  Std-cell area
=========  ======  =========  ===============
3          12,605  2,520      0.218 mm2
8          20,556  3,556      0.338 mm2
10         23,717  3,971      0.385 mm2
=========  ======  =========  ===============

``LANES`` is 10, the accepted value nearest the estimate of 29,000 cells. The
placed cell area at 10 lanes is held to the 0.50 mm2 ceiling of section 7.2
at every placement run.

3. Schedule and latency
=======================

3.1 Sweep
---------

A row ``i`` has ``127 - i`` pairs, split into groups of ``LANES`` consecutive
columns that never span two rows. A group takes 32 cycles, one slot a cycle.
The sweep therefore takes ``32 G(LANES)`` cycles plus a short pipeline, with
``G(L)`` the sum over ``n = 1..127`` of ``ceil(n / L)``. The table compares it
with the ideal of 260,096 / ``LANES`` cycles.

=========  =======  ============  =======
``LANES``  Groups   Sweep cycles  Ideal
=========  =======  ============  =======
3          2,752    88,064        86,699
4          2,080    66,560        65,024
5          1,677    53,664        52,019
6          1,408    45,056        43,349
7          1,216    38,912        37,157
8          1,072    34,304        32,512
9          960      30,720        28,900
10         871      27,872        26,010
=========  =======  ============  =======

No bank is read twice in a cycle. The row channel and the ``LANES`` columns
of a row's first group are ``LANES + 1`` consecutive channels, which lie in at
most ``ceil((LANES + 4) / 4)`` consecutive channel groups. That is four for
``LANES`` up to 12, and four consecutive groups lie in four different banks.

Only the banks that hold a used channel are read. The row channel is used in
a row's first group only, and a row's last group may have fewer columns than
``LANES``. At 10 lanes, 51 of the 871 groups read one bank, 51 two, 554 three
and 215 four, so a sweep cycle reads 3.07 banks on average. A bank that is
not read holds its last word at its output, which its read register takes
again, and that word reaches no lane. The row register keeps slot ``s`` of a group in bank ``s mod 4``, whose
eight entries shift only on that bank's slots, so a quarter of its flip-flops
are clocked in a sweep cycle.

3.2 Detection latency
---------------------

The detection record must follow a frame's last sample within 95,000 cycles
at every accepted ``LANES``. The worst case is 3 lanes. The budget is the
sum of the steps below.

=========================================  =========
Step                                       Cycles
=========================================  =========
spectral update and phasor of last beat    about 60
thresholds and frame-end beats             about 5
sweep at 3 lanes                           88,064
sweep pipeline                             about 10
scorer drain                               40
four score hops                            8
combiner and record                        3
total                                      about 88,200
=========================================  =========

The margin of about 6,800 cycles holds because the previous frame's sweep
has ended before a frame's fourth sample set starts at the stated input rate
(one sample beat every 977 cycles, 62,500 cycles a set). A faster burst is
held by frame-done and ``acq_ready`` and has a longer latency.

3.3 Spectral rate
-----------------

Each channel and band takes two cycles of each state SRAM (read, then
write). A sample beat carries two channels, so the spectral unit accepts one
beat every 16 cycles at most, against the stated 977.

4. Memories
===========

The design holds 23 SRAMs of the PDK's single-port family. Each sits behind a
wrapper that ties ``A_DLY`` high and the BIST inputs off and registers the read
data at the macro pins.

==========  ====================  ========================================
Level       Instances             Macro and contents
==========  ====================  ========================================
top         ``u_state0``,         512x64, filter state of stages 1 and 2,
            ``u_state1``          address {channel, band}
top         ``u_bpw``             256x16, 512 band-power weights of 8 bits
partition   ``u_hist0`` to        256x64, 128 channels x 32 slots of
            ``u_hist3``           16-bit phasors
partition   ``u_pairw``           512x64, 8,128 pair weights of 4 bits
                                  (508 of 512 words used)
==========  ====================  ========================================

The read paths bind at the slow corner. The budget for a read into its
register is the clock-to-output times a 5% derate, plus setup and
uncertainty. The table gives what is left for wire and skew.

==========  ===================  ============  ==========
Macro       Clock to ``A_DOUT``  Budget        Left
==========  ===================  ============  ==========
256x16      4.99 to 5.13 ns      5.96 ns       2.04 ns
256x64      5.15 to 5.29 ns      6.13 ns       1.87 ns
512x64      6.42 to 6.56 ns      7.36 ns       0.64 ns
==========  ===================  ============  ==========

Every read register therefore sits at its macro's pins with no logic before
it. If a placed 512x64 read still misses, it becomes a two-cycle read with a
multicycle path covered by a testbench assertion, because ``u_pairw`` reads
are prefetched and the state SRAMs have 16 cycles a beat.

5. Clocks, reset and test
=========================

5.1 Clock and modes
-------------------

Every level has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Nothing is asynchronous. The modes are below.

=========  ========  ===================================================
Mode       Period    Conditions
=========  ========  ===================================================
``func``   8.0 ns    ``scan_en`` = 0
``shift``  40.0 ns   ``scan_en`` = 1, scan shift at 25 MHz
=========  ========  ===================================================

Uncertainty is 0.25 ns for setup and 0.05 ns for hold. Timing is signed off
at the slow corner (1.08 V, 125 C) and hold also at the fast corner, with 5%
derates on cells and nets.

5.2 Clock tree
--------------

Insertion delay is at most 2.7 ns inside a partition and 5.1 ns from the
top's root to any flip-flop, so the top's branch to each partition's ``clk``
pin has 2.4 ns. Skew is at most 0.6 ns over every flip-flop. It is split as
0.2 ns between the partitions' clock pins and 0.4 ns inside a partition.
Between the east port registers of one partition and the west port
registers of the next it is at most 0.3 ns, which the partition's output
hold budget covers (section 6.2).

Clock gates use ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on
``scan_en``. In the partition the gated groups are each lane and its result,
the scorer, the scorer's output score, the history read registers, each bank
of the row register and its phase, each lane's column operand, the chain
hop's output registers, and the pair-weight read, write data, buffer and
queue registers. At the top they are the spectral datapath and the state
SRAM addresses, the combiner's record stage, the configuration registers and
counters, the receiver's beat and command registers, the band-power
pipeline and its SRAM port, the chain transmitter and the reset count.
Registers that a port loads directly (the chain hop's beat registers, the
scorer's held score and the combiner's beat and score registers) stay on
the free clock, because a gate there would end the hop at its clock pin,
which the tree clocks about 0.7 ns ahead of the upstream port registers.

5.3 Reset
---------

The partitions' resets are registered copies of the top's, released at most
4 cycles later, so their SRAM clearing ends before the first chain beat. The
top holds ``acq_ready`` low until its own clearing and 8 more cycles have
passed. The combiner ignores the partitions' outputs until the top's clearing
has finished.

5.4 Scan
--------

Full scan uses scan flip-flops with four chains per partition. At the top each
chain ``k`` runs from ``scan_in[k]`` through one top flip-flop beside
``u_band0``'s scan pins, then through partitions 0 to 3 in order and the top's
own segment, to ``scan_out[k]``. The head flip-flop gives ``u_band0``'s scan
inputs a register of the top, so that they keep the partition's budget in
``shift``. A multiplexer on ``scan_en`` passes the head flip-flop to those
inputs in shift and the port otherwise, so that they equal the RTL in
functional mode. Between the partitions every pin stays joined as the RTL
joins it.
The scan inputs enter under ``u_band0`` and the scan outputs leave under the
west strip. Chains are stitched by location after a first global placement.

6. Timing budgets
=================

6.1 Top ports
-------------

The top's budgets are the specification's. Acquisition ports have 3.2 ns of
input and output delay, detection ports 4.0 ns, and other ports 4.0 ns in
``func``. In ``shift`` every port has 12.0 ns. Minimum delays are 0.0 ns.
Budgets count from the mean clock arrival at the registers.

6.2 Partition ports
-------------------

All four partitions use one budget file, unchanged. The chain bus and the
score chain get 5.0 ns of input and output delay, so the input path and the
output path inside a partition each get 8.0 - 5.0 - 0.25 = 2.75 ns. A hop
between two partitions is then bounded as below.

==================================  ========
Part                                Time
==================================  ========
output path in partition k          2.75 ns
wire across the 30 um channel       0.20 ns
input path in partition k+1         2.75 ns
skew between the two                0.60 ns
uncertainty                         0.25 ns
total                               6.55 ns
==================================  ========

The chain transmitter drives ``u_band0`` from registers at its west pins, and
the combiner takes ``u_band3``'s outputs into registers at its east pins, so
both ends meet the same budget.

The first budget made every output path hold 0.6 ns (a minimum output delay
of -0.6 ns), the whole skew allowance. Flat timing of the first routed
layouts, with extracted parasitics, measured at most 0.227 ns of skew between
the port registers of any hop and at least 3.18 ns of setup slack on every
hop, while the partition's own output paths kept only 0.023 ns of setup slack
because of the delay that the 0.6 ns hold bound put into them. The budget was
reworked once: outputs now hold 0.3 ns, which still covers the measured skew
with margin. The figures before and after are recorded in runs/.

6.3 Hops
--------

The chain hop and the score hop take two cycles each. Partition ``k`` receives
the frame-end beat two cycles after partition ``k - 1`` and finishes its sweep
two cycles later too, so the partial score arrives as its own local score is
ready. The score add is one cycle. The specification allows at most 3 cycles
from a partition's west pins to its east pins.

7. Floorplan
============

7.1 Partition
-------------

The partition is 916.8 x 1,459.08 um (1.59 times taller than wide). The
history banks stand as vertical strips in the north part, turned 90 degrees,
in two facing pairs. Each pair faces a register column that holds the banks'
port registers and, in its south part, half of the lanes and of the row
register. ``u_pairw`` lies flat along the south edge with its pins facing north
and its east end flush with the core, which leaves the south-west corner free
for the south pins. The logic band between them holds the chain hop,
sequencer, crossbar (at its north edge between the columns) and scorer. A
2.5 um keep-out lines every SRAM's pin edge. The review asked for 2 um, but
the SRAMs' n-well reaches 0.225 um past their outline, so 2 um left less than
the 1.8 um of p-well that rule NW.b1 needs between n-wells of different
nets. The placement is given in um from the partition's origin.

======================  ================  ================  =================
Object                  x                 y                 Notes
======================  ================  ================  =================
``u_hist0``             5.00              667.38            turned, pins east
register column A       125.78 to 335.76  667.38 to 1,455   ``u_hist0`` and
                                                            ``u_hist1`` ports,
                                                            lanes 0 to
                                                            LANES/2 - 1
``u_hist1``             337.76            667.38            turned, pins west
``u_hist2``             460.56            667.38            turned, pins east
register column B       581.34 to 791.32  667.38 to 1,455   ``u_hist2`` and
                                                            ``u_hist3`` ports,
                                                            other lanes
``u_hist3``             793.32            667.38            turned, pins west
``u_pairw``             127.12            5.00              flat, mirrored,
                                                            pins north
logic band              4.8 to 912        198.34 to 665.38  hop, sequencer,
                                                            crossbar, scorer
======================  ================  ================  =================

The turned 256x64 strip is 118.78 x 784.48 um and the 512x64 is 784.48 x
191.34 um. ``u_pairw`` ends at 127.12 + 784.48 = 911.60 um, 0.4 um inside
the core edge at 912.0 um. The chain and score pins span 206 to 657 um. The chain and score pins lie on the logic band's west and
east edges at equal heights, so that the east pins of one instance face the
west pins of the next. ``clk`` and ``rst_n`` enter on the west edge at
mid-height of the logic band. ``band_id`` and scan enter on the south edge in
the south-west corner.

SRAMs block Metal1 to Metal4. Metal5 runs east to west, so the chain bus
crosses nothing, and the register columns carry the banks' data south to the
crossbar on Metal2 and Metal4. Partition signals route on Metal1 to Metal5.

7.2 Partition area and outline
------------------------------

The core (907.2 x 1,451.52 um) is 1.317 mm2. The SRAMs cover 4 x 0.0932 +
0.1501 = 0.523 mm2, so 0.794 mm2 is placeable. Utilization is the placed
standard-cell area, with clock-tree and repair cells and without fill, over
the core area less the SRAM footprints. At RTL freeze the outline is set from
62% of that and a 1.6 aspect.

The routed partition after the rework of its port budget held 0.4918 mm2 of
placed cells. At 62% that needs 0.793 mm2 of free core and a core of
1.316 mm2, which at 1.6 gives about 907 x 1,451 um. On the site grid
(0.48 um) and the rows (3.78 um) the core is 1,890 sites by 384 rows, and with
4.8 um to the die edge east and west and one row south and north the die is
916.8 x 1,459.08 um (1.338 mm2, aspect 1.59). The history banks move 15.12 um
south and each register column gives up 1.44 um of width, so most of the
loss falls on the logic band, the least dense part (57%), while the columns
stay under 75%.

The top grows by 3 x 1.6 = 4.8 um of width for each um of partition width,
and the widest 3:1 row under 7 mm2 is about 4,580 um. A partition larger than
about 1.39 mm2 puts the top over 7 mm2, so the partition's placed cell area,
with clock-tree and repair cells, must stay within 0.50 mm2.

7.3 Top
-------

The top is a 3:1 rectangle of 4,513.44 x 1,504.44 um (6.79 mm2). Its west
strip (about 580 um) holds ``u_state0`` and ``u_state1`` as turned strips
facing a register column in the north part, and the receiver, spectral unit,
``u_bpw``, configuration and chain transmitter in the south part, at about 65%
for the top's estimate. The four partitions follow with channels of 29.76 um (the pitch rounded down
to the site grid), all in the same orientation. The east strip holds the combiner. The first
floorplan gave it about 60 um, but the combiner (about 2,500 cells) then
spread along the whole strip and missed timing by 2.2 ns, so the strip takes
the 169 um that the 3:1 die leaves beside the partition row, and the
combiner is held to a box level with the detection pins. Three rows north of
the partitions keep that width with the shorter partition. A
25 um south margin carries the clock spine, the reset, the scan hops, and the
frame-done and credit signals back to the west, with pipeline registers about
every 1.2 mm. The top routes signals up to TopMetal1.

8. Power
========

The partition grid is Metal1 rails, Metal5 and TopMetal1. TopMetal1 straps
cross the turned SRAMs' Metal4 supply pins, and Metal5 straps cross
``u_pairw``'s. The partition's supply pins are on TopMetal1. The top's grid is
Metal1 rails, TopMetal1 straps in its own strips and TopMetal2 straps over the
whole die, joined to each partition's TopMetal1 pins.

Static IR drop is 2.5% per rail across both levels, because the drops of the
two levels add. It is shared as 1.0% inside a partition (from its TopMetal1
pins) and 1.5% at the top.

9. Verification
===============

The bit-accurate reference model follows the interface specification. The
self-checking benches of both levels take expected records and scores from
it. The top bench runs a sustained workload at the stated input rate that
prints the largest detection latency, which the specification holds to
95,000 cycles. Both benches cover the cases listed in section 3 of the
interface specification and the rows of the design review table. The
project's own make targets also run the top at ``LANES`` = 3 and 10 and check
the latency, and the partition at 3 and 10 and check the sweep length.

Sign-off is configured in signoff/ for each level. The project's own scripts
cover what the sign-off command does not measure: a scan shift simulation
through every chain, a short four-state simulation in which no control output
is unknown after reset, flat timing across both levels, insertion delay and
skew from flat timing, utilization and outline, and hop latency.

10. 2x2 derivative
==================

10.1 Outline and partitions
---------------------------

The derivative places the released partition as two rows of two in an
outline no more than 1.4 times as long as it is wide, under the same 7 mm2.
Its function, netlist, ports, budgets and constraints are those of the onset
ECO top. The partition keeps release 1.2's layout, GDS and views.

The table gives the partitions' places. The north row stands in R0 and the
south row in R180, so that the chain still runs from band 0 to band 3 and
snakes through the die.

===========  ===========  ===========  ======  =====================================
Instance     x (um)       y (um)       Orient  Chain neighbours
===========  ===========  ===========  ======  =====================================
``u_band0``  403.68       1,496.46     R0      west strip to ``u_band1``
``u_band1``  1,350.24     1,496.46     R0      ``u_band0`` to ``u_band2``, east strip
``u_band2``  1,350.24     7.56         R180    east strip to ``u_band3``
``u_band3``  403.68       7.56         R180    ``u_band2`` to the west strip
===========  ===========  ===========  ======  =====================================

The partition's chain and score pins lie on its west and east edges from
215.88 to 646.80 um above its south edge (pin centres in its abstract). In
R180 they lie 812.28 to 1,243.20 um above the south edge, on the other side.
The 113 wires of the hop from ``u_band1`` to ``u_band2`` then run 461.6 to
1,323.4 um down the east strip, 892.6 um on average. A mirrored south row
(MY) would keep the pins at their own height and make every one of those
wires 1,488.9 um long, so R180 is taken. R180 also puts the clock pins of
``u_band2`` and ``u_band3`` on their east edges and their scan pins on their
north edges, so that all four partitions' scan pins face the row channel.

The column channel is 29.76 um (the partition pitch rounded down to the
0.48 um site grid) and the row channel 29.82 um (0.42 um track grid). Each
row's origin is set so that its side pins lie on the top's Metal3 tracks
and its scan pins on the Metal2 and Metal4 tracks, in either orientation.

10.2 West strip
---------------

The west strip holds every top unit and the three SRAMs. Release 1.2's row
top placed 0.287 mm2 of cells in its west strip, 54% of the strip's free
rows, and 0.367 mm2 in all. At 54% the whole of the top's logic needs
0.680 mm2 of rows, and the SRAMs with their keep-outs take 0.336 mm2, so
over the core height of 2,955.96 um the strip needs 344 um, or 374 um with
the 30 um channel to ``u_band0`` and ``u_band3``. The state SRAMs stand one
above the other, so the spectral unit (about 0.19 mm2) lies in the column
beside them, 1,698 um tall. At 374 um that column is 150 um wide and would
be 75% full, so the strip is widened to 400 um, which leaves 176 um (64%).

The table gives the strip's objects. SRAM places are their lower-left
corners, and the units' places are the medians of their cells in the first
layout that met every goal (derivative run 3).

==========================  ===========  ===================  ==========================
Object                      x (um)       y (um)               Notes
==========================  ===========  ===================  ==========================
``u_state0``                3.84         2,175.26             turned (R90), pins east
``u_state1``                3.84         1,385.78             turned (R90), pins east
``u_bpw``                   3.84         1,262.00             flat (R0), pins south
spectral datapath           308          2,113                beside the state SRAMs
phasor stage                163          499                  below the strip's middle
band-power scorer           279          1,334                beside ``u_bpw``
receiver                    24           1,104                at the ``acq_*`` pins
configuration               159          1,032                between the pins
chain transmitter           306          1,024                between the pins
combiner                    230          677                  by the ``det_*`` pins
==========================  ===========  ===================  ==========================

The first placement keeps every unit inside the strip but leaves their
places to the placer. It drew the configuration and the chain transmitter
to the middle of the strip, about 700 um below ``u_band0``'s west pins, and
the combiner about 150 um below ``u_band3``'s chain outputs. Both hops keep
several ns of setup slack, so the places are kept.

The SRAMs' pin edges face the logic, with a 2.5 um keep-out along each and
the read registers fixed in front of the ``A_DOUT`` pins, as in the row top.
The combiner lies level with ``u_band3``'s chain outputs, which R180 puts
on that partition's west edge. The frame-done, credit and clearing signals
between the combiner and the transmitter now run about 900 um inside the
strip, through the same four-stage pipelines as in the row top, where they
ran 4.5 mm along the south margin. The guide that keeps the units in the
strip ends with the first global placement, as in the row top.

10.3 East strip and channels
----------------------------

The east strip is 60 um wide. It carries the 113 hop wires from ``u_band1``
to ``u_band2``, the clock to ``u_band2``'s entry buffer, and the hop's hold
buffers and diodes. With the global router's adjustments Metal2 and Metal4
give 3.2 vertical tracks per um, so the wires need about 36 um, and the rest
holds a row of buffers and a TopMetal1 strap set.

The column channel is closed by hard blockages except the spans of the side
pins (20 um beyond them), where the hops of ``u_band0`` to ``u_band1`` and of
``u_band2`` to ``u_band3``, their buffers and diodes, and the clock entries
of ``u_band1`` and ``u_band3`` lie. The row channel carries the scan hops,
the scan enable, the partitions' band numbers and the clock trunk, and keeps
a partial blockage until placement ends.

10.4 Pins
---------

Every port lies on the west edge, below the SRAMs, so that no port wire
crosses an SRAM. The spans count from the south row's south edge
(7.56 um).

==================================  =====================  ==================================
Ports                               Span (um)              Reason
==================================  =====================  ==================================
``scan_en``, ``scan_in``,           600 to 790             12.0 ns budget, ``scan_en``
``scan_out``                                               over five periods
``det_*``                           800 to 1,030           level with the combiner
``clk``                             1,045                  highest point below the SRAMs
``rst_n``                           within 20 of ``clk``   beside the clock
``acq_*``                           1,070 to 1,240         below ``u_bpw``, at the receiver
==================================  =====================  ==================================

The ``det_*`` pins move from the east edge to the west edge because the
combiner, which drives and takes them from registers, now lies in the west
strip. The budgets count from the registers' mean clock arrival, so the
4.0 ns budget leaves 8.0 - 4.0 - 0.25 = 3.75 ns for the register, the wire
and the port buffer, and sign-off times every ``det_*`` port at both
corners (runs/szd_top_2x2_03.rst).

10.5 Clock tree
---------------

``clk`` enters on the west edge at 1,052.52 um, the highest point below the
SRAMs, since they cover the west edge from 1,262 um up. The tree builder
takes the root up the strip to the row channel and east along it to its
crossing with the column channel, the middle of the die. From there one branch returns west along
the row channel to the west strip's flops and ``u_band0``'s clock pin, and
one runs east, which turns north up the column channel to ``u_band1``, south
down it to ``u_band3`` and on east along the row channel and down the east
strip to ``u_band2``. The tree builder reached ``u_state1``'s clock pin through two buffers
that drive nothing else, which clocked it 0.38 ns after its read
registers, so after the tree only the last buffer before each SRAM clock
pin is kept. One buffer stands before each partition's ``clk`` pin,
outside the edge that carries it (west in R0, east in R180), which delays the
four partitions alike. The tree is built with the row top's settings (leaf
clusters of 8, 0.10 ns target skew for the top's part) and must keep these
figures, at both corners, in flat timing with both levels' parasitics:

=============================================  ========
Figure                                         Limit
=============================================  ========
between the partitions' clock pins             0.2 ns
between the port registers of each hop         0.3 ns
skew over every flip-flop                      0.6 ns
insertion delay inside a partition             2.7 ns
insertion delay from the root to any flop      5.1 ns
=============================================  ========

10.6 Scan
---------

The chains keep their order through partitions 0 to 3. Each chain enters
through a top flip-flop beside ``u_band0``'s scan pins and a select on
``scan_en``, crosses the row channel from ``u_band0`` to ``u_band1``, from
``u_band1`` to ``u_band2`` (about 840 um, since R180 puts ``u_band2``'s scan
pins at its east end) and from ``u_band2`` to ``u_band3``, and ends in the
top's own segment in the west strip. Spare flip-flops are stitched with the
other top flip-flops by location.

10.7 Power grid
---------------

The grid is the row top's. TopMetal2 straps cross the whole die and join each
partition's TopMetal1 supply pins through a via array in either orientation.
Those pins are 19 stripes a net, each from 3.56 to 1,455.52 um above the
partition's south edge, so R180 maps them onto stripes of the same length.
TopMetal1 sets stand in the strips and in the middle of the column channel,
at the row top's pitch and offset from the channel, and a routing blockage
keeps the top's TopMetal1 off the partitions. The IR drop analysis takes its
sources as for the row top.

10.8 Spare cells
----------------

The derivative carries spare cells, so that a later change can be made in
metal only. A group holds the cells below, with every gate input tied low
and each flop's reset tied high, and no tie cell drives more than 7 inputs
(the kit's fanout limit of 8 less one). Spare flops take the clock before
the tree is built and the scan enable, so that the tree and the chains take
them with the other flops.

===================  =====  ============================
Master               Count  Function
===================  =====  ============================
``sg13g2_inv_2``     2      inverter
``sg13g2_nand2_2``   2      NAND2
``sg13g2_nor2_2``    2      NOR2
``sg13g2_a21oi_2``   1      AOI21
``sg13g2_o21ai_1``   1      OAI21
``sg13g2_mux2_2``    1      MUX2
``sg13g2_xor2_1``    1      XOR2
``sg13g2_buf_4``     2      buffer
``sg13g2_sdfrbp_1``  2      scan flip-flop with reset
``sg13g2_tielo``     4      ties for 25 inputs
``sg13g2_tiehi``     1      ties for 2 resets
===================  =====  ============================

The row top's final layout holds 25,574 top cells, and 1% of that is 256.
A group has 14 functional spares and 5 ties, so 17 groups give 238
functional spares (0.9%) and 323 cells in all. Fourteen groups stand on a grid of 2 columns by 7 rows
over the west strip's cells (185 x 422 um), so that every cell of the strip
lies within about 230 um of a group. Groups whose centre falls on an SRAM
move east into the column beside it. Two groups stand in the east strip,
level with each row's side pins, and one at the crossing of the channels.
Every group is fixed before global placement and named ``spare_gNN_*``.

11. Offset ECO on the 2x2 derivative
====================================

Offset persistence (HOLD, ONSET bit 4) is made in metal only on the 2x2
derivative's routed layout of release 1.4. Its function is given in the
offset section of the interface specification and in
``eco/offset/01-rtl.patch``. No cell is added, removed, moved or resized.
The new logic takes spare cells of section 10.8, and every other wire stays
as released.

11.1 Logic by unit
------------------

The new logic is mapped by hand onto nets of the derivative's routed
netlist in ``eco/offset/cones.txt``, and the equivalence proof of the ECO
netlist against the patched RTL checks the mapping. The table below gives
the new logic of each unit and the spares that it takes.

===================  =============================================  ==============================
Unit                 New logic                                      Spares
===================  =============================================  ==============================
Configuration        HOLD flop, loaded on an ONSET write and        3 NAND2, 1 inverter, 1 AOI21,
                     cleared by reset through its data, and the     1 scan flop
                     bit 4 read-back term
Chain transmitter    HOLD in address bit 5 of the thresholds beat   2 NOR2, 1 inverter
Combiner, HOLD       beat register of bit 5 and the frame's HOLD,   1 MUX2, 2 scan flops
                     loaded with ONSET
Combiner, alarm      an unfinished offset run keeps the alarm       2 NAND2
Combiner, run count  the offset run takes the onset run's place     3 NOR2, 1 NAND2, 1 MUX2
                     while the alarm is high
===================  =============================================  ==============================

Every term is added where the onset design's matching term already meets
its neighbours, so that the old gates stay and only their inputs move. The
configuration's write and keep selects (write, not reset and no write, not
reset) feed the HOLD flop exactly as they feed ONSET bits [3:0], whose
flops also have their asynchronous reset tied off, so the synchronous reset
lies in the flop's data. The combiner's two flops have no reset, as the
combiner's ONSET copy has none, because no frame is judged before its
thresholds beat loads them. The alarm's term enters the gate that passes
the alarm's low state to the THR_OFF comparison, which keeps the
comparators' paths unchanged. The run count's term enters after the onset
condition, through a MUX2 whose select is low for a frame with the alarm
high, HOLD set, the run short of ONSET, a chained score in and no reset.
That select comes from flops and the reset, and takes two gates (a NOR2
for the alarm, HOLD and run, a NAND2 with the chained score and reset).

The spare flops keep their clock leaves, scan inputs and scan enables, and
their Q outputs stay on their scan nets, which gain the new loads. The
transmitter also takes the HOLD flop's inverted output, which was free.

11.2 Spare groups
-----------------

``scripts/offset_changes.py`` takes, in the file's order, the free spare of
the right master nearest to the pins that a cell connects to, by Manhattan
distance to the pins' centres. It then moves or swaps spares of one master
while the sum of those distances falls, a cell on a late path counting four
times. A spare is not taken if one of the pins that it would use has every
Metal1 rectangle under another net's Metal2, where no via can land: trial
routes (run 2) left a short at the AOI21's inner input pin in groups 3
and 2. On the released layout the rule leaves out 55 spares.
``spare_g00_12``, the budget reference of the sign-off constraints, is
reserved by name and keeps every pin and net. The generator's choice is
below, with the longest distance from each spare to a pin that it
connects to.

==============  ======  ================  =====  ========
Cell            Master  Spare             Group  Reach um
==============  ======  ================  =====  ========
run_low         NOR2    ``spare_g03_5``   g03    214
run_next        MUX2    ``spare_g03_8``   g03    217
run_valid       NOR2    ``spare_g03_4``   g03    255
run_offset      NOR2    ``spare_g02_5``   g02    395
run_offset_n    NAND2   ``spare_g03_3``   g03    176
cmb_beat        flop    ``spare_g05_12``  g05    276
cmb_load        MUX2    ``spare_g05_8``   g05    626
cmb_hold        flop    ``spare_g04_13``  g04    152
alarm_run       NAND2   ``spare_g02_2``   g02    634
alarm_keep      NAND2   ``spare_g03_2``   g03    221
cfg_write       NAND2   ``spare_g05_2``   g05    208
cfg_keep        NAND2   ``spare_g04_3``   g04    59
cfg_next        NAND2   ``spare_g04_2``   g04    188
cfg_hold        flop    ``spare_g04_12``  g04    154
cfg_term_n      INV     ``spare_g04_1``   g04    172
cfg_term        AOI21   ``spare_g04_6``   g04    126
tx_select       NOR2    ``spare_g05_4``   g05    137
tx_term_n       INV     ``spare_g05_0``   g05    131
tx_term         NOR2    ``spare_g05_5``   g05    100
==============  ======  ================  =====  ========

Groups 2 to 5 give 2, 5, 6 and 6 spares and keep 12, 9, 8 and 8
functional spares. The long reaches are on early paths, the HOLD load and
the alarm's terms.

11.3 Nets
---------

The change list moves 60 pins: 36 spare inputs leave their tie nets, 17
spare outputs (one of them a flop's inverted output) drive new nets, and 7
pins of existing gates move to new nets (the four loads of the onset
condition, the alarm gate, the read-back NAND4 and the transmitter's bit 5
gate). The generator counts 50 touched nets, and all of them are routed
again: the 17 new nets, 13 tie nets that lose inputs, and 20 existing nets
that gain a load, 4 of which also lose one. The estimate of nets rerouted
is therefore 50. The layout has no metal fill, and the filler cells stay.

11.4 Routing
------------

The touched nets are routed on Metal1 to Metal4, with every other net's
wiring held as fixed shapes, so that no other wire can move. The combiner's
beat register reads ``u_band3``'s chain address bit 5 (net ``_0637_``),
an output with no load and no wire in the release, whose only pin shape
lies on Metal5. That net is routed in a pass of its own on Metal1 to
Metal5, with the first pass's wires held too, so Metal5 and Via4 change on
it alone. TopMetal1 and TopMetal2 do not change.

No diode can be added, so the antenna check of the flow and of sign-off
judges the rerouted nets as routed. The Metal5 net's driver pin carries
diffusion on Metal5, the layer on which the wire reaches it.

Hold is judged at the fast corner on the ECO's extracted layout. Every new
path through a spare must keep sign-off's hold goal of 0.1 ns. If one
misses it, a free buffer of the nearest group goes into it.

12. 150 MHz grade
=================

The grade runs release 1.2's partition and row top at 6.666 ns in ``func``,
as ``szd_band_150`` and ``szd_top_150``. It is built from the same RTL files
with the macro ``SZD_GRADE_150``, which the grade's design files and flow
set, so the 125 MHz netlists do not change. ``LANES`` stays 10, and the 23
SRAMs, the partition's outline and pins, the row top's floorplan and the
shift mode stay as released. Grade run 1 is the first build of the
unchanged RTL at 6.666 ns (commit ``cc2264d``), and grade run 2 the build
with the changes of section 12.4 (commit ``8de1dd2``). Their records are
``runs/grade_150_01.rst`` and ``runs/grade_150_02.rst``.

12.1 SRAM reads
---------------

The read budget is the macro's clock to ``A_DOUT`` at the slow corner with
the 5% derate, plus the read register's setup (0.22 ns), the 0.25 ns
uncertainty and the grade's +0.1 ns slack goal. The table gives what is left
at 6.666 ns, and the placed slack of each read in one cycle in grade run 1.

==========  ===================  =======  =======  ===========================
Macro       Clock to ``A_DOUT``  Budget   Left     Placed slack, one cycle
==========  ===================  =======  =======  ===========================
256x16      4.99 to 5.13 ns      5.96 ns  +0.71    +0.543 (``u_bpw``)
256x64      5.15 to 5.29 ns      6.12 ns  +0.54    +0.669 (``u_hist0`` to 3)
512x64      6.42 to 6.60 ns      7.50 ns  -0.83    -0.668 (``u_pairw``),
                                                   -0.672 (``u_state1``)
==========  ===================  =======  =======  ===========================

Read data is registered at the macro pins, so no logic change can help a
512x64 read. Each one becomes a two-cycle read, the fallback of section 4,
with a multicycle path of 2 for setup and 1 for hold from the macro's clock
pin in the grade's constraints. The read register loads only at the second
edge after the read access, and the macro takes no access at the edge in
between. An assertion in the RTL that owns each macro's port checks both
rules, and that the register loads at no other time, in every testbench run
with ``scan_en`` low and outside reset. The clock tree stays balanced, so
the skew is measured as at 125 MHz, over every flop and SRAM clock pin.

The macro's Liberty gives no cycle time beyond a 0.4 ns minimum pulse on
``A_CLK``. The plan therefore rests on the kit's simulation model for two
assumptions: an edge with ``A_MEN`` low neither accesses the array nor
changes ``A_DOUT``, and the macro can take an access, read or write, at
every edge at 6.666 ns, as long as a read's data is not used before the
second edge.

``u_pairw``'s weight reads are prefetches, which can wait a cycle at no
cost (section 3.1). A configuration access can reach the port in the cycle
after a read, because the partition's chain beats have no ready and can
come on consecutive cycles. Such accesses wait in a queue of four, in
arrival order, which covers a run of eight own configuration beats on
consecutive cycles. The top sends at most one configuration beat every four
cycles, so the queue holds at most one there.

The state SRAMs do not fit the same way. At 125 MHz each channel and band
takes one read and one write of each state SRAM in two cycles, so both are
busy on every cycle of a beat (section 3.3). A two-cycle read with no
access in between occupies two edges, so a read and a write need three
edges in any order, and 8 channel and band pairs need 24. The grade's
spectral unit therefore issues one channel and band every three cycles, and
a sample beat takes 24 cycles instead of 16. The cycle table is below, with
slot 0 the issue cycle.

=====  ====  =================  =================  ===========================
Cycle  Slot  ``u_state0``       ``u_state1``       Filter datapath
=====  ====  =================  =================  ===========================
D      0     issue
D+1    1     read presented
D+2    2     no access          read presented
D+3    0     read loaded        no access
D+4    1     data valid         read loaded        stage 1 products
D+5    2                        data valid         stage 2 products, u' v'
D+6    0     write presented                       s' t', products held
D+7    1                        write presented    s' t' out
=====  ====  =================  =================  ===========================

The receiver holds a sample beat until the last issue has read it, and
``acq_ready`` stays low while the spectral unit is busy, as the flow control
rule of the interface specification requires. One sample beat is accepted
every 24 cycles at most, against the stated rate of one every 977 cycles at
125 MHz (1,172 at 150 MHz for the same sample rate). The spectral clock gate
runs 40 cycles after an isolated beat, within the testbench's 48. The
detection latency grows by 8 cycles for the frame's last beat. The
interface specification gives these rules in its section on the grade.

12.2 SRAM input pins
--------------------

The table gives the setup and hold of the SRAM input pins from the kit's
Liberty, in ns, for data and clock slews up to 0.2 ns.

=====================  ==============  ==============  ============  ============
Pins                   Setup, slow     Setup, fast     Hold, slow    Hold, fast
=====================  ==============  ==============  ============  ============
``A_ADDR``             -0.91 to -0.42  -0.32 to -0.09  0.52 to 1.02  0.19 to 0.43
``A_DIN``, ``A_BM``    -0.99 to -0.65  -0.33 to -0.17  0.76 to 1.11  0.27 to 0.43
(512x64, 256x64)
``A_DIN``, ``A_BM``    -0.68 to -0.40  -0.21 to -0.08  0.50 to 0.79  0.18 to 0.32
(256x16)
``A_WEN``, ``A_MEN``   0.14 to 0.61    0.05 to 0.30    0.20 to 0.54  0.07 to 0.27
``A_REN``              -0.24 to 0.28   -0.09 to 0.17   0.24 to 0.57  0.08 to 0.28
=====================  ==============  ==============  ============  ============

Setup is below zero on the address, data and mask pins, so those paths keep
most of the period. Hold binds instead, and it does not change with the
period. At 125 MHz the worst hold at sign-off was on these pins (+0.144 ns on
``u_pairw``'s ``A_WEN``, +0.138 ns on ``u_state1``'s ``A_REN``). The grade
keeps the flow's 0.1 ns hold margin into the SRAMs. In grade run 2 the SRAM
input class holds +0.150 ns in the partition and +0.146 ns at the top at the
fast corner, on the final databases.

12.3 Path classes
-----------------

The table gives the worst setup slack of each path class in ns, after
placement with ideal clocks and on the final database with extracted
parasitics and propagated clocks, with the 512x64 reads timed in one cycle.
``make path-classes-150`` writes the reports, with hold and endpoints.

==========================================  ==========  ==========  ==========
Class                                       Run 1,      Run 1,      Run 2,
                                            placed      final       final
==========================================  ==========  ==========  ==========
Partition, 512x64 read in one cycle         -0.668      -0.440      -0.473
Partition, 256x64 reads                     +0.669      +0.687      +0.654
Partition, lane products                    +0.533      +0.302      +0.311
Partition, lane accumulate and result       +0.541      +0.397      +0.305
Partition, scorer                           +0.572      +0.389      +0.332
Partition, row register and crossbar        +1.048      +1.018      +0.940
Partition, chain and score inputs           +0.876      +0.663      +0.375
Partition, chain and score outputs          +1.227      +0.467      +0.381
Partition, reset                            +0.592      +0.428      +0.729
Top, 512x64 read in one cycle               -0.672      -1.023      -0.729
Top, 256x16 read                            +0.543      +0.443      +0.728
Top, filter datapath                        +0.379      +0.191      +0.102
Top, phasor                                 +0.467      +0.341      +0.300
Top, band power                             +0.520      +0.443      +0.270
Top, combiner and ``det_ready``             +0.263      +0.121      +0.086
Top, acquisition inputs                     +0.569      +0.347      +0.474
Top, ``acq_ready``                          +2.288      +1.559      +2.095
Top, detection outputs                      +1.327      +1.327      +0.978
Top, reset                                  +0.636      +0.581      +0.657
Top, into the partitions                    +0.729      +0.582      +0.878
==========================================  ==========  ==========  ==========

In grade run 1 only the 512x64 reads fail, and every other class meets the
+0.1 ns goal after placement with at least 0.16 ns to spare. In grade run 2
the flow reads the combiner's ``det_ready`` path at +0.086 ns, under the
goal, where sign-off reads the top's worst setup at +0.142 ns on the same
database. The flow's slacks ran 11 and 56 ps under sign-off's at the top in
the two runs. Timed as two-cycle paths, the 512x64 reads of grade run 2 keep
+6.193 ns (``u_pairw``) and +5.937 ns (state SRAMs) of setup and +2.115 and
+2.208 ns of hold.

12.4 RTL changes
----------------

The figures call for the two-cycle reads alone, in ``szd_pair_weights`` and
``szd_spectral`` with its filter datapath and the receiver's beat hold. The
candidates below were weighed against their report lines of grade run 1.

===========================================  =============================================
Candidate                                    Grade run 1, final database
===========================================  =============================================
Row operand copy or product stage            lane products +0.302 ns,
                                             ``g_lane[2].u_lane.product_qi[14]``
Lanes' accumulate control                    +0.397 ns,
                                             ``g_lane[7].u_lane.accumulator_re[20]``
Filter datapath after the state reads        +0.191 ns,
                                             ``u_spectral.u_datapath.imag_high[23]``
``det_ready`` into the record queue          +0.121 ns, ``u_combiner.det_valid``
``acq_valid`` and other inputs               +0.347 ns, ``u_receiver.next_index[0]``
Reset                                        +0.428 ns (partition), +0.581 ns (top)
===========================================  =============================================

None of them is made. The ``det_ready`` path has the least margin, because
its 4.0 ns input budget leaves 2.42 ns for the queue's logic. A restructure
that lets ``det_ready`` select the queue's next state last was tried and
dropped, because the placement it led to left the top at -0.030 ns
(``runs/grade_150_03.rst``).

The table gives each change's registers and clock gates, its area from
synthesis, and its energy a cycle.

==========================  ======  =====  =========  ====================================
Change                      Flops   Gates  Area um2   Energy a cycle
==========================  ======  =====  =========  ====================================
Pair-weight two-cycle read  +180    +5     +11,660    queue entries load only on a held
and queue, each partition                             access, and 8 flops run with the
                                                      clock, about 0.5 pJ a cycle
Spectral three-cycle slot   +2      +2     about 150  the state read registers load once a
and beat hold                                         slot instead of every cycle, so
                                                      fewer loads than at 125 MHz
==========================  ======  =====  =========  ====================================

The partition's free area under the 0.50 mm2 ceiling was 0.0016 mm2, so the
queue takes the partition past it (0.5158 mm2 placed in grade run 2). The
ceiling only kept the top under 7 mm2, and the grade keeps the outline, so
the abstract comparison (``make lef-compare-150``) and the floorplan
check's region densities hold instead, and the utilization is recorded
(65.0% in grade run 2, against 62% at 125 MHz).

12.5 Budgets and clocking
-------------------------

The top's port budgets are the limits': acquisition 3.2 ns and detection
4.0 ns as at 125 MHz, reset and scan 3.3 ns (half the period), and 12.0 ns
in ``shift``. The partition's grade budget keeps 2.75 ns inside the
partition on each side of a hop, as the 125 MHz budget does (section 6.2).
The chain bus and score chain get 3.666 ns of input and output delay, and
reset, band tie-off and scan 3.3 ns. Outputs keep the -0.3 ns hold bound. A
hop is then bounded as below.

==================================  ========
Part                                Time
==================================  ========
output path in partition k          2.75 ns
wire across the 30 um channel       0.20 ns
input path in partition k+1         2.75 ns
skew between the two                0.60 ns
uncertainty                         0.25 ns
total                               6.55 ns
==================================  ========

The clock latency budget is unchanged: 2.4 ns for the top's branch to a
partition's ``clk`` pin and 2.7 ns inside the partition, 5.1 ns from the
root. The -0.3 ns hold bound covers the skew between the port registers of
a hop, which the clock figures hold to 0.3 ns. Flat timing of grade run 2
measured 0.157 ns at most, every hop at +2.096 ns of setup or more and
+0.238 ns of hold.

12.6 Power and energy
---------------------

The sign-off workload has the same cycle count in both grades, so its
energy follows the energy a cycle, and the power rises with the clock. At
125 MHz the partition takes 50.81 mW over 7,645,640 ns (388,491 nJ, 0.4065
nJ a cycle, 0.007 mW of leakage). At 150 MHz the same work takes 6,370,730
ns, and the estimate is 50.81 x 1.2 = 61.0 mW and 388,491 nJ, plus the
changes of section 12.4. The queue's 8 free-running flops add about 0.5 pJ
a cycle, 478 nJ a partition over the workload's 955,705 cycles. The workload keeps its
beat spacing in cycles, so at 150 MHz it brings samples 1.2 times as fast as
the stated rate. The energy of a frame at the stated rate is not measured. The whole design is
estimated the same way at 1,751,943 nJ. The goals, 1.15 times release
1.2's energy (446,765 nJ for the partition, 2,014,734 nJ for the whole
design), leave 58,274 nJ a partition, 0.061 nJ a cycle or 9.1 mW at 150
MHz. A register clocked at lane rate costs about 10 uW, so the changes use
a small part of it. The partition's trial sign-off of grade run 1 read
61.55 mW and 392,095 nJ (+0.9%).

..
   ===========================================================================
   releases.rst
   Release history of the SZD detector
   ===========================================================================

===================
SZD release history
===================

Each release section below gives what the README said of that release while
it was the current one, newest release first. The records of the release
runs lie beside this file as ``release_1_0.rst`` to ``release_1_6.rst``.

1. Release 1.6: 150 MHz grade
=============================

Release 1.6 is commit ``5472106`` (``runs/release_1_6.rst``). It adds the
150 MHz grade of release 1.2's function as ``szd_band_150`` and
``szd_top_150``, built from the same RTL with two-cycle reads of every
512x64 SRAM (plan, section 12), in release 1.2's partition outline and
pins and the row top's floorplan. From one clean checkout of it, with
``build/`` linked to an empty folder, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt every level and gave SIGNOFF PASS for all
seven configurations, with every goal and every own script passing (14,470
s). It added the grade's rows to ``runs/signoff.csv`` and left the others
as they were, and found the five released GDS files byte-identical to
their releases (``make released-gds``). ``make handoff`` and ``make
handoff-check`` then passed on 77 files. ``signoff run ... --release`` on
the seven configurations, each with its own ``--out``, gave SIGNOFF PASS
(1,137 s, 1,237 s, 2,196 s, 1,657 s, 1,348 s, 1,091 s, 984 s), and ``signoff lock`` gave LOCK PASS on 10 files. CI on
``5f7aeb2``, which adds the recorded ``runs/signoff.csv``, passed in 2,962
s.

The grade meets its goals of +0.1 ns: partition setup +0.368 ns and hold
+0.134 ns, top setup +0.142 ns and hold +0.140 ns at sign-off, flat timing
+0.068 ns and +0.128 ns. Its workload energy is 388,990 nJ (partition) and
1,739,950 nJ (whole design), under 1.15 times release 1.2's.

To repeat the release, run the following from a clean checkout of
``5472106`` with ``build/`` linked to an empty folder::

    make signoff SIGNOFF_FLAGS=--record && make handoff && make handoff-check
    for name in szd_band szd_band_150 szd_top_2x2_offset szd_top_onset \
                szd_top_2x2 szd_top_150 szd_top; do
      signoff run signoff/$name.toml -j 6 --release --out build/so/rel_$name
    done

2. Release 1.5: offset ECO on the 2x2 derivative
================================================

Release 1.5 is commit ``27381cf`` (``runs/release_1_5.rst``). From one clean
checkout of it, with ``build/`` linked to an empty folder, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt every level, both ECOs and the derivative
and gave SIGNOFF PASS for ``szd_band``, ``szd_top``, ``szd_top_onset``,
``szd_top_2x2`` and ``szd_top_2x2_offset``, with every goal and every own
script passing (12,502 s). It left ``runs/signoff.csv`` byte-identical to
the committed file, and the four released GDS files byte-identical to their
releases (``make released-gds``). ``make handoff`` and ``make
handoff-check`` then passed on 58 files. ``signoff run ... --release`` on
the five configurations, each with its own ``--out``, gave SIGNOFF PASS
(1,569 s, 1,796 s, 2,418 s, 2,899 s, 2,423 s), and ``signoff lock`` gave
LOCK PASS on 39 files. CI on ``27381cf`` passed in 3,027 s. An earlier
release run, from ``2f6406a``, stopped at its last line on a script fault
that ``cd5c127`` and ``5efad28`` fix, and the record says so.

To repeat the release, run the following from a clean checkout of
``27381cf`` with ``build/`` linked to an empty folder::

    make signoff SIGNOFF_FLAGS=--record && make handoff && make handoff-check
    for name in szd_band szd_top szd_top_onset szd_top_2x2 szd_top_2x2_offset; do
      signoff run signoff/$name.toml -j 3 --release --out build/so/rel_$name
    done

CI (``.ci/run``, which calls ``make ci``) on clean clones with an empty HOME
passed on ``2f6406a`` in 2,646 s, on ``cd5c127`` in 2,500 s and on
``27381cf`` in 3,027 s, with runs of the release beside the first two. For
the offset ECO it runs sign-off's lock, design and bench checks on the
offset design, the ECO's stages on the derivative that CI builds, sign-off's
frozen check, the equivalence of the ECO netlist with its fault case, the
spare check with its fault case and the mask comparison with its fault
case. ``make signoff`` adds the ECO's whole sign-off, the patched bench, the
record equality with the onset design, the offset mutants, scan shift, flat
timing, the clock figures, ``scan_en`` arrival and power by unit beside the
derivative.

The offset design adds offset persistence. With ``HOLD`` (bit 4 of
``ONSET``) set, the alarm falls only after ``ONSET`` consecutive frames
below ``THR_OFF`` (interface specification, section 1.11). It is built in
metal only on the 2x2 derivative's routed layout of release 1.4, whose GDS
the ECO stage first compares with release 1.4's. No cell is added, removed,
moved or resized. Instead, 19 spare cells (16 gates and 3 flip-flops in
groups 2 to 5 of the west strip) take the new logic, and 60 pins move. The
RTL, model and testbench change is in ``eco/offset/``, applied after
``eco/onset/`` to a copy under ``build/offset``. The mapping onto the spares
is ``eco/offset/cones.txt``, from which ``scripts/offset_changes.py`` writes
the change list. The stages (``flow/szd_top_2x2_offset/``,
``mk/offset.mk``) wire a copy of the released database, route the touched
nets with every other net held as fixed shapes, and splice the new wires
into the DEF. The plan is section 11 of ``doc/plan.rst``, its review section
8 of ``doc/design_review.rst``, the sign-off configuration
``signoff/szd_top_2x2_offset.toml`` and the records
``runs/offset_eco_01.rst`` to ``runs/offset_eco_06.rst``. The picture
``doc/szd_top_2x2_offset_west.png`` shows the ECO's west strip with the used
spares and rerouted nets marked.

The table sets the offset ECO beside the 2x2 derivative.

====================================  ==================  ==================  ==================
Figure                                2x2 derivative      Offset ECO          Goal or limit
                                      (release 1.4)       (release 1.5 run)
====================================  ==================  ==================  ==================
Setup / hold WNS, sign-off            +0.309 / +0.128 ns  +0.309 / +0.128 ns  >= +0.3 / +0.1 ns
Cells added, removed, moved, resized  \-                  0, 0, 0, 0          0 each
Nets rerouted                         \-                  49 (estimate 50)    recorded
Power, typical, sign-off workload     212.370 mW          212.371 mW          <= 221.0 mW
IR drop, worst rail                   0.129%              0.129%              <= 1.5%
Wire length                           1,532,111 um        1,537,277 um        recorded
Flat setup / hold WNS                 +0.329 / +0.089 ns  +0.246 / +0.089 ns  >= 0
Skew every flop, slow / fast          0.545 / 0.208 ns    0.545 / 0.208 ns    <= 0.6 ns
Scan chains                           4,534 to 4,539      4,534 to 4,539      unchanged
                                      flops               flops
Spares used / left                    0 / 323             19 / 304            recorded
====================================  ==================  ==================  ==================

The ECO's figures are those of the release run of ``27381cf``, whose ECO
layout is byte-identical to ECO run 6's (``runs/offset_eco_06.rst``).

Nine masks change, Metal1 to Metal5 and Via1 to Via4 (``make
mask-xor-offset``). Every layer below Metal1, Cont, TopVia1, TopMetal1 and
TopMetal2 is unchanged. Metal5 and Via4 change on one net only, because the
combiner's new read of ``u_band3``'s chain address bit 5 reaches a pin that
lies only on Metal5 (``offset_metal5``).

Closed for the ECO are its whole sign-off with the goals (cells added,
removed, moved and resized 0, power, setup and hold margins), the frozen
check on the derivative's routed DEF (ports, pins, pin order, outline, base
layers, clock tree, TopMetal1 and TopMetal2), the equivalence of the ECO
netlist with the unused spares tied, scan shift through every chain at
unchanged lengths, flat and hop timing, the clock figures, ``scan_en``
arrival, the four-state run, the patched bench (30 runs) and the record
equality with the onset design at ``HOLD`` 0, the offset mutants, the spare
check by group, the mask comparison, power by unit beside the derivative
and the ECO's hand-off set. Open are the items ``offset_metal5``,
``offset_flat_setup``, ``offset_equal_streams``, ``offset_antenna_by_hand``
and ``offset_order`` in ``signoff/pending``, and the derivative's own.

3. Release 1.4: 2x2 derivative
==============================

Release 1.4 is commit ``7cf9216``. From one clean checkout of it, with
``build/`` linked to an empty folder, ``make signoff SIGNOFF_FLAGS=--record``
rebuilt every level, the ECO and the derivative and gave SIGNOFF PASS for
``szd_band``, ``szd_top``, ``szd_top_onset`` and ``szd_top_2x2``, with every
goal and every own script passing (4,650 s), and left ``runs/signoff.csv``
as committed. Release 1.2's and the ECO's rebuilt GDS files are
byte-identical to release 1.3's run (``make release-1-2-gds``). ``make
handoff`` built the package and its manifest check passed (47 files).
``signoff run ... --release`` on the four configurations, each with its own
``--out``, gave SIGNOFF PASS against ``runs/signoff.csv`` (1,439 s, 1,512 s,
2,038 s and 2,116 s, side by side). The record is ``runs/release_1_4.rst``,
with the excerpts ``runs/*_signoff_release_1_4.json`` and
``runs/*_signoff_full_{12,13,3,2}.json``.

To reproduce the release, run the following from a clean checkout of
``7cf9216`` with ``build/`` linked to an empty folder::

    make signoff SIGNOFF_FLAGS=--record && make handoff && make handoff-check
    for name in szd_band szd_top szd_top_onset szd_top_2x2; do
      signoff run signoff/$name.toml -j 3 --release --out build/so/rel_$name
    done

CI (``.ci/run``, which calls ``make ci``) on a clean clone of ``7cf9216``
with an empty HOME passed in 1,576 s, with the release's ``make signoff``
running beside it. For the derivative it runs sign-off's lock, design and
bench checks, the whole flow to GDS, sign-off's early check of the
placement, the floorplan check with its fault layout, equivalence, scan
shift, flat and hop timing, the clock figures and ``scan_en`` arrival, and
the fault cases of the equivalence and clock figures. ``make signoff`` adds
the derivative's whole sign-off (DRC, LVS, IR drop, power, timing at every
corner, gate and mutant simulation, the goals), the four-state run and
power by unit.

The derivative places release 1.2's hardened partition as two rows of two
in a 2,330.88 x 2,963.52 um die (6.908 mm2, 1.271 times taller than wide),
with the onset ECO's function, netlist, ports, budgets and constraints. The
north row (``u_band0``, ``u_band1``) stands in R0 and the south row
(``u_band2`` east, ``u_band3`` west) in R180, so that the chain snakes from
the west strip through the four partitions and back. The west strip holds
every top unit and the three SRAMs, and every port lies on the west edge.
17 groups of spare cells (238 functional spares and 85 ties, named
``spare_gNN_*``) are placed for later metal-only changes. The plan is
section 10 of ``doc/plan.rst``, its review section 7 of
``doc/design_review.rst``, the flow ``flow/szd_top_2x2/`` and
``mk/top_2x2.mk`` (the row top's stage scripts with the derivative's
settings), and the sign-off configuration ``signoff/szd_top_2x2.toml``. The
picture of the 2x2 derivative is ``doc/szd_top_2x2_layout.png``.

The table sets the 2x2 derivative beside the row top.

=====================================  ====================  ====================  ================
Figure                                 Row top               2x2 derivative        Goal or limit
                                       (release 1.2)         (release 1.4)
=====================================  ====================  ====================  ================
Die, aspect                            6.790 mm2, 3.00 wide  6.908 mm2, 1.271      <= 7 mm2, <= 1.4
                                                             tall                  either way
Setup WNS, sign-off / flat             +0.477 / +0.370 ns    +0.309 / +0.329 ns    >= +0.3 ns
Hold WNS, sign-off / flat              +0.136 / +0.136 ns    +0.128 / +0.089 ns    >= +0.1 ns
Power, typical, sign-off workload      212.20 mW             212.37 mW (spares     <= 221.0 mW
                                                             0.183 mW)
IR drop, worst rail                    0.129%                0.129%                <= 1.5%
Wire length                            1,355,609 um          1,532,111 um          recorded
                                                             (+13.0%)
Top placed cells                       25,574                26,012, of which 323  recorded
                                                             spare
Skew every flop, slow / fast           0.528 / 0.234 ns      0.545 / 0.208 ns      <= 0.6 ns
Partition clk pins apart, slow / fast  not judged            0.049 / 0.024 ns      <= 0.2 ns
Hop port register skew, worst          0.237 ns              0.205 ns              <= 0.3 ns
Insertion, root / in partition         2.594 / 1.480 ns      2.779 / 1.481 ns      <= 5.1 / 2.7 ns
Hops, setup slow / hold fast, worst    +3.670 / +0.239 ns    +2.318 / +0.368 ns    >= 0
Scan chains                            4,522 to 4,526 flops  4,534 to 4,539 flops  every flop
=====================================  ====================  ====================  ================

The derivative's figures are those of the release run of ``7cf9216``, whose
layout is byte-identical to derivative run 3's (commit ``6190b43``,
``runs/szd_top_2x2_03.rst``). The row top's are release 1.2's, which the
release run rebuilt byte for byte. The extra wire is mostly the east hop
(113 nets of about 890 um) and the taller west strip.

Closed for the derivative are sign-off with its goals and the aspect goals,
equivalence with the spare cells tied off, scan shift, flat and hop timing,
the clock figures of plan 10.5, the four-state run, power by unit beside
the ECO top, the floorplan and scan check with its fault layout, and its
hand-off set. Open are ``derivative_setup_margin`` (9 ps over the goal),
``derivative_flat_hold`` and ``derivative_unit_places`` in
``signoff/pending``. The first two runs are recorded in
``runs/szd_top_2x2_01.rst`` and ``runs/szd_top_2x2_02.rst``.

4. Release 1.3: onset ECO
=========================

Release 1.3 is commit ``55dafbb``. From one clean checkout of it, with
``build/`` linked to an empty folder, ``make signoff SIGNOFF_FLAGS=--record``
rebuilt every level and the ECO and gave SIGNOFF PASS for ``szd_band``,
``szd_top`` and ``szd_top_onset``, with every goal and every own script
passing (3,382 s), and left ``runs/signoff.csv`` as committed. Release 1.2's
rebuilt GDS files were compared with that release's run and are
byte-identical (``make release-1-2-gds``). ``make handoff`` built the
package and its manifest check passed (38 files). ``signoff run ...
--release`` on the three configurations, each with its own ``--out``, gave
SIGNOFF PASS against ``runs/signoff.csv`` (760 s, 821 s and 1,131 s, side
by side). The record is ``runs/release_1_3.rst``, with the excerpts
``runs/*_signoff_release_1_3.json`` and
``runs/*_signoff_full_{11,12,2}.json``.

To reproduce the release, run the following from a clean checkout of
``55dafbb`` with ``build/`` linked to an empty folder::

    make signoff SIGNOFF_FLAGS=--record && make handoff && make handoff-check
    signoff run signoff/szd_band.toml -j 5 --release --out build/so/rel_szd_band
    signoff run signoff/szd_top.toml -j 5 --release --out build/so/rel_szd_top
    signoff run signoff/szd_top_onset.toml -j 5 --release --out build/so/rel_szd_top_onset

The onset design adds onset persistence. The alarm rises only after the
total has reached ``THR_ON`` in ``ONSET`` consecutive frames (interface
specification, section 1.10). It is built as a functional ECO on release
1.2's routed top. The partitions, pins, outline and power grid stay those of
release 1.2, and the checkout's ``rtl/``, ``model/``, ``tb/`` and
``constraints/`` stay release 1.2's. The RTL, model and testbench change is
in ``eco/onset/``, which make applies to a copy under ``build/onset``. The
ECO is a set of scripted stages on release 1.2's final top database
(``flow/szd_top_onset/``, ``mk/onset.mk``), signed off by
``signoff/szd_top_onset.toml`` with the release's limits, a ``[frozen]``
table and its own goals. The records are ``runs/eco_01_estimate.rst`` to
``runs/eco_04_signoff.rst``. The pictures ``doc/szd_top_onset_east.png``
and ``doc/szd_top_onset_west.png`` show the ECO top's east and west strips
with the new cells marked.

The table sets the ECO top beside the release 1.2 top.

=======================================  ==================  ==================  =================
Figure                                   Release 1.2 top     Release 1.3,        Goal or limit
                                                             ECO top
=======================================  ==================  ==================  =================
Setup WNS, sign-off / flat               +0.477 / +0.370 ns  +0.412 / +0.324 ns  >= +0.3 ns
Hold WNS, sign-off / flat                +0.136 / +0.136 ns  +0.137 / +0.136 ns  >= +0.1 ns
Cells added / removed / resized / moved  \-                  119 / 1 / 0 / 0     <= 154.5 / 1.5 /
                                                                                 recorded / 0
Nets rerouted                            \-                  391 (estimate 227)  recorded
Skew every flop / hop skew / insertion   0.528 / 0.237 /     0.528 / 0.236 /     0.6 / 0.3 /
                                         2.594 ns            2.594 ns            5.1 ns
Scan chains                              4,522 to 4,526      4,522 to 4,535      every flop
                                         flops               flops
Power, typical, sign-off workload        212.20 mW           212.31 mW           <= 221.0 mW
IR drop, worst rail                      0.129%              0.129%              <= 1.5%
=======================================  ==================  ==================  =================

The figures are those of the release run of ``55dafbb``. The ECO layout is
byte-identical to that of ECO runs 3 and 4 (``runs/eco_03_rectified.rst``
and ``runs/eco_04_signoff.rst``).

Closed are the whole sign-off of the ECO top with its goals (power, cells
added, removed and moved, timing margins), the frozen check on release
1.2's routed top, the patched bench (every release run and eight onset
runs), coverage and mutants on the ECO's configuration (sign-off's draw
caught an inversion of ``u_combiner.alarm``), the equivalence proof of the
ECO netlist against the patched RTL, flat and hop timing, clock figures,
scan shift through every chain, the floorplan and scan check and the
``scan_en`` arrival on the ECO layout, the four-state run, power by unit
(``make power-units``), the ECO's hand-off set and the byte comparison of
release 1.2's GDS. Open are the project's own items under Status in the
README.

The release 1.2 layouts and their sign-off are unchanged by the ECO, and
``make signoff`` runs the ECO after them. CI runs the ECO's bench on
sign-off, the ECO stage, the equivalence proof of its netlist, and, since
``55dafbb``, its floorplan check and the byte comparison of release 1.2's
GDS. ``.ci/run`` on a clean clone of ``d01d341`` (the release record) with
an empty HOME passed in 1,047 s with all of them.

5. Release 1.2
==============

Release 1.2 is commit ``09c254b``. It lowers active power on the sign-off
workload by clock gates on registers that load rarely, SRAM enables only for
the history banks that hold a used channel, row register banks by slot and
operand gates on lanes without a pair, and keeps function, timing and
outlines. The testbench, the reference model and the interface
specification are unchanged.

From one clean checkout of ``09c254b``, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt both levels and gave SIGNOFF PASS at both,
with the power goals and every own script passing (2,270 s), and left
``runs/signoff.csv`` as committed. ``make handoff`` built the package and
its manifest check passed (27 files). ``signoff run signoff/szd_band.toml
--release`` and ``signoff run signoff/szd_top.toml --release``, each with
its own ``--out``, gave SIGNOFF PASS against ``runs/signoff.csv`` in 570 s
and 646 s. The record is ``runs/release_1_2.rst``, with the excerpts
``runs/szd_band_signoff_release_1_2.json``,
``runs/szd_top_signoff_release_1_2.json``,
``runs/szd_band_signoff_full_10.json`` and
``runs/szd_top_signoff_full_11.json``. Its figures equal those in the table
below in every digit given.

The table sets release 1.2 beside release 1.1.

===========================================  =================  =================  ===============
Figure                                       Release 1.1        Release 1.2        Goal or limit
===========================================  =================  =================  ===============
Partition power, typical, sign-off workload  61.66 mW           50.81 mW (-17.6%)  <= 52.4 mW
Whole design's power                         260.03 mW          212.20 mW          <= 221.0 mW
                                                                (-18.4%)
Workload energy, partition / whole design    471,436 /          388,491 /          falls as far as
                                             2,146,766 nJ       1,751,943 nJ       power
Setup WNS, partition / top / flat            +0.466 / +0.486 /  +0.435 / +0.477 /  >= +0.3 ns
                                             +0.433 ns          +0.370 ns
Hold WNS, partition / top / flat             +0.144 / +0.138 /  +0.136 / +0.136 /  >= +0.1 ns
                                             +0.119 ns          +0.136 ns
Partition placed cell area                   0.4952 mm2         0.4984 mm2         <= 0.50 mm2
===========================================  =================  =================  ===============

Closed are both power goals, with the breakdown by group and by unit before
and after (``runs/power_01_baseline.rst`` to ``runs/power_03_release.rst``),
every timing margin, clock figure, outline, area and IR limit of release 1.1
kept, and a directed mutant for each clock-gate survivor of sign-off's draw.
No sign-off item is open. The project's own items are in
``signoff/pending`` and under Status in the README, and no row is a
``tool:`` row. Cell sizes on paths with slack and a leaner clock tree were
not tried.

To reproduce the release, run the following from a clean checkout of
``09c254b`` with ``build/`` linked to an empty folder::

    make signoff SIGNOFF_FLAGS=--record && make handoff && make handoff-check
    signoff run signoff/szd_band.toml -j 8 --release --out build/so/rel_szd_band
    signoff run signoff/szd_top.toml -j 8 --release --out build/so/rel_szd_top

6. Release 1.1
==============

Release 1.1 is commit ``3291dc9``. It writes each partition model on its own
corner's parasitics, reworks the top's west strip so that the top routes on
those models, starts each scan chain at a top flip-flop so that
``u_band0``'s scan inputs keep their budget, and corrects the cut resistance
that the flow's extraction used, which the trace of flat timing against
sign-off found. The RTL is unchanged.

From one clean checkout of ``3291dc9``, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt both levels and gave SIGNOFF PASS at both,
with every own script passing (2,177 s), and left ``runs/signoff.csv`` as
committed. ``make handoff`` built the package and its manifest check passed
(27 files). ``signoff run signoff/szd_band.toml --release`` and ``signoff
run signoff/szd_top.toml --release``, each with its own ``--out``, gave
SIGNOFF PASS against ``runs/signoff.csv`` in 675 s and 863 s. The record is
``runs/release_1_1.rst``, with the excerpts
``runs/szd_band_signoff_release_1_1.json``,
``runs/szd_top_signoff_release_1_1.json``,
``runs/szd_band_signoff_full_8.json`` and
``runs/szd_top_signoff_full_9.json``. Its figures equal, in every digit
given, those of the targets table that the README carried at that release.

Closed are the partition models at their own corners, with no hop more than
0.003 ns above flat timing, every partition port within its budget in both
modes, the cause of flat timing against sign-off, with the cut resistance
corrected, and the release records naming commits only. No sign-off item is
open. The project's own items are in ``signoff/pending`` and under Status
in the README, and no row is a ``tool:`` row.

To reproduce the release, run the following from a clean checkout of
``3291dc9`` with ``build/`` linked to an empty folder::

    make signoff && make handoff && make handoff-check
    signoff run signoff/szd_band.toml -j 8 --release --out build/so/rel_szd_band
    signoff run signoff/szd_top.toml -j 8 --release --out build/so/rel_szd_top

7. Release 1.0
==============

Release 1.0 is commit ``61c1101``, signed off at both levels from a clean
checkout of it, with the record in ``runs/release_1_0.rst``. Release 1.1
closes four of its open items: the partition models on nominal parasitics,
``u_band0``'s scan inputs past their budget, the untraced difference
between flat timing and sign-off, and the thin hold margins.

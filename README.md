# SZD seizure-onset detector

SZD scores phase synchrony between the 128 channels of an ECoG neural
interface in four frequency bands and sends a detection record to the
stimulation controller for every 500 Hz frame. It is built in IHP SG13G2 at
125 MHz as two levels: the partition `szd_band` (one band's phasor history,
pair sweep and score, placed four times) and the top `szd_top` (acquisition,
spectral unit, configuration, combiner), with 23 SRAMs in all.

![Top level with its four partitions](doc/szd_top_layout.png)

The design is signed off as release 1.5 (commit `27381cf`): one `make
signoff` run from a clean checkout gave SIGNOFF PASS for the partition,
release 1.2's top, the onset ECO's top `szd_top_onset`, the 2x2 derivative
`szd_top_2x2` and the offset ECO on it, `szd_top_2x2_offset`, with every
goal, and the project's own scripts passed. No sign-off item is
open; `signoff/pending` lists the project's own open items and weaknesses,
which are also given under Status. The hand-off package and its notes
(`doc/handoff.rst`) are built by `make handoff`. The tools that the project
needs, the sign-off command `signoff` among them, are listed in
`tools/README.rst`.

## Release 1.5: offset ECO on the 2x2 derivative

Release 1.5 is commit `27381cf` (`runs/release_1_5.rst`). From one clean
checkout of it, with `build/` linked to an empty folder, `make signoff
SIGNOFF_FLAGS=--record` rebuilt every level, both ECOs and the derivative
and gave SIGNOFF PASS for `szd_band`, `szd_top`, `szd_top_onset`,
`szd_top_2x2` and `szd_top_2x2_offset`, with every goal and every own
script passing (12,502 s). It left `runs/signoff.csv` byte-identical to the
committed file, and the four released GDS files byte-identical to their
releases (`make released-gds`). `make handoff` and `make handoff-check`
then passed on 58 files. `signoff run ... --release` on the five
configurations, each with its own `--out`, gave SIGNOFF PASS (1,569 s,
1,796 s, 2,418 s, 2,899 s, 2,423 s), and `signoff lock` gave LOCK PASS on
39 files. CI on `27381cf` passed in 3,027 s. An earlier release run, from
`2f6406a`, stopped at its last line on a script fault that `cd5c127` and
`5efad28` fix; the record says so.

To repeat the release, from a clean checkout of `27381cf` with
`build/` linked to an empty folder:

    make signoff SIGNOFF_FLAGS=--record && make handoff && make handoff-check
    for name in szd_band szd_top szd_top_onset szd_top_2x2 szd_top_2x2_offset; do
      signoff run signoff/$name.toml -j 3 --release --out build/so/rel_$name
    done

CI (`.ci/run`, which calls `make ci`) on clean clones with an empty HOME
passed on `2f6406a` in 2,646 s, on `cd5c127` in 2,500 s and on `27381cf`
in 3,027 s, with runs of the release beside the first two. For the offset ECO it runs sign-off's lock, design and bench
checks on the offset design, the ECO's stages on the derivative that CI
builds, sign-off's frozen check, the equivalence of the ECO netlist with
its fault case, the spare check with its fault case and the mask
comparison with its fault case. `make signoff` adds the ECO's whole
sign-off, the patched bench, the record equality with the onset design,
the offset mutants, scan shift, flat timing, the clock figures, `scan_en`
arrival and power by unit beside the derivative.

The offset design adds offset persistence: with `HOLD` (bit 4 of `ONSET`)
set, the alarm falls only after `ONSET` consecutive frames below `THR_OFF`
(interface specification, section 1.11). It is built in metal only on the
2x2 derivative's routed layout of release 1.4, whose GDS the ECO stage
first compares with release 1.4's. No cell is added, removed, moved or
resized: 19 spare cells (16 gates and 3 flip-flops in groups 2 to 5 of the
west strip) take the new logic, and 60 pins move. The RTL, model and
testbench change is in `eco/offset/`, applied after `eco/onset/` to a copy
under `build/offset`. The mapping onto the spares is `eco/offset/cones.txt`,
from which `scripts/offset_changes.py` writes the change list; the stages
(`flow/szd_top_2x2_offset/`, `mk/offset.mk`) wire a copy of the released
database, route the touched nets with every other net held as fixed
shapes, and splice the new wires into the DEF. The plan is section 11 of
`doc/plan.rst`, its review section 8 of `doc/design_review.rst`, the
sign-off configuration `signoff/szd_top_2x2_offset.toml` and the records
`runs/offset_eco_01.rst` to `runs/offset_eco_06.rst`.

![Offset ECO, west strip, used spares and rerouted nets marked](doc/szd_top_2x2_offset_west.png)

| Figure | 2x2 derivative (release 1.4) | Offset ECO (release 1.5 run) | Goal or limit |
|---|---|---|---|
| Setup / hold WNS, sign-off | +0.309 / +0.128 ns | +0.309 / +0.128 ns | >= +0.3 / +0.1 ns |
| Cells added, removed, moved, resized | - | 0, 0, 0, 0 | 0 each |
| Nets rerouted | - | 49 (estimate 50) | recorded |
| Power, typical, sign-off workload | 212.370 mW | 212.371 mW | <= 221.0 mW |
| IR drop, worst rail | 0.129% | 0.129% | <= 1.5% |
| Wire length | 1,532,111 um | 1,537,277 um | recorded |
| Flat setup / hold WNS | +0.329 / +0.089 ns | +0.246 / +0.089 ns | >= 0 |
| Skew every flop, slow / fast | 0.545 / 0.208 ns | 0.545 / 0.208 ns | <= 0.6 ns |
| Scan chains | 4,534 to 4,539 flops | 4,534 to 4,539 flops | unchanged |
| Spares used / left | 0 / 323 | 19 / 304 | recorded |

The ECO's figures are those of the release run of `27381cf`, whose ECO
layout is byte-identical to ECO run 6's (`runs/offset_eco_06.rst`).

Nine masks change: Metal1 to Metal5 and Via1 to Via4 (`make
mask-xor-offset`); every layer below Metal1, Cont, TopVia1, TopMetal1 and
TopMetal2 is unchanged. Metal5 and Via4 change on one net only, because the
combiner's new read of `u_band3`'s chain address bit 5 reaches a pin that
lies only on Metal5 (`offset_metal5`). Closed for the ECO: its whole
sign-off with the goals (cells added, removed, moved and resized 0, power,
setup and hold margins), the frozen check on the derivative's routed DEF
(ports, pins, pin order, outline, base layers, clock tree, TopMetal1 and
TopMetal2), the equivalence of the ECO netlist with the unused spares tied,
scan shift through every chain at unchanged lengths, flat and hop timing,
the clock figures, `scan_en` arrival, the four-state run, the patched bench
(30 runs) and the record equality with the onset design at `HOLD` 0, the
offset mutants, the spare check by group, the mask comparison, power by
unit beside the derivative and the ECO's hand-off set. Open: the items
`offset_metal5`, `offset_flat_setup`, `offset_equal_streams`,
`offset_antenna_by_hand` and `offset_order` in `signoff/pending`, and the
derivative's own.

## Release 1.4: 2x2 derivative

Release 1.4 is commit `7cf9216`. From one clean checkout of it, with
`build/` linked to an empty folder, `make signoff SIGNOFF_FLAGS=--record`
rebuilt every level, the ECO and the derivative and gave SIGNOFF PASS for
`szd_band`, `szd_top`, `szd_top_onset` and `szd_top_2x2`, with every goal
and every own script passing (4,650 s), and left `runs/signoff.csv` as
committed; release 1.2's and the ECO's rebuilt GDS files are
byte-identical to release 1.3's run (`make release-1-2-gds`); `make
handoff` built the package and its manifest check passed (47 files); and
`signoff run ... --release` on the four configurations, each with its own
`--out`, gave SIGNOFF PASS against `runs/signoff.csv` (1,439 s, 1,512 s, 2,038 s and 2,116 s, side
by side). The record is `runs/release_1_4.rst`, with the excerpts
`runs/*_signoff_release_1_4.json` and
`runs/*_signoff_full_{12,13,3,2}.json`.

To reproduce the release, from a clean checkout of `7cf9216` with
`build/` linked to an empty folder:

    make signoff SIGNOFF_FLAGS=--record && make handoff && make handoff-check
    for name in szd_band szd_top szd_top_onset szd_top_2x2; do
      signoff run signoff/$name.toml -j 3 --release --out build/so/rel_$name
    done

CI (`.ci/run`, which calls `make ci`) on a clean clone of `7cf9216` with
an empty HOME passed in 1,576 s, with the release's `make signoff` running
beside it. For the derivative it runs sign-off's lock, design and bench
checks, the whole flow to GDS, sign-off's early check of the placement, the
floorplan check with its fault layout, equivalence, scan shift, flat and
hop timing, the clock figures and `scan_en` arrival, and the fault cases of
the equivalence and clock figures. `make signoff` adds the derivative's
whole sign-off (DRC, LVS, IR drop, power, timing at every corner, gate and
mutant simulation, the goals), the four-state run and power by unit.

The derivative places release 1.2's hardened partition as two rows of two
in a 2,330.88 x 2,963.52 um die (6.908 mm2, 1.271 times taller than wide),
with the onset ECO's function, netlist, ports, budgets and constraints.
The north row (`u_band0`, `u_band1`) stands in R0 and the south row
(`u_band2` east, `u_band3` west) in R180, so that the chain snakes from the
west strip through the four partitions and back. The west strip holds every
top unit and the three SRAMs, every port lies on the west edge, and 17
groups of spare cells (238 functional spares and 85 ties, named
`spare_gNN_*`) are placed for later metal-only changes. The plan is
section 10 of `doc/plan.rst`, its review section 7 of
`doc/design_review.rst`, the flow `flow/szd_top_2x2/` and `mk/top_2x2.mk`
(the row top's stage scripts with the derivative's settings), and the
sign-off configuration `signoff/szd_top_2x2.toml`.

![2x2 derivative](doc/szd_top_2x2_layout.png)

| Figure | Row top (release 1.2) | 2x2 derivative (release 1.4) | Goal or limit |
|---|---|---|---|
| Die, aspect | 6.790 mm2, 3.00 wide | 6.908 mm2, 1.271 tall | <= 7 mm2, <= 1.4 either way |
| Setup WNS, sign-off / flat | +0.477 / +0.370 ns | +0.309 / +0.329 ns | >= +0.3 ns |
| Hold WNS, sign-off / flat | +0.136 / +0.136 ns | +0.128 / +0.089 ns | >= +0.1 ns |
| Power, typical, sign-off workload | 212.20 mW | 212.37 mW (spares 0.183 mW) | <= 221.0 mW |
| IR drop, worst rail | 0.129% | 0.129% | <= 1.5% |
| Wire length | 1,355,609 um | 1,532,111 um (+13.0%) | recorded |
| Top placed cells | 25,574 | 26,012, of which 323 spare | recorded |
| Skew every flop, slow / fast | 0.528 / 0.234 ns | 0.545 / 0.208 ns | <= 0.6 ns |
| Partition clk pins apart, slow / fast | not judged | 0.049 / 0.024 ns | <= 0.2 ns |
| Hop port register skew, worst | 0.237 ns | 0.205 ns | <= 0.3 ns |
| Insertion, root / in partition | 2.594 / 1.480 ns | 2.779 / 1.481 ns | <= 5.1 / 2.7 ns |
| Hops, setup slow / hold fast, worst | +3.670 / +0.239 ns | +2.318 / +0.368 ns | >= 0 |
| Scan chains | 4,522 to 4,526 flops | 4,534 to 4,539 flops | every flop |

The derivative's figures are those of the release run of `7cf9216`, whose
layout is byte-identical to derivative run 3's (commit `6190b43`,
`runs/szd_top_2x2_03.rst`); the row top's are release 1.2's, which the
release run rebuilt byte for byte.
The extra wire is mostly the east hop (113 nets of about 890 um) and the
taller west strip. Closed for the derivative: sign-off with its goals and
the aspect goals, equivalence with the spare cells tied off, scan shift,
flat and hop timing, the clock figures of plan 10.5, the four-state run,
power by unit beside the ECO top, the floorplan and scan check with its
fault layout, and its hand-off set. Open: `derivative_setup_margin` (9 ps
over the goal), `derivative_flat_hold` and `derivative_unit_places` in
`signoff/pending`. The first two runs are recorded in
`runs/szd_top_2x2_01.rst` and `runs/szd_top_2x2_02.rst`.

## Release 1.3: onset ECO

Release 1.3 is commit `55dafbb`. From one clean checkout of it, with
`build/` linked to an empty folder, `make signoff SIGNOFF_FLAGS=--record`
rebuilt every level and the ECO and gave SIGNOFF PASS for `szd_band`,
`szd_top` and `szd_top_onset`, with every goal and every own script
passing (3,382 s), and left `runs/signoff.csv` as committed; release 1.2's
rebuilt GDS files were compared with that release's run and are
byte-identical (`make release-1-2-gds`); `make handoff` built the package
and its manifest check passed (38 files); and `signoff run ... --release`
on the three configurations, each with its own `--out`, gave SIGNOFF PASS
against `runs/signoff.csv` (760 s, 821 s and 1,131 s, side by side). The
record is `runs/release_1_3.rst`, with the excerpts
`runs/*_signoff_release_1_3.json` and `runs/*_signoff_full_{11,12,2}.json`.

To reproduce the release, from a clean checkout of `55dafbb` with
`build/` linked to an empty folder:

    make signoff SIGNOFF_FLAGS=--record && make handoff && make handoff-check
    signoff run signoff/szd_band.toml -j 5 --release --out build/so/rel_szd_band
    signoff run signoff/szd_top.toml -j 5 --release --out build/so/rel_szd_top
    signoff run signoff/szd_top_onset.toml -j 5 --release --out build/so/rel_szd_top_onset

The onset design adds onset persistence: the alarm rises only after the
total has reached `THR_ON` in `ONSET` consecutive frames (interface
specification, section 1.10). It is built as a functional ECO on release
1.2's routed top. The partitions, pins, outline and power grid stay those
of release 1.2, and the checkout's `rtl/`, `model/`, `tb/` and
`constraints/` stay release 1.2's. The RTL, model and testbench change is
in `eco/onset/`, which make applies to a copy under `build/onset`. The ECO
is a set of scripted stages on release 1.2's final top database
(`flow/szd_top_onset/`, `mk/onset.mk`), signed off by
`signoff/szd_top_onset.toml` with the release's limits, a `[frozen]` table
and its own goals. The records are `runs/eco_01_estimate.rst` to
`runs/eco_04_signoff.rst`.

![ECO top, east strip, new cells marked](doc/szd_top_onset_east.png)
![ECO top, west strip, new cells marked](doc/szd_top_onset_west.png)

| Figure | Release 1.2 top | Release 1.3, ECO top | Goal or limit |
|---|---|---|---|
| Setup WNS, sign-off / flat | +0.477 / +0.370 ns | +0.412 / +0.324 ns | >= +0.3 ns |
| Hold WNS, sign-off / flat | +0.136 / +0.136 ns | +0.137 / +0.136 ns | >= +0.1 ns |
| Cells added / removed / resized / moved | - | 119 / 1 / 0 / 0 | <= 154.5 / 1.5 / recorded / 0 |
| Nets rerouted | - | 391 (estimate 227) | recorded |
| Skew every flop / hop skew / insertion | 0.528 / 0.237 / 2.594 ns | 0.528 / 0.236 / 2.594 ns | 0.6 / 0.3 / 5.1 ns |
| Scan chains | 4,522 to 4,526 flops | 4,522 to 4,535 flops | every flop |
| Power, typical, sign-off workload | 212.20 mW | 212.31 mW | <= 221.0 mW |
| IR drop, worst rail | 0.129% | 0.129% | <= 1.5% |

The figures are those of the release run of `55dafbb` (the ECO layout is
byte-identical to that of ECO runs 3 and 4, `runs/eco_03_rectified.rst`
and `runs/eco_04_signoff.rst`). Closed: the whole sign-off of the ECO top
with its goals (power, cells added, removed and moved, timing margins),
the frozen check on release 1.2's routed top, the patched bench (every
release run and eight onset runs), coverage and mutants on the ECO's
configuration (sign-off's draw caught an inversion of `u_combiner.alarm`),
the equivalence proof of the ECO netlist against the patched RTL, flat and
hop timing, clock figures, scan shift through every chain, the floorplan
and scan check and the `scan_en` arrival on the ECO layout, the four-state
run, power by unit (`make power-units`), the ECO's hand-off set and the
byte comparison of release 1.2's GDS. Open: the project's own items under
Status. The release 1.2 layouts and their sign-off are unchanged by the
ECO; `make signoff` runs the ECO after them. CI runs the ECO's bench on
sign-off, the ECO stage, the equivalence proof of its netlist, and, since
`55dafbb`, its floorplan check and the byte comparison of release 1.2's
GDS; `.ci/run` on a clean clone of `d01d341` (the release record) with an
empty HOME passed in 1,047 s with all of them.

## Release 1.2

Release 1.2 is commit `09c254b`. It lowers active power on the sign-off
workload by clock gates on registers that load rarely, SRAM enables only
for the history banks that hold a used channel, row register banks by slot
and operand gates on lanes without a pair, and keeps function, timing and
outlines. The testbench, the reference model and the interface
specification are unchanged.

From one clean checkout of `09c254b`, `make signoff SIGNOFF_FLAGS=--record`
rebuilt both levels and gave SIGNOFF PASS at both, with the power goals and
every own script passing (2,270 s), and left `runs/signoff.csv` as
committed; `make handoff` built the package and its manifest check passed
(27 files); and `signoff run signoff/szd_band.toml --release` and
`signoff run signoff/szd_top.toml --release`, each with its own `--out`,
gave SIGNOFF PASS against `runs/signoff.csv` in 570 s and 646 s. The record
is `runs/release_1_2.rst`, with the excerpts
`runs/szd_band_signoff_release_1_2.json`,
`runs/szd_top_signoff_release_1_2.json`,
`runs/szd_band_signoff_full_10.json` and `runs/szd_top_signoff_full_11.json`.
Its figures equal those in the table below in every digit given.

| Figure | Release 1.1 | Release 1.2 | Goal or limit |
|---|---|---|---|
| Partition power, typical, sign-off workload | 61.66 mW | 50.81 mW (-17.6%) | <= 52.4 mW |
| Whole design's power | 260.03 mW | 212.20 mW (-18.4%) | <= 221.0 mW |
| Workload energy, partition / whole design | 471,436 / 2,146,766 nJ | 388,491 / 1,751,943 nJ | falls as far as power |
| Setup WNS, partition / top / flat | +0.466 / +0.486 / +0.433 ns | +0.435 / +0.477 / +0.370 ns | >= +0.3 ns |
| Hold WNS, partition / top / flat | +0.144 / +0.138 / +0.119 ns | +0.136 / +0.136 / +0.136 ns | >= +0.1 ns |
| Partition placed cell area | 0.4952 mm2 | 0.4984 mm2 | <= 0.50 mm2 |

Closed: both power goals, with the breakdown by group and by unit before
and after (`runs/power_01_baseline.rst` to `runs/power_03_release.rst`);
every timing margin, clock figure, outline, area and IR limit of release
1.1 kept; a directed mutant for each clock-gate survivor of sign-off's
draw. Open: no sign-off item; the project's own items are in
`signoff/pending` and under Status. No row is a 'tool:' row. Cell sizes
on paths with slack and a leaner clock tree were not tried.

To reproduce the release, from a clean checkout of `09c254b` with
`build/` linked to an empty folder:

    make signoff SIGNOFF_FLAGS=--record && make handoff && make handoff-check
    signoff run signoff/szd_band.toml -j 8 --release --out build/so/rel_szd_band
    signoff run signoff/szd_top.toml -j 8 --release --out build/so/rel_szd_top

## Release 1.1

Release 1.1 is commit `3291dc9`. It writes each partition model on its own
corner's parasitics, reworks the top's west strip so that the top routes on
those models, starts each scan chain at a top flip-flop so that `u_band0`'s
scan inputs keep their budget, and corrects the cut resistance that the
flow's extraction used, which the trace of flat timing against sign-off
found. The RTL is unchanged.

From one clean checkout of `3291dc9`, `make signoff SIGNOFF_FLAGS=--record`
rebuilt both levels and gave SIGNOFF PASS at both, with every own script
passing (2,177 s), and left `runs/signoff.csv` as committed; `make handoff`
built the package and its manifest check passed (27 files); and
`signoff run signoff/szd_band.toml --release` and
`signoff run signoff/szd_top.toml --release`, each with its own `--out`,
gave SIGNOFF PASS against `runs/signoff.csv` in 675 s and 863 s. The record
is `runs/release_1_1.rst`, with the excerpts
`runs/szd_band_signoff_release_1_1.json`,
`runs/szd_top_signoff_release_1_1.json`,
`runs/szd_band_signoff_full_8.json` and `runs/szd_top_signoff_full_9.json`.
Its figures equal those in the table below in every digit given.

Closed: the partition models at their own corners, with no hop more than
0.003 ns above flat timing; every partition port within its budget in both
modes; the cause of flat timing against sign-off, with the cut resistance
corrected; the release records naming commits only. Open: no sign-off
item; the project's own items are in `signoff/pending` and under Status.
No row is a 'tool:' row.

To reproduce the release, from a clean checkout of `3291dc9` with
`build/` linked to an empty folder:

    make signoff && make handoff && make handoff-check
    signoff run signoff/szd_band.toml -j 8 --release --out build/so/rel_szd_band
    signoff run signoff/szd_top.toml -j 8 --release --out build/so/rel_szd_top

## Release 1.0

Release 1.0 is commit `61c1101`, signed off at both levels from a clean
checkout of it, with the record in `runs/release_1_0.rst`. Release 1.1
closes four of its open items: the partition models on nominal parasitics,
`u_band0`'s scan inputs past their budget, the untraced difference between
flat timing and sign-off, and the thin hold margins.

## Targets and results

The table gives every target of the specification with its measured figure.
All figures come from one `make signoff SIGNOFF_FLAGS=--record` run from a
clean checkout of commit `4f389da` (partition run 20 and top run 32 of
`runs/README.rst`), with the project's own scripts in the same run and
`make handoff` in that build. The release 1.2 run of commit `09c254b`
rebuilt the same layouts and gave the same figures, and the release 1.5 run
of `27381cf` rebuilt the partition and release 1.2's top byte for byte. Timing is at the slow corner (1.08 V, 125 C) for setup and
the fast corner for hold, with 5% derates, 0.25 ns setup and 0.05 ns hold
uncertainty, and extracted parasitics, scaled by 1.12 and 0.88 for the
corners.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 8.0 ns (`func`), 40.0 ns (`shift`) | met in both modes | sign-off |
| Partition setup WNS, func / shift | >= 0 | +0.435 / +24.722 ns | sign-off |
| Partition hold WNS, func / shift | >= 0 | +0.136 / +0.136 ns | sign-off |
| Top setup WNS, func / shift | >= 0 | +0.477 / +24.477 ns | sign-off |
| Top hold WNS, func / shift | >= 0 | +0.136 / +0.136 ns | sign-off |
| TNS, every mode and corner | 0 | 0 at both levels and flat | sign-off, `make flat-timing` |
| Flat setup WNS, slow / fast | >= 0 | +0.370 / +2.425 ns | `make flat-timing` |
| Flat hold WNS, slow / fast | >= 0 | +0.362 / +0.136 ns | `make flat-timing` |
| Partition hops, setup slow / hold fast (worst) | >= 0 | +3.670 / +0.239 ns | `make flat-timing` |
| Partition port budgets against flat timing | every side | all kept in `func` and `shift` | `make handoff` |
| Insertion delay inside a partition | <= 2.7 ns | 1.479 to 1.480 ns | `make clock-figures` |
| Insertion delay, root to any flop | <= 5.1 ns | 2.594 ns | `make clock-figures` |
| Skew over every flop | <= 0.6 ns | 0.528 ns (slow), 0.234 ns (fast) | `make clock-figures` |
| Skew between port registers of a hop | <= 0.3 ns | 0.237 ns at most | `make clock-figures` |
| `scan_en` over five shift periods | >= 0 | +26.234 ns (top), +28.478 ns (partition) | `make scan-enable-arrival` |
| Chain and score hop, west to east pins | <= 3 cycles | 2 cycles, every beat | partition bench |
| Score add | 1 cycle | 1 cycle | partition bench |
| Detection latency, `LANES` = 3 / 10 (built) | <= 95,000 cycles | 88,120 / 27,928 | `make sim-top-lanes`, sign-off bench |
| Sweep length, `LANES` = 3 / 10 | 32 G(L) + pipeline | 88,078 / 27,886 cycles | `make sim-band-lanes` |
| Partition placed cell area | <= 0.50 mm2 | 0.4984 mm2 | sign-off |
| Partition utilization (plan's definition) | 62% | 62.8% | flow report, floorplan check |
| Partition outline, aspect | about 1.6, goal <= 1,340,000 um2 | 916.8 x 1,459.08 um, 1.59, 1,337,685 um2 | sign-off goal |
| Top outline | 3:1, under 7 mm2 | 4,513.4 x 1,504.4 um, 3.00, 6.790 mm2 | sign-off goal |
| Channels between partitions | <= 30 um | 29.76 um | `make check-floorplan-szd_top` |
| Static IR drop, partition / top | 1.0% / 1.5% | 0.063% / 0.129% | sign-off |
| Partition power at 125 MHz, typical, sign-off workload | goal <= 52.4 mW (15% below release 1.1's 61.66 mW) | 50.81 mW (-17.6%), partition run 20 | sign-off goal |
| Whole design's power, same run | goal <= 221.0 mW (15% below 260.03 mW) | 212.20 mW (-18.4%), top run 32 | sign-off goal |
| Partition workload energy | falls at least as far as power | 388,491 nJ, from 471,436 nJ (-17.6%), partition run 20 | sign-off |
| Whole design's workload energy | falls at least as far as power | 1,751,943 nJ, from 2,146,766 nJ (-18.4%), top run 32 | sign-off |
| DRC, LVS, antennas, router markers | clean | clean at both levels | sign-off |
| Cells, partition | about 29,000 | 24,142 synthesized, 29,323 placed | sign-off |
| Cells, top's own | about 22,000 | 20,694 synthesized, 25,574 placed | sign-off |
| Coverage, lines / branches | >= 90% | partition 100 / 100%, top 100 / 99.1% | sign-off |
| Mutants, all / control | 26 of 30, 14 of 20 | partition 29 / 20, top 28 / 20 | sign-off |
| Equivalence of the last netlist | proved | proved at both levels | `make equiv-band equiv-top` |
| Scan shift through every chain | 4 chains | 993 to 994 flops (partition), 4,522 to 4,526 (top) | `make scan-band scan-top` |
| No control output unknown after reset | none | none at either level | `make sim-top-4state sim-band-4state` |

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls |
| `make sim-band`, `make sim-top` | the self-checking benches of both levels |
| `make sim-band-lanes`, `make sim-top-lanes` | both benches at `LANES` = 3 and 10 |
| `make sim-top-4state`, `make sim-band-4state` | four-state runs, no control output unknown after reset |
| `make szd_band-all`, `make szd_top-all` | each level from RTL to GDS and views |
| `make verif` | equivalence, scan shift, flat timing, clock figures |
| `make signoff` | every level rebuilt, then sign-off and the own scripts |
| `make handoff` | the hand-off package and its manifest check in `build/handoff` |
| `make sim-band-gates`, `make sim-top-gates`, `make mutants-rtl` | the benches with their clock-gate checks, and directed mutants |
| `make szd_top_onset-all` | the onset ECO on release 1.2's routed top, to its GDS |
| `make sim-top-onset`, `make verif-onset` | the patched bench, and the own checks on the ECO layout |
| `make released-gds` | compares the rebuilt GDS files of release 1.2, the onset ECO and the 2x2 derivative with their release runs' hashes (`make release-1-2-gds` is its old name) |
| `make szd_top_2x2-all`, `make verif-2x2` | the 2x2 derivative to its GDS, and the own checks on it |
| `make szd_top_2x2_offset-all`, `make verif-offset` | the offset ECO on the derivative's routed layout to its GDS and picture, and the own checks on it |
| `make sim-top-offset`, `make sim-top-offset-equal-onset` | the offset bench on the patched copy, and the record equality with the onset design at HOLD 0 |
| `make check-floorplan-offset`, `make mask-xor-offset` | the spares used and left by group, and the ECO's masks against the derivative's |

The test command is `make ci`. It needs the installed `signoff` command, the
IHP SG13G2 PDK in `$PDK_ROOT`, the tools named in `tools/README.rst`, `z3`
(the ECO's cone step proves its cuts with it) and `patch`.
`build/` may be a link to a folder outside the checkout.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the plan: structure, schedule, budgets, floorplan, clocking |
| `doc/interface.rst` | ports, registers, formats and ordering rules |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/handoff.rst` | hand-off notes: outlines, pins, grid, clocking, budgets, protocols, SRAMs, open items |
| `handoff/README.rst` | the committed small views of the partition |
| `flow/README.rst` | layout stages and conventions |
| `tools/README.rst` | tool versions and the step each tool runs |
| `runs/README.rst` | table and records of the layout and sign-off runs |

## Status

RTL freeze was declared at commit `ce526c0`. Later RTL changes need a
reason from a report, a review or a failing test. The clock gates and SRAM
enables that lower active power each give their line of the power report
(`runs/power_01_baseline.rst` to `runs/power_03_release.rst`), and the
changes of memory use were reviewed against the plan first
(`doc/design_review.rst`, section 5).

The port budget of the partition was reworked once from flat timing (outputs
hold 0.3 ns instead of 0.6 ns), with the figures before and after in
`runs/rebudget_01.rst`. The items below remain open or are known weaknesses,
and `signoff/pending` lists them under the keys given.

| Item | Reason |
|---|---|
| Flat timing against sign-off (`flat_vs_signoff`) | flat timing reads the top's worst setup at +0.370 ns where sign-off reads +0.477 ns, on the same path from `det_ready`. Flat timing launches the input 0.113 ns later, from the mean clock arrival over every flop with the partitions', and its data path is 0.034 ns slower, because the router's extractor gives 1.9% more capacitance than sign-off's on the same rules (`runs/flat_vs_signoff.rst`). Sign-off is the reference. |
| Sign-off's mutant survivors (`mutant_alarm_inverted`, `mutant_clock_gates`) | `u_combiner.alarm` inverted, which survived release 1.1's draw, toggles the register on every cycle without a score, and every score reaches the combiner on the same cycle parity after reset, so it is equivalent in use (review row G1; shown by runs, not proved). The three clock-gate survivors of release 1.2's draw (`u_history.g_read_gate[2]` in the partition, `u_band1`'s lane 6 gate and row register gate at the top) stay in sign-off's count because its bench may not reach inside the design; `make mutants-rtl` catches all three with the clock-gate checks. On the onset ECO's configuration, sign-off's draw took `u_combiner.alarm` inverted in the alarm register's logic and `test=short_reset` caught it, and left two of the same clock-gate survivors (`runs/eco_04_signoff.rst`); `mutant_alarm_inverted` stays open for release 1.2's configuration only. |
| Flow-only exception (`scan_en_exception`) | the flow times `scan_en`'s own paths over five periods, because it changes only between shift cycles (interface specification, section 4). Sign-off holds `scan_en` by case analysis in both modes; the scan testbench asserts the protocol and `make scan-enable-arrival` times it. |
| ECO method (`onset_rectification`, `onset_max_equivalent`) | the release nets to rectify are chosen on random patterns, and only the whole ECO netlist's equivalence proof checks that choice; the mutant that drops `max(ONSET, 1)` is equivalent by the rule. |
| Partial proofs (`rtl_partial_proofs`) | sign-off's RTL check rests 594 of 13,426 compare points of the partition and 129 of 7,796 of the top on random cycles; the project's own equivalence run proves both netlists, and leaves the top's glitch rule off (`tools/README.rst`). |
| Derivative's setup margin (`derivative_setup_margin`) | the 2x2 derivative meets its +0.3 ns setup goal by 9 ps (+0.309 ns) on `u_spectral.u_state0`'s read path, which the tree clocks one buffer after its read registers; removing that buffer too put the skew over every flop past 0.6 ns (`runs/szd_top_2x2_02.rst`). |
| Derivative's flat hold (`derivative_flat_hold`) | flat timing reads the derivative's worst fast hold at +0.089 ns where sign-off reads +0.128 ns, the same kind of gap as `flat_vs_signoff`, not traced further. |
| Derivative's unit places (`derivative_unit_places`) | the configuration and chain transmitter lie about 700 um below `u_band0`'s west pins and the combiner about 150 um below `u_band3`'s chain outputs, not level with them as planned; both hops keep several ns of setup slack (plan, section 10.2). |
| Offset ECO on Metal5 (`offset_metal5`) | the ECO changes Metal5 and Via4 on one net: the combiner's new read of `u_band3`'s chain address bit 5 reaches a pin that the partition's abstract gives only on Metal5, so no route below Metal5 exists (`runs/offset_eco_01.rst`); [frozen] holds TopMetal1 and TopMetal2 only. |
| Offset ECO's flat setup (`offset_flat_setup`) | flat timing reads the ECO's worst setup at +0.246 ns on `rst_n` through the run count's MUX2 in spare group 3, 160 um from the combiner, where sign-off reads +0.309 ns; no spare lies nearer the combiner. |
| Offset record equality (`offset_equal_streams`) | the equality with the onset design at `HOLD` 0 runs every release and onset stream but `onset_limits`, which writes 0xFFFFFFF0 to `ONSET` and so sets `HOLD`; the offset bench's own run covers that stream against the model. |
| Stricter antenna deck (`offset_antenna_by_hand`) | run by hand on the ECO's and the derivative's GDS with no marker (`runs/offset_eco_06.rst`); it is no make target, and sign-off's antenna check passes. |
| Offset ECO's order of work (`offset_order`) | ECO runs 1 to 3 ran before the plan section and its review were committed; the findings and their fixes came after them. |

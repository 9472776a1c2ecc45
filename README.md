# SZD seizure-onset detector

SZD scores phase synchrony between the 128 channels of an ECoG neural
interface in four frequency bands and sends a detection record to the
stimulation controller for every 500 Hz frame. It is built in IHP SG13G2 as
two levels: the partition `szd_band` (one band's phasor history, pair sweep
and score, placed four times) and the top `szd_top` (acquisition, spectral
unit, configuration, combiner), with 23 SRAMs in all. It comes at 125 MHz
and in a 150 MHz grade of the same RTL.

![Top level with its four partitions](doc/szd_top_layout.png)

Every figure below comes from one `make signoff SIGNOFF_FLAGS=--record` run
(14,470 s) from a clean checkout of commit `5472106`, release 1.6, with
`build/` linked to an empty folder (`runs/release_1_6.rst`). The tools that the project needs, the
sign-off command `signoff` among them, are listed in `tools/README.rst`.
Earlier releases are described in `runs/releases.rst`.

## Configurations

The table lists every configuration that `make signoff` rebuilds and signs
off.

| Name | Clock | Function | State | Release | Layout run |
|---|---|---|---|---|---|
| `szd_band` | 125 MHz | partition | SIGNOFF PASS | 1.2 | partition run 20 |
| `szd_top` | 125 MHz | row top, four partitions | SIGNOFF PASS | 1.2 | top run 32 |
| `szd_top_onset` | 125 MHz | onset persistence, ECO on the row top | SIGNOFF PASS | 1.3 | `eco_04_signoff.rst` |
| `szd_top_2x2` | 125 MHz | 2x2 derivative with the onset function | SIGNOFF PASS | 1.4 | `szd_top_2x2_03.rst` |
| `szd_top_2x2_offset` | 125 MHz | offset persistence, metal-only ECO on the derivative | SIGNOFF PASS | 1.5 | `offset_eco_06.rst` |
| `szd_band_150` | 150 MHz | partition, 150 MHz grade | SIGNOFF PASS | 1.6 | `grade_150_02.rst` |
| `szd_top_150` | 150 MHz | row top, 150 MHz grade | SIGNOFF PASS | 1.6 | `grade_150_02.rst` |

The five 125 MHz GDS files are rebuilt byte for byte as released (`make
released-gds`). The grade keeps release 1.2's function, SRAMs, partition
outline and pins, and row top floorplan, and reads every 512x64 SRAM in two
cycles, so it accepts one sample beat every 24 cycles instead of 16
(interface specification, section 1.12; plan, section 12).

## Targets and results

The table gives the specification's targets with the measured figures of
release 1.2's partition and row top at 125 MHz and of the 150 MHz grade.
The ECO tops and the derivative keep their figures of `runs/releases.rst`,
which the same run repeated. Timing is at the slow corner (1.08 V, 125 C)
for setup and the fast corner for hold, with 5% derates, 0.25 ns setup and
0.05 ns hold uncertainty, and extracted parasitics.

| Target | Limit | 125 MHz | 150 MHz grade | Source |
|---|---|---|---|---|
| Clock, `func` / `shift` | 8.0 or 6.666 ns / 40.0 ns | met | met | sign-off |
| Partition setup WNS, func / shift | >= 0 (grade goal +0.1) | +0.435 / +24.722 ns | +0.368 / +25.412 ns | sign-off |
| Partition hold WNS | >= 0 (grade goal +0.1) | +0.136 ns | +0.134 ns | sign-off |
| Top setup WNS, func / shift | >= 0 (grade goal +0.1) | +0.477 / +24.477 ns | +0.142 / +25.033 ns | sign-off |
| Top hold WNS | >= 0 (grade goal +0.1) | +0.136 ns | +0.140 ns | sign-off |
| Flat setup / hold WNS | >= 0 | +0.370 / +0.136 ns | +0.068 / +0.128 ns | `make flat-timing`, `make verif-150` |
| Hops, setup slow / hold fast (worst) | >= 0 | +3.670 / +0.239 ns | +2.096 / +0.238 ns | flat timing |
| Insertion delay inside a partition | <= 2.7 ns | 1.480 ns | 1.646 ns | clock figures |
| Insertion delay, root to any flop | <= 5.1 ns | 2.594 ns | 2.602 ns | clock figures |
| Skew over every flop, slow / fast | <= 0.6 ns | 0.528 / 0.234 ns | 0.453 / 0.174 ns | clock figures |
| Skew between port registers of a hop | <= 0.3 ns | 0.237 ns | 0.157 ns | clock figures |
| Chain and score hop / score add | <= 3 cycles / 1 cycle | 2 / 1 | 2 / 1 | partition bench |
| Detection latency, `LANES` = 3 / 10 | <= 95,000 cycles | 88,120 / 27,928 | 88,128 / 27,936 | `sim-top-lanes` |
| Partition placed cell area | 0.50 mm2 (125 MHz) | 0.4984 mm2 | 0.5158 mm2, recorded | sign-off |
| Partition utilization | 62% (125 MHz) | 62.8% | 65.0%, recorded (`grade_utilization`) | flow report |
| Partition outline and pins | <= 1,340,000 um2 | 916.8 x 1,459.08 um | the same abstract (`make lef-compare-150`) | sign-off goal |
| Top outline | under 7 mm2 | 6.790 mm2 | 6.790 mm2 | sign-off goal |
| Static IR drop, partition / top | 1.0% / 1.5% | 0.063% / 0.129% | 0.149% / 0.151% | sign-off |
| Partition power / workload energy | 125 MHz: <= 52.4 mW; grade: <= 446,765 nJ | 50.81 mW / 388,491 nJ | 61.05 mW / 388,990 nJ | sign-off goal |
| Whole design's power / workload energy | 125 MHz: <= 221.0 mW; grade: <= 2,014,734 nJ | 212.20 mW / 1,751,943 nJ | 252.89 mW / 1,739,950 nJ | sign-off goal |
| DRC, LVS, antennas, router markers | clean | clean | clean | sign-off |
| Cells, partition / top's own, synthesized | about 29,000 / 22,000 | 24,142 / 20,694 | 24,675 / 20,923 | sign-off |
| Coverage, lines / branches | >= 90% | 100 / 100% (partition), 100 / 99.1% (top) | 100 / 100%, 99.8 / 98.9% | sign-off |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 / 20 (partition), 28 / 20 (top) | 29 / 20, 28 / 20 | sign-off |
| Equivalence of the last netlist | proved | both levels | both levels | `make verif`, `make verif-150` |
| Scan shift through every chain | 4 chains | 993 to 994 / 4,522 to 4,526 flops | 1,038 to 1,039 / 4,702 to 4,707 flops | scan shift |
| No control output unknown after reset | none | none | none | four-state runs |

## Open items

No sign-off item is open. `signoff/pending` lists the project's own open
items and weaknesses, summarized below.

| Item | Reason |
|---|---|
| `flat_vs_signoff`, `derivative_flat_hold`, `offset_flat_setup`, `grade_flat_setup` | flat timing reads the worst setup or hold 39 to 107 ps under sign-off on the same layouts (grade: +0.068 ns flat against +0.142 ns), from the input launch at the mean clock arrival and the router's extractor; sign-off is the reference |
| `grade_sram_model` | the two-cycle reads rest on the kit's simulation model for what a 512x64 needs between accesses, since its Liberty gives no cycle time; only the RTL assertions check the read timing |
| `grade_queue_depth` | the grade's partition holds a run of up to 8 own configuration beats on consecutive cycles; the top sends at most one every 4 cycles |
| `grade_utilization` | the grade keeps release 1.2's outline, so its partition's utilization is 65.0% against 62%, held instead by the abstract comparison and region densities |
| `grade_order` | grade runs 2 and 3 ran before the plan's section 12 and its review were committed |
| `mutant_alarm_inverted`, `mutant_clock_gates` | sign-off's survivors, equivalent in use or caught by `make mutants-rtl` and, on the grade, `make mutants-rtl-150` |
| `scan_en_exception`, `rtl_partial_proofs` | the flow's five-period `scan_en` exception, and sign-off's RTL proof partly on random cycles |
| `onset_rectification`, `onset_max_equivalent` | the onset ECO's method |
| `derivative_setup_margin`, `derivative_unit_places` | the derivative's 9 ps of setup margin and unit places |
| `offset_metal5`, `offset_equal_streams`, `offset_antenna_by_hand`, `offset_order` | the offset ECO's Metal5 net, equality streams, antenna deck and order of work |

Not run: timing-annotated gate simulation, the grade's workload at the
stated sample rate, and reading the hand-off package with an integrator's
tools.

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls (2,962 s on a clean clone of `5f7aeb2` with an empty HOME) |
| `make sim-band`, `make sim-top` | the self-checking benches of both levels |
| `make szd_band-all`, `make szd_top-all` | each level from RTL to GDS and views |
| `make szd_band_150-all`, `make szd_top_150-all` | the 150 MHz grade from RTL to GDS and views |
| `make verif`, `make verif-150` | equivalence, scan shift, flat timing, clock figures, lane counts, four-state and clock-gate runs |
| `make signoff` | every configuration rebuilt, signed off two at a time, and the own scripts |
| `make handoff`, `make handoff-check` | the hand-off package of both grades and its manifest check |
| `make released-gds` | the five released GDS files against their release runs' hashes |
| `make path-classes-150` | the grade's worst slack by path class after placement, the tree and the route |

`make help` lists more targets, and `flow/README.rst` the layout stages.
The test command is `make ci`. It needs the installed `signoff` command,
the IHP SG13G2 PDK in `$PDK_ROOT`, the tools named in `tools/README.rst`,
`z3` (the ECO's cone step proves its cuts with it) and `patch`. `build/`
may be a link to a folder outside the checkout.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the plan: structure, schedule, budgets, floorplan, clocking, the ECOs, the derivative and the grade |
| `doc/interface.rst` | ports, registers, formats and ordering rules |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/handoff.rst` | hand-off notes: outlines, pins, grid, clocking, budgets, protocols, SRAMs, open items |
| `runs/README.rst`, `runs/releases.rst` | the layout and sign-off runs, and the releases |
| `flow/README.rst`, `tools/README.rst` | layout stages, and tool versions with the step each runs |

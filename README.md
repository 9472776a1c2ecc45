# SZD seizure-onset detector

SZD scores phase synchrony between the 128 channels of an ECoG neural
interface in four frequency bands and sends a detection record to the
stimulation controller for every 500 Hz frame. It is built in IHP SG13G2 at
125 MHz as two levels: the partition `szd_band` (one band's phasor history,
pair sweep and score, placed four times) and the top `szd_top` (acquisition,
spectral unit, configuration, combiner), with 23 SRAMs in all.

![Top level with its four partitions](doc/szd_top_layout.png)

The design is signed off: one `make signoff` run from a clean checkout gave
SIGNOFF PASS at both levels, and the project's own scripts passed.
`signoff/pending` lists no open item. The remaining weaknesses are listed
under Status.

## Targets and results

The table gives every target of the specification with its measured figure.
All figures come from one `make signoff SIGNOFF_FLAGS=--record` run from a
clean checkout whose design, constraint and flow files equal those of commit
`042289e`: the whole sign-off runs of both levels
(`runs/szd_band_signoff_full_3.json`, `runs/szd_top_signoff_full_4.json`,
both SIGNOFF PASS) and the project's own scripts on the same layouts
(partition run 9 and top run 11 of `runs/README.rst`). Timing is at the slow
corner (1.08 V, 125 C) for setup and the fast corner for hold, with 5%
derates, 0.25 ns setup and 0.05 ns hold uncertainty, and extracted
parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 8.0 ns (`func`), 40.0 ns (`shift`) | met in both modes | sign-off |
| Partition setup WNS, func / shift | >= 0 | +0.461 / +24.557 ns | sign-off |
| Partition hold WNS, func / shift | >= 0 | +0.052 / +0.052 ns | sign-off |
| Top setup WNS, func / shift | >= 0 | +0.190 / +24.499 ns | sign-off |
| Top hold WNS, func / shift | >= 0 | +0.044 / +0.044 ns | sign-off |
| TNS, every mode and corner | 0 | 0 at both levels and flat | sign-off, `make flat-timing` |
| Flat setup WNS, slow / fast | >= 0 | +0.366 / +2.452 ns | `make flat-timing` |
| Flat hold WNS, slow / fast | >= 0 | +0.146 / +0.057 ns | `make flat-timing` |
| Partition hops, setup / hold (worst) | >= 0 | +4.062 / +0.297 ns | `make flat-timing` |
| Insertion delay inside a partition | <= 2.7 ns | 1.495 to 1.500 ns | `make clock-figures` |
| Insertion delay, root to any flop | <= 5.1 ns | 2.241 ns | `make clock-figures` |
| Skew over every flop | <= 0.6 ns | 0.571 ns (slow), 0.237 ns (fast) | `make clock-figures` |
| Skew between port registers of a hop | <= 0.6 ns | 0.225 ns at most | `make clock-figures` |
| Chain and score hop, west to east pins | <= 3 cycles | 2 cycles, every beat | partition bench |
| Score add | 1 cycle | 1 cycle | partition bench |
| Detection latency, `LANES` = 3 / 10 (built) | <= 95,000 cycles | 88,120 / 27,928 | `make sim-top-lanes`, sign-off bench |
| Sweep length, `LANES` = 3 / 10 | 32 G(L) + pipeline | 88,078 / 27,886 cycles | `make sim-band-lanes` |
| Partition placed cell area | <= 0.50 mm2 | 0.4918 mm2 | sign-off |
| Partition utilization (plan's definition) | 62% | 60.6% | flow report, floorplan check |
| Partition outline, aspect | about 1.6 | 920.0 x 1,474.2 um, 1.60; 62% would give about 917 x 1,459 um | sign-off, plan section 7.2 |
| Top outline | 3:1, under 7 mm2 | 4,524.5 x 1,508.2 um, 3.00, 6.824 mm2 | sign-off goal |
| Channels between partitions | <= 30 um | 29.92 um | `make check-floorplan-szd_top` |
| Static IR drop, partition / top | 1.0% / 1.5% | 0.101% / 0.149% | sign-off |
| DRC, LVS, antennas, router markers | clean | clean at both levels | sign-off |
| Cells, partition | about 29,000 | 24,209 synthesized, 28,515 placed | sign-off |
| Cells, top's own | about 22,000 | 22,117 synthesized, 26,254 placed | sign-off, flow report |
| Coverage, lines / branches | >= 90% | partition 100 / 100%, top 100 / 99.2% | sign-off |
| Mutants, all / control | 26 of 30, 14 of 20 | partition 29 / 20, top 28 / 19 | sign-off |
| Equivalence of the last netlist | proved | proved at both levels | `make equiv-band equiv-top` |
| Scan shift through every chain | 4 chains | 992 to 993 flops (partition), 4,518 to 4,522 (top) | `make scan-band scan-top` |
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
| `make handoff` | the hand-off views in `build/handoff` |

The test command is `make ci`. It needs the installed `signoff` command, the
IHP SG13G2 PDK in `$PDK_ROOT` and the tools named in `tools/README.rst`.
`build/` may be a link to a folder outside the checkout.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the plan: structure, schedule, budgets, floorplan, clocking |
| `doc/interface.rst` | ports, registers, formats and ordering rules |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `flow/README.rst` | layout stages and conventions |
| `tools/README.rst` | tool versions and the step each tool runs |
| `runs/README.rst` | table and records of the layout and sign-off runs |

## Status

RTL freeze was declared at commit `ce526c0`. Later RTL changes need a
reason from a report, a review or a failing test.

The port budget of the partition was reworked once from flat timing (outputs
hold 0.3 ns instead of 0.6 ns), with the figures before and after in
`runs/rebudget_01.rst`. The items below remain as known weaknesses.

| Item | Reason |
|---|---|
| Mutants that only hold a clock gate open | three survivors change nothing but power and cannot be seen at the ports. |
| `u_combiner.alarm` inverted | survives: the alarm state is read only on one cycle parity, so the inverted register is equivalent in use. |
| Flow-only exception | the flow times `scan_en`'s own paths over five periods, because it changes only between shift cycles. Sign-off holds `scan_en` by case analysis in both modes. |
| Thin margins | top hold +0.044 ns at the fast corner, skew over every flop 0.571 ns of 0.6. |
| Scorer lane select | for index values past the last lane, which never occur, the RTL reads past the end of the lane results; the RTL-to-netlist proof of the project's own equivalence run treats the unknowns as don't-care. |
| Partial proofs | sign-off's RTL check rests 594 of 13,426 compare points of the partition (lane products) and 129 of 7,796 of the top (band power) on 20,000 random cycles, as its notes say. |

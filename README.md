# SZD seizure-onset detector

SZD scores phase synchrony between the 128 channels of an ECoG neural
interface in four frequency bands and sends a detection record to the
stimulation controller for every 500 Hz frame. It is built in IHP SG13G2 at
125 MHz as two levels: the partition `szd_band` (one band's phasor history,
pair sweep and score, placed four times) and the top `szd_top` (acquisition,
spectral unit, configuration, combiner), with 23 SRAMs in all.

![Top level with its four partitions](doc/szd_top_layout.png)

Both levels passed their whole sign-off runs (SIGNOFF PASS, partition on
commit `bcd19c4`, top on commit `ad0a1e2`). `signoff/pending` lists no open
item. The remaining weaknesses are listed under Status.

## Targets and results

The table gives every target of the specification with its measured figure.
Sign-off figures come from the whole runs of each level (partition:
`runs/szd_band_signoff_full_2.json`; top: `runs/szd_top_signoff_full_3.json`),
the rest from the project's own scripts and benches on the same layouts
(`runs/README.rst`). The partition's layout was built from the flow of
commit `7e139cc` and signed off on commit `bcd19c4` (its RTL then differed
only by two assertions, removed in `ce526c0`, which synthesis ignores). The
top's layout (run 10) was built and signed off on commit `ad0a1e2`. Timing is
at the slow corner (1.08 V, 125 C) for setup and the fast corner for hold,
with 5% derates, 0.25 ns setup and 0.05 ns hold uncertainty, and extracted
parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 8.0 ns (`func`), 40.0 ns (`shift`) | met in both modes | sign-off |
| Partition setup WNS, func / shift | >= 0 | +0.023 / +24.456 ns | sign-off |
| Partition hold WNS, func / shift | >= 0 | +0.122 / +0.122 ns | sign-off |
| Top setup WNS, func / shift | >= 0 | +0.318 / +24.437 ns | sign-off |
| Top hold WNS, func / shift | >= 0 | +0.071 / +0.071 ns | sign-off |
| TNS, every mode and corner | 0 | 0 at both levels and flat | sign-off, `make flat-timing` |
| Flat setup WNS, slow / fast | >= 0 | +0.443 / +2.497 ns | `make flat-timing` |
| Flat hold WNS, slow / fast | >= 0 | +0.179 / +0.080 ns | `make flat-timing` |
| Partition hops, setup / hold (worst) | >= 0 | +3.175 / +0.342 ns | `make flat-timing` |
| Insertion delay inside a partition | <= 2.7 ns | 1.437 to 1.446 ns | `make clock-figures` |
| Insertion delay, root to any flop | <= 5.1 ns | 2.178 ns | `make clock-figures` |
| Skew over every flop | <= 0.6 ns | 0.588 ns (slow), 0.228 ns (fast) | `make clock-figures` |
| Skew between port registers of a hop | <= 0.6 ns | 0.227 ns at most | `make clock-figures` |
| Chain and score hop, west to east pins | <= 3 cycles | 2 cycles, every beat | partition bench |
| Score add | 1 cycle | 1 cycle | partition bench |
| Detection latency, `LANES` = 3 / 10 (built) | <= 95,000 cycles | 88,120 / 27,928 | `make sim-top-lanes`, sign-off bench |
| Sweep length, `LANES` = 3 / 10 | 32 G(L) + pipeline | 88,078 / 27,886 cycles | `make sim-band-lanes` |
| Partition placed cell area | <= 0.50 mm2 | 0.4971 mm2 | sign-off |
| Partition utilization (plan's definition) | 62% | 61.2% | `make check-floorplan-szd_band-final` |
| Partition outline, aspect | about 1.6 | 920.0 x 1,474.2 um, 1.60; 62% would give about 920 x 1,463 um | sign-off, plan section 7.2 |
| Top outline | 3:1, under 7 mm2 | 4,524.5 x 1,508.2 um, 3.00, 6.824 mm2 | sign-off goal |
| Channels between partitions | <= 30 um | 30 um | floorplan |
| Static IR drop, partition / top | 1.0% / 1.5% | 0.074% / 0.149% | sign-off |
| DRC, partition / top | 0 | 0 / 0 | sign-off |
| LVS, partition / top | clean | pass / pass | sign-off |
| Antennas, router markers | 0 | 0 at both levels | sign-off |
| Cells, partition | about 29,000 | 24,209 synthesized, 28,980 placed | sign-off |
| Cells, top's own | about 22,000 | 22,210 synthesized, 26,985 placed | sign-off |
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

The items below are open.

| Item | Reason |
|---|---|
| Rebudget from flat timing | not yet made. Flat timing shows at least 3.175 ns of setup and 0.342 ns of hold slack on every partition hop and at most 0.227 ns of skew between port registers, against a budget that keeps 0.6 ns of skew for hold. |
| Mutants that only hold a clock gate open | three survivors change nothing but power and cannot be seen at the ports. |
| `u_combiner.alarm` inverted | survives: the alarm state is read only on one cycle parity, so the inverted register is equivalent in use. |
| Flow-only exception | the flow times `scan_en`'s own paths over five periods, because it changes only between shift cycles. Sign-off holds `scan_en` by case analysis in both modes. |
| Thin margins | partition setup +0.023 ns on its output ports, skew over every flop 0.588 ns of 0.6. |
| Scorer lane select | for index values past the last lane, which never occur, the RTL reads past the end of the lane results; the RTL-to-netlist proof of the project's own equivalence run treats the unknowns as don't-care. |

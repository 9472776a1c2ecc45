# SZD seizure-onset detector

SZD scores phase synchrony between the 128 channels of an ECoG neural
interface in four frequency bands and sends a detection record to the
stimulation controller for every 500 Hz frame. It is built in IHP SG13G2 at
125 MHz as two levels: the partition `szd_band` (one band's phasor history,
pair sweep and score, placed four times) and the top `szd_top` (acquisition,
spectral unit, configuration, combiner), with 23 SRAMs in all.

![Top level with its four partitions](doc/szd_top_layout.png)

The design is signed off: one `make signoff` run from a clean checkout gave
SIGNOFF PASS at both levels, and the project's own scripts passed. No
sign-off item is open; `signoff/pending` lists the project's own open items
and weaknesses, which are also given under Status. The hand-off package and
its notes (`doc/handoff.rst`) are built by `make handoff`.

## Release 1.0

Release 1.0 is commit `61c1101`. From one clean checkout of it, `make
signoff` rebuilt both levels and gave SIGNOFF PASS at both, with every own
script passing (1,742 s); `make handoff` built the hand-off
package and its manifest check passed (27 files); and the sign-off
command's release runs, `signoff run signoff/szd_band.toml --release` and
`signoff run signoff/szd_top.toml --release`, each with its own `--out`,
gave SIGNOFF PASS against `runs/signoff.csv` in 579 s and 635 s. The record,
with the last lines of both release runs and what was not run, is
`runs/release_1_0.rst`, and the excerpts are
`runs/szd_band_signoff_release_1_0.json`,
`runs/szd_top_signoff_release_1_0.json`,
`runs/szd_band_signoff_full_6.json` and `runs/szd_top_signoff_full_7.json`.
The release's sign-off figures equal those in the table below in every
digit given, and its hand-off reports equal, byte for byte, those of the
`3ca6417` run that the table and the hand-off notes quote.

Closed: both levels signed off with their goals; the hand-off package
(partition abstract, Liberty at three corners, netlists, parasitics at
three corners, GDS of both levels, budget file and reports, model against
flat timing, scan description, manifest with its check) and its notes.
Open: no sign-off item; the project's own open items are listed in
`signoff/pending` and under Status, with their figures. No row is a
'tool:' row.

To reproduce the release, from a clean checkout of `61c1101` with `build/`
linked to an empty folder:

    make signoff && make handoff && make handoff-check
    signoff run signoff/szd_band.toml -j 8 --release --out build/so/rel_szd_band
    signoff run signoff/szd_top.toml -j 8 --release --out build/so/rel_szd_top

## Targets and results

The table gives every target of the specification with its measured figure.
All figures come from one `make signoff` run from a clean checkout of
commit `3ca6417` (31 minutes): the whole sign-off runs of both levels
(`runs/szd_band_signoff_full_5.json`, `runs/szd_top_signoff_full_6.json`,
both SIGNOFF PASS with their goals passing) on partition run 11 and top run
13 of `runs/README.rst`, rebuilt unchanged, and the project's own scripts
and `make handoff` in the same checkout. The scan enable figures come from
`make scan-enable-arrival` in that checkout after the run. Timing is at the
slow corner (1.08 V, 125 C) for setup and the fast corner for hold, with 5%
derates, 0.25 ns setup and 0.05 ns hold uncertainty, and extracted
parasitics, scaled by 1.12 and 0.88 for the corners.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 8.0 ns (`func`), 40.0 ns (`shift`) | met in both modes | sign-off |
| Partition setup WNS, func / shift | >= 0 | +0.430 / +25.221 ns | sign-off |
| Partition hold WNS, func / shift | >= 0 | +0.060 / +0.060 ns | sign-off |
| Top setup WNS, func / shift | >= 0 | +0.368 / +24.518 ns | sign-off |
| Top hold WNS, func / shift | >= 0 | +0.043 / +0.043 ns | sign-off |
| TNS, every mode and corner | 0 | 0 at both levels and flat | sign-off, `make flat-timing` |
| Flat setup WNS, slow / fast | >= 0 | +0.283 / +2.488 ns | `make flat-timing` |
| Flat hold WNS, slow / fast | >= 0 | +0.188 / +0.048 ns | `make flat-timing` |
| Partition hops, setup slow / hold fast (worst) | >= 0 | +4.061 / +0.249 ns | `make flat-timing` |
| Partition port budgets against flat timing | every side | all kept in `func`; `u_band0/scan_in` 0.096 ns past in `shift` | `make handoff` |
| Insertion delay inside a partition | <= 2.7 ns | 1.555 to 1.570 ns | `make clock-figures` |
| Insertion delay, root to any flop | <= 5.1 ns | 2.103 ns | `make clock-figures` |
| Skew over every flop | <= 0.6 ns | 0.446 ns (slow), 0.163 ns (fast) | `make clock-figures` |
| Skew between port registers of a hop | <= 0.3 ns | 0.141 ns at most | `make clock-figures` |
| `scan_en` over five shift periods | >= 0 | +26.481 ns (top), +27.665 ns (partition) | `make scan-enable-arrival` |
| Chain and score hop, west to east pins | <= 3 cycles | 2 cycles, every beat | partition bench |
| Score add | 1 cycle | 1 cycle | partition bench |
| Detection latency, `LANES` = 3 / 10 (built) | <= 95,000 cycles | 88,120 / 27,928 | `make sim-top-lanes`, sign-off bench |
| Sweep length, `LANES` = 3 / 10 | 32 G(L) + pipeline | 88,078 / 27,886 cycles | `make sim-band-lanes` |
| Partition placed cell area | <= 0.50 mm2 | 0.4919 mm2 | sign-off |
| Partition utilization (plan's definition) | 62% | 62.0% | flow report, floorplan check |
| Partition outline, aspect | about 1.6, goal <= 1,340,000 um2 | 916.8 x 1,459.08 um, 1.59, 1,337,685 um2 | sign-off goal |
| Top outline | 3:1, under 7 mm2 | 4,513.4 x 1,504.4 um, 3.00, 6.790 mm2 | sign-off goal |
| Channels between partitions | <= 30 um | 29.76 um | `make check-floorplan-szd_top` |
| Static IR drop, partition / top | 1.0% / 1.5% | 0.080% / 0.152% | sign-off |
| Power at 125 MHz, typical, sign-off workload | none | 61.46 mW a partition, 258.60 mW in all | sign-off |
| DRC, LVS, antennas, router markers | clean | clean at both levels | sign-off |
| Cells, partition | about 29,000 | 24,234 synthesized, 28,545 placed | sign-off |
| Cells, top's own | about 22,000 | 22,162 synthesized, 26,117 placed | sign-off |
| Coverage, lines / branches | >= 90% | partition 100 / 100%, top 100 / 98.9% | sign-off |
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
| `make handoff` | the hand-off package and its manifest check in `build/handoff` |
| `make sim-band-gates`, `make sim-top-gates`, `make mutants-rtl` | the benches with their clock-gate checks, and directed mutants |

The test command is `make ci`. It needs the installed `signoff` command, the
IHP SG13G2 PDK in `$PDK_ROOT` and the tools named in `tools/README.rst`.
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
reason from a report, a review or a failing test.

The port budget of the partition was reworked once from flat timing (outputs
hold 0.3 ns instead of 0.6 ns), with the figures before and after in
`runs/rebudget_01.rst`. The items below remain open or are known weaknesses.

| Item | Reason |
|---|---|
| Scan inputs past their budget | in `shift`, `u_band0/scan_in` arrives 12.096 ns after the clock against its 12.0 ns budget, because the top's `scan_in` ports take the whole 12.0 ns; the hop keeps 26.317 ns of setup slack. |
| Timing models on nominal parasitics | the partition's models read up to 0.117 ns more hop setup and 0.031 ns more hop hold slack than flat timing on each corner's parasitics. Models written on the corners' parasitics made the top's global route overflow in its west strip (808 nets over 776 tracks), and the top was not reworked for that. |
| Flat timing against sign-off | on the top's worst setup path flat timing reads +0.283 ns and the top's sign-off +0.368 ns; the cause was not traced. |
| Sign-off's mutant survivors | `u_combiner.alarm` inverted toggles the register on every cycle without a score, and every score reaches the combiner on the same cycle parity after reset, so it is equivalent in use (review row G1; shown by runs, not proved). The three clock-gate survivors stay in sign-off's count because its bench may not reach inside the design; `make mutants-rtl` catches them with the clock-gate checks. |
| Flow-only exception | the flow times `scan_en`'s own paths over five periods, because it changes only between shift cycles (interface specification, section 4). Sign-off holds `scan_en` by case analysis in both modes; the scan testbench asserts the protocol and `make scan-enable-arrival` times it. |
| Thin hold margins | top hold +0.043 ns and partition hold +0.060 ns at the fast corner, both at SRAM inputs whose library hold is up to 0.366 ns; flat hold +0.048 ns. |
| Top glitch rule | the equivalence run of the top leaves the glitch rule off (`tools/README.rst`). |
| Partial proofs | sign-off's RTL check rests 596 of 13,426 compare points of the partition and 130 of 7,796 of the top on random cycles; the project's own equivalence run proves both netlists. |

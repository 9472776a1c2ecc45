..
   ===========================================================================
   design_review.rst
   Review findings against the plan
   ===========================================================================

=====================
SZD design review
=====================

1. Scope
========

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the partition boundary and the corners, the clock and power plans, and the
design's own hazards. The sweep table, the bank-conflict rule, the lane
word length, the magnitude clamp, the score-chain alignment, the 3-lane
latency, the 6.55 ns hop, the layer directions, the IR split and the SRAM
word counts were recomputed and hold.

A second reading of the plan and the requirements added the cases S1 and
S2. They were settled in the interface specification before the RTL was
written.

2. Findings
===========

Each finding is listed with its failing case, its severity, the fix now in
the plan and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 0.53 mm2 of placed cells and 62% the partition grows to about
       928 x 1,485 um and the 3:1 top to over 7 mm2. The break-even is
       about 0.51 mm2.
     - serious
     - A ceiling of 0.50 mm2 of placed cells with tree and repair cells.
       Area is recovered in the design before ``LANES`` is lowered.
     - the area reports of every layout stage, the floorplan check
       (``make check-floorplan-szd_band``), the top's die-area goal
   * - R2
     - The logic band (0.42 mm2) would hold 0.40 to 0.48 mm2 of cells, while
       the register columns held only their port registers.
     - serious
     - The lanes and the row register are split between the south parts of
       the two register columns.
     - the floorplan check's band and column densities, the global-route
       congestion report (``runs/szd_band_01_column_crossing.rst``)
   * - R3
     - The 512x64 read takes 6.42 to 6.56 ns, which leaves 0.64 ns for wire
       and skew on ``u_pairw``, ``u_state0`` and ``u_state1``.
     - serious
     - Read time stated per macro. Every read register sits at its pins
       with no logic before it. A two-cycle read with an asserted
       multicycle path is the fallback.
     - ``reports/place_pairw.txt`` of each partition run and the top's
       state-SRAM paths, the sign-off slack check
   * - R4
     - A 500 um west strip at the top would be 80 to 90% full while the east
       strip stayed under 20%.
     - serious
     - West strip about 580 um, east strip about 60 um.
     - the top's placement run and its strip densities
       (``runs/szd_top_01_placement_spill.rst``)
   * - R5
     - After a reset in mid-packet the receiver takes a data beat as a
       header, and every later packet stays out of phase.
     - serious
     - A sync pattern in every header. Beats are dropped and counted until a
       header matches.
     - top bench run ``reset_packet``
   * - R6
     - A pair-weight read response has no slot on the two-cycle chain, so
       it overwrites a passing beat or delays the chain.
     - moderate
     - The partition consumes its own reads and sends the responses from a
       queue of 4 in idle slots. Reads are issued against 4 credits.
     - partition bench runs ``config`` with the two-cycle hop check, top
       bench run ``reads``
   * - R7
     - A reset pulse shorter than the partitions' reset lag lets a stale
       score or read beat into the freshly reset combiner.
     - moderate
     - The combiner and frame-done logic ignore partition outputs until the
       top's clearing has finished.
     - top bench run ``short_reset``, partition bench runs ``reset``
   * - R8
     - With ``det_ready`` low, frame-done still released the next frame, so a
       record was dropped or took an entry reserved for a read response.
     - moderate
     - Frame-done only once the record is queued and an unreserved entry is
       free, so backpressure reaches ``acq_ready``.
     - top bench run ``backpressure``
   * - R9
     - ``u_pairw`` ran 0.48 um past the core, and the register columns
       touched the SRAM pin edges.
     - minor
     - ``u_pairw`` flush with the core's east edge (x = 127.12 at the 62%
       outline) and a keep-out on every SRAM pin edge (2.5 um as built,
       because of the well rule of the plan's section 7.1).
     - the flow gate (``make check-flow``), the floorplan check
   * - R10
     - The top's grid reached neither the turned state SRAMs nor the top's
       cell rails.
     - minor
     - Metal1 rails, TopMetal1 straps in the top's own strips and TopMetal2
       over the whole die.
     - the sign-off grid and IR drop checks at the top
   * - S1
     - With a sync pattern that a sample can take, a reset that cuts a sample
       set lets a later sample beat pass for a header. The next 64 beats are
       then read as a sample set, and configuration writes among them are
       lost with one dropped beat counted.
     - serious
     - The pattern is 0x8000, which the front end never sends as an
       even-channel sample. Configuration data travels in the upper halves
       of two beats, with zero low halves.
     - top bench run ``reset_packet`` (sample beats shaped like headers)
   * - S2
     - A coefficient or threshold write right after a frame's last sample
       was applied while that frame was still in flight, so two channels or
       the frame's alarm used the new value and the rest the old one.
     - moderate
     - Configuration writes wait until earlier samples have left the
       spectral unit. Thresholds and enable travel with the frame in a
       thresholds beat ahead of its frame-end beat.
     - top bench run ``ordering``

3. Layout review
================

The signed-off layouts, their benches and the project's own checks were
reviewed once more at the 62% outline. Each finding is listed with its
failing case, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - G1
     - No run held the total between the thresholds, so the alarm's hysteresis
       was untested. Sign-off's mutant ``u_combiner.alarm`` inverted also
       survived the new run, because it inverts the register for both of its
       readers, the threshold select and the hold. The register then toggles
       on every cycle without a score, and the spectral unit issues every
       frame end in phase 0, so each score reaches the combiner an odd
       number of cycles after reset (27 of 27 scores in five runs, read by a
       probe in a scratch copy of the bench). The mutant reads the true value
       at every score and is equivalent in use. No proof of this was run.
     - The top bench's run ``hysteresis`` takes the total above
       ``THR_ON``, holds it between the thresholds for three frames, takes
       it below ``THR_OFF`` and between them again, checked against the
       model frame by frame.
     - top bench run ``hysteresis``, ``make mutants-rtl`` (the select
       alone inverted is caught by that run)
   * - G2
     - Three clock-gate mutants survived: the scan enable of a history read
       gate inverted, a lane gate's scan enable stuck at 1, and a lane
       gate's enable stuck at 1. They change no output.
     - Both benches count every gated clock's edges and assert that it
       stops in its idle window (sweep units between sweeps, the spectral
       unit with no samples, the combiner with no beats) and runs while its
       unit works. The checks read RTL names, so they are built with the
       define ``SZD_GATE_CHECKS`` only. Sign-off's bench may not reach
       inside the design, and its mutant count still lists the three.
     - ``make sim-band-gates sim-top-gates``, ``make mutants-rtl``
       (each of the three caught), ``make mutants-rtl-fails``
   * - G3
     - The scorer's lane select read past the last lane for index values that
       never occur, and the equivalence run treated the RTL's unknowns as
       don't-care, so it hid the X source.
     - The lane index rests one past the last lane, the select is padded
       to a power of two, every branch of the seven chains assigns its
       value, and the equivalence run stops on any X.
     - ``make equiv-band equiv-top``, ``make equiv-x-fails``, the benches at
       ``LANES`` = 3 and 10
   * - G4
     - The outputs' -0.3 ns hold budget covers 0.3 ns of skew between the
       port registers of a hop, but the clock figures accepted up to 0.6 ns,
       so a hop with 0.45 ns passed.
     - The skew between the port registers of a hop is held to 0.3 ns. The
       skew over every flip-flop keeps its 0.6 ns limit.
     - ``make clock-figures``, ``make clock-figures-fails`` (a case with
       0.45 ns on one hop)
   * - G5
     - The records of the whole runs were written by hand. The top's left
       out ``bench_max_detect_latency``, which the report held and the goal
       check passed, and the partition had no goal to show.
     - The records are written from each report by ``make
       signoff-excerpts`` with every goal item and the figure it names, and
       a goal without its figure fails the record. The partition's limits
       now hold the outline goal.
     - ``make signoff-excerpts-fails``, the records of the last whole runs
       in runs/
   * - G6
     - Sign-off holds ``scan_en`` by case analysis, so its tree was timed
       only by the flow's five-period exception, with no protocol stated.
     - The interface specification (section 4.2) gives one cycle from an
       edge to a ``scan_en`` change and five from the change to the next
       edge. The gate-level scan testbench drives and asserts it.
     - ``make scan-band scan-top``, ``make scan-band-protocol-fails``,
       ``make scan-enable-arrival`` and its fault case
   * - G7
     - The worst paths, and the slack of the operand crossbar and of each
       lane's accumulator, were not on record.
     - A record of each level is generated from the sign-off reports, with
       a table by class from the flow's timing of the final database.
     - ``make worst-paths``, ``make worst-paths-fails``, the worst path
       records in runs/

4. Hand-off review
==================

The hand-off of release 1.0 was read as an integrator would read it: the
README, the pending list, the run records, the hand-off notes, the layout
pictures, the worst path records and the constraints. Four of its open
items were faults of the hand-off rather than weaknesses, and two were
faults of the record. Each finding is listed with its case, the fix and the
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - H1
     - The partition's slow and fast models were written on the nominal
       extraction, so through them the top read up to 0.117 ns more hop
       setup slack and 0.031 ns more hop hold slack than flat timing on the
       same corner. Written on the corners' parasitics they made the top's
       global route overflow out of its north-west strip (808 nets over 776
       tracks), because the timing-driven placement had drawn about 170
       cells into the open rows above ``u_band0``.
     - Each model is written on its own corner's parasitics, and the model
       report times the top on its corner parasitics as well. The rows
       above the partitions are closed, the timing-driven placement holds
       ``scan_en`` at 0, and the top's routed stages and ECO work on the
       corners' scaled extraction.
     - the hand-off's model report, ``runs/szd_top_04_west_strip.rst``
   * - H2
     - In ``shift`` the ``scan_in`` ports drove ``u_band0``'s scan inputs
       directly, so those inputs arrived 12.096 ns after the clock against
       the partition's 12.0 ns budget.
     - Each chain starts at a top flip-flop beside ``u_band0``'s scan pins,
       which a multiplexer on ``scan_en`` passes to the partition in shift.
       In functional mode the multiplexer passes the port, as the RTL joins
       them, so sign-off's equivalence holds.
     - the hand-off's budget report, ``make scan-top``, ``make
       check-floorplan-szd_top`` and its fault case
   * - H3
     - Flat timing read +0.283 ns on the top's worst setup path, where
       sign-off read +0.368 ns, and the cause was not traced.
     - The two part at the top's parasitics. The platform's wire settings
       gave the cut layers a tenth of the technology LEF's resistance,
       which the router's extractor used. Estimates and extraction now take
       the LEF's values. The router's extractor also gives 3.5% more
       capacitance than sign-off's on the same rules, which stays listed.
     - ``runs/flat_vs_signoff.rst``, pending row ``flat_vs_signoff``
   * - H4
     - The pending list and the release record described a stricter copy
       of the kit's antenna deck, made at run time and built by no target.
     - The row and the paragraph are gone. The records give what sign-off's
       antenna check ran and found.
     - ``runs/release_1_0.rst``, section 4
   * - H5
     - The project's own open items stood under keys with colons, where the
       specification asks for keys without one.
     - The rows carry plain keys and the figures of the release 1.1 run.
     - ``signoff/pending``
   * - H6
     - The README and the release record named a tag that the repository
       does not hold.
     - Each release is named by its commit alone.
     - README, ``runs/release_1_0.rst``, ``runs/release_1_1.rst``

5. Power change review
======================

The partition's power changes of release 1.2 were reviewed against the plan
alone before they were built: bank enables for the banks that a group uses,
a row register in four banks by slot, and clock gates on registers that load
rarely. The review worked each case through the plan and judged none of the
changes to alter the memory organization, the read order or the pipeline
depth. Each finding is listed with its case, the fix and the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A proposed rule stopped the row register in a row's last group. A
       bank is always read at its last entry, so in row 116 (columns 117
       to 126, then column 127) slot 4 of the last group read slot 0's
       phasor. 117 rows had 28 of 32 slots wrong.
     - serious
     - The rule was dropped. Every bank shifts on its own slots in every
       group, which returns each slot's phasor 32 cycles later as before.
     - the partition bench, which failed on every run with the rule in
   * - P2
     - The bank formula has no meaning while the SRAMs are cleared or
       written.
     - minor
     - The formula selects banks for sweep reads only. Clearing and
       phasor writes keep their own enables.
     - the partition bench runs ``reset`` and ``config``
   * - P3
     - The chain hop's west registers are gated by a port's valid, so the
       input budget ends at a clock gate, which is clocked ahead of its
       registers. The hop's port registers now sit behind gates at both
       ends.
     - minor
     - Confirmed: the flat clock figures read 0.709 to 0.761 ns of skew
       between the port registers of the hops, with the gates' clock pins
       as capture points. The chain hop's beat registers, the scorer's held
       score and the top combiner's beat and score registers stay on the
       free clock. The output registers, whose gates registers inside the
       partition open, stay gated.
     - ``make clock-figures`` (hop skew 0.237 ns at most after the fix)
   * - P4
     - Without reset in its enable, the west data register stays unknown
       after reset until the first beat.
     - minor
     - None needed. The west registers stay on the free clock (P3).
     - ``make sim-band-4state``
   * - P5
     - A pair-weight read register that loads one cycle after the access
       would capture too early with the plan's fallback of a two-cycle
       read.
     - minor
     - None. The fallback is not used, and the enable would move with
       the read latency.
     - the sign-off slack check on the 512x64 read path
   * - P6
     - The enables of the scorer's output score and of the pair-weight
       write data were not stated.
     - minor
     - The output score loads for reset or a leaving score and holds
       between scores as before. The write data loads for a write or the
       clearing.
     - the partition bench

6. Onset change review
======================

The onset persistence of release 1.3 was reviewed as proposed, before it was
built: an ``ONSET`` register and a run ``R`` at the top, ``ONSET`` carried in
bits [4:1] of the thresholds beat through the unchanged partitions, and the
whole built as a functional ECO on release 1.2's routed top. It was read
against the plan and the interface specification (sections 1.3, 1.5 to 1.10
and 2.2) alone. The cases worked were the ``ONSET`` bits through the four
partitions, a configuration write between a frame's last sample beat and its
thresholds beat, ``ONSET`` raised, lowered and set to 0 in a run, reset in a
run and before a chained score, new flip-flops off a scan chain or the clock
tree, the frozen check's except patterns, ``R`` at 15, ``CTRL.enable`` at 0,
``ONSET`` 1 against release 1.2, the hysteresis with the alarm low, and the
timing and hold of the new paths. Each finding is listed with its case, the
fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Bits [4:1] of a thresholds beat through the four partitions. Section
       2.2 passes every beat other than a partition's own configuration
       beats on unchanged, two cycles a hop. Configuration beats are taken
       by kind and band field, and all four bands take theirs before the
       combiner. Bits [11:10] of a thresholds beat stay 0 in both designs,
       so ``ONSET`` touches no band field. A partition in reset or clearing
       drops a whole beat, and only within 4 cycles of a top reset, while the
       combiner ignores its outputs. Read-data beats (kind 4, address 0) go
       in idle slots only and cannot displace a thresholds beat.
     - none
     - None needed: the specification guarantees the bits. The combiner
       loads its frame ``ONSET`` on kind 5 only, beside ``THR_ON``; the same
       bits of a frame-end beat hold F[4:1].
     - top bench run ``onset_three`` through the partitions' RTL, with
       release 1.2's equivalence proof of the partition netlist
   * - O2
     - The planned values 0, 1, 3 and 15 never set ``ONSET`` bits 3 and 2
       unequal, so a swap of address bits [4] and [3] anywhere from
       ``szd_chain_tx`` to the combiner, the new wiring of ``u_band3``'s
       ``chain_out_addr[4:1]`` included, passes every run: 0011 and 1111
       read the same swapped.
     - minor
     - ``onset_limits`` adds ``ONSET`` 4 (0100). Swapped it reads 8, and the
       alarm rises on the eighth frame instead of the fourth.
     - top bench run ``onset_limits``
   * - O3
     - A configuration write between a frame's last sample beat and its
       thresholds beat. The chain transmitter builds the thresholds beat
       from the live registers about 60 cycles after the last sample beat
       (plan 3.2). The write header waits with ``acq_ready`` low (section
       1.3) until the frame's frame-end beat, which follows the thresholds
       beat, has been sent, so the beat carries the old ``ONSET`` as it
       carries the old ``THR_ON``. A write during the sweep lands after the
       combiner has loaded the frame's ``ONSET``, and the next frame's
       thresholds beat cannot come before frame-done.
     - none
     - None needed. ``ONSET`` follows the rule that ``THR_ON`` follows.
     - top bench runs ``onset_write_last`` and ``ordering``
   * - O4
     - "In force when its last sample beat was accepted" is ambiguous for a
       write whose last data beat directly precedes the last sample beat
       and which is applied after that sample beat is accepted: by the
       wording the frame takes the old value, by stream order and by how
       the thresholds beat is built the new one. ``THR_ON``, ``THR_OFF`` and
       ``CTRL.enable`` share the wording.
     - minor
     - Sections 1.5, 1.8 and 1.10 read: "a frame uses the value of the last
       write to the register that precedes the frame's last sample beat in
       the stream, or the reset value". ``onset_write_last`` adds a write
       directly before the last sample beat.
     - top bench run ``onset_write_last``
   * - O5
     - ``ONSET`` changed in a run. At ``ONSET`` 5 after three frames at or
       above ``THR_ON``, ``R`` = 3. Raised to 7, the alarm rises on the
       seventh frame of the run. Lowered to 5 (``R + 2``), the next frame
       gives ``R`` = 4 and the one after raises; to 4 (``R + 1``), 2 or 0
       (acts as 1), the next frame raises if it reaches ``THR_ON``, else
       ``R`` = 0. ``R`` takes ``R + 1`` only if ``R + 1 < max(ONSET, 1)
       <= 15``, so ``R <= 14`` after any change. Section 1.8 says "at or
       below ``R + 1``", the bullet in 1.10 "below ``R + 1``" and the
       planned run "below ``R``", which leaves out the boundary.
     - minor
     - 1.10 reads "Lowering ``ONSET`` to ``R + 1`` or below". ``onset_lowered``
       lowers to ``R + 2``, ``R + 1``, a value below ``R`` and 0, each with
       the next frame once at or above ``THR_ON`` and once below it.
     - top bench run ``onset_lowered``
   * - O6
     - Reset in a run. ``R``, the alarm and ``ONSET`` restart at 0, 0 and 1,
       and at ``ONSET`` 1 ``R`` cannot be seen: ``R + 1 >= 1`` always, and
       ``R' = R + 1`` needs ``R + 1 < 1``, so ``R'`` = 0 every frame. A run
       that leaves ``ONSET`` at 1 after the reset passes with ``R`` not
       reset. Rewritten to 3 with a stale ``R`` of 2, the first frame
       reaching ``THR_ON`` raises (2 + 1 >= 3), not the third. A reset
       between the thresholds beat and the chained score is safe: the
       combiner ignores the partitions until clearing ends and the next
       thresholds beat reloads the frame ``ONSET``, but that register has
       no stated reset although section 1.9 resets every top register.
     - minor
     - ``onset_reset`` writes ``ONSET`` 3 in the first cycle after clearing
       ends and expects the alarm on the third frame after reset. The frame
       ``ONSET`` register resets to 1 with ``THR_ON``'s frame register.
     - top bench run ``onset_reset``, the four-state simulation
   * - O7
     - The ECO joins each new flop to "the clock net of its neighbours",
       chosen by position, not by the patched netlist. The proposal puts
       ``ONSET`` on the free clock, but its neighbours' "configuration clock
       net" is gated (plan 5.2): on a gate whose enable decodes release
       1.2's mapped addresses, ``ONSET`` never loads a write and stays 1, so
       the alarm rises on the first frame at ``ONSET`` 3. The frame
       ``ONSET`` hung on the free clock loads on every beat and holds the
       address of the last one, a frame-end beat's F[4:1] (frame 6 gives
       3) or a read-data beat's 0. The frozen check excepts new sinks on
       any net, an equivalence proof with ideal clock pins sees equal
       next-state functions, and the bench runs on RTL, so none of them
       need catch it.
     - serious
     - Each new flop joins the net that the patched netlist gives it:
       ``ONSET`` and ``R`` a free-clock leaf, the east register the beat
       registers' free-clock leaves (plan 5.2), the frame ``ONSET``
       ``THR_ON``'s gate. The except entries name flop and net. If
       ``ONSET`` is gated after all, the gate's enable is a changed cone.
     - the sign-off frozen check, the equivalence proof of the ECO netlist
       with clock-gate enables compared (a frame ``ONSET`` on the free
       clock must fail it)
   * - O8
     - New flops left out of a scan chain or off the clock tree. The plan
       adds 16 (``ONSET``, east register, frame ``ONSET`` and ``R``, 4 each).
       The ``clock_tree`` keep holds the start tree with new sinks excepted,
       so a flop with no clock changes nothing it keeps and passes, as does
       a flop outside every chain. If the scan description takes its
       lengths from the ECO's own stitching, a missed flop agrees with it.
     - minor
     - The scan shift simulation expects release 1.2's chain lengths plus
       the new flops of each chain, 16 in all. The scan check fails on a
       flop outside every chain, sign-off timing on an unclocked register,
       and the clock figures count every flop of the netlist.
     - the scan shift simulation on the ECO layout, the floorplan and scan
       checks, the clock figures on the ECO layout
   * - O9
     - An except pattern such as ``u_combiner*`` hides a moved start cell of
       the combiner, such as an existing beat register beside the new east
       flops, the very cells the ECO places next to. A wildcard on fill
       names can match a register of the same name. A negative test that
       moves a cell outside every pattern says nothing about the patterns.
     - serious
     - The except lists exact instance names written by the ECO from its own
       lists (removed gates, removed fill, new sinks), with no wildcard, and
       an entry that matches no cell or more than one fails. The negative
       test moves an existing beat register of the combiner, a cell of
       ``szd_config`` outside the cones and ``u_band3``, and each must fail.
     - the sign-off frozen check and its negative test
   * - O10
     - "Repair only the paths the ECO touched" can resize or move start
       cells on those paths (the drivers of the comparators, the hop's
       fan-in), which the ``placement`` keep forbids and the except does
       not list. The frozen check then fails, or invites a broader pattern.
     - minor
     - Repair inserts buffers and sizes new cells only. A start cell that
       must change is excepted by exact name and reported.
     - the sign-off frozen check
   * - O11
     - ``R`` at 15 after a scan load or an upset. Computed in 5 bits,
       ``R + 1`` = 16 raises the alarm on the next frame at or above
       ``THR_ON``. In 4 bits it wraps to 0 and the alarm stays low for that
       frame. Either way ``R'`` = 0 on the next frame. ``max(ONSET, 1)``
       is redundant while ``R + 1`` cannot wrap, so a mutant that drops it
       is equivalent.
     - none
     - None needed: 15 is unreachable after reset and leaves in one frame.
       The RTL computes ``R + 1`` in 5 bits, so model and RTL agree if a
       bench forces 15.
     - the equivalence proof of the ECO netlist, sign-off mutants (the
       ``max`` mutant listed as equivalent)
   * - O12
     - ``CTRL.enable`` at 0 in a run. At ``ONSET`` 3, frame 1 enabled
       (``R`` = 1), frames 2 and 3 disabled: the alarm rises on frame 3 with
       no record, and frame 4, enabled at or above ``THR_OFF``, shows alarm
       1 with no rising record before it. Enable and ``ONSET`` share the
       thresholds beat, so they change on the same frame.
     - none
     - None needed. Section 1.10 states it.
     - top bench run ``onset_disabled``
   * - O13
     - ``ONSET`` 1 against release 1.2. At 1 or 0, ``R'`` = 0 every frame
       (O6) and the alarm follows section 1.5 bit for bit. A stream that
       touches 0x000B differs: release 1.2 answers a read with the error
       flag and data 0 and counts a write in ``ADDR_COUNT``. "(Or 0) ... gives
       release 1.2's records" cannot hold, because 0 needs such a write. A
       kept run that uses 0x000B as its unmapped address now tests a mapped
       one. "A read returns the value" does not say that a written 0 reads
       as 0.
     - minor
     - 1.10 reads "gives release 1.2's records for every stream that
       neither reads nor writes 0x000B" and "a read returns bits [3:0] as
       written; a written 0 reads 0". Kept runs use another unmapped address
       (0x000C). ``onset_one`` keeps 0x000B out of its stream.
       ``onset_limits`` writes 0xFFFFFFF0 and reads 0.
     - top bench runs ``onset_one`` and ``onset_limits``, the kept top runs
   * - O14
     - A total between ``THR_OFF`` and ``THR_ON`` with the alarm low gives
       alarm 0 and ``R`` = 0, so it breaks a run as section 1.10 states. A
       break below both thresholds cannot tell this from a mutant that
       counts against ``THR_OFF``. The frame on which the alarm falls gives
       ``R`` = 0 because the alarm was high.
     - minor
     - None needed in the specification. ``onset_three`` breaks its run
       with a total between the thresholds.
     - top bench runs ``onset_three``, ``onset_alarm_high`` and
       ``hysteresis``
   * - O15
     - The alarm and ``R`` update in one 8.0 ns cycle from the score
       registers through the 32-bit saturating adder and two comparators.
       With ``R + 1 >= max(ONSET, 1)`` taken from registers only, the alarm
       gains one AND after the ``THR_ON`` comparator and ``R'`` runs beside
       it. But a register's fan-in cone reaches back to registers, so the
       ECO brings a new, unplaced copy of the adder and comparators for the
       alarm (the routed copy still feeds the record's total) and of the
       whole read mux for the read data. Spread over the east strip, the
       combiner missed by 2.2 ns (plan 7.3).
     - minor
     - The ECO cuts each cone at routed nets whose function is unchanged
       (the comparator outputs, release 1.2's read mux) and places the new
       cells in the combiner's box.
     - flat timing over the ECO top, the equivalence proof of the ECO
       netlist, the power breakdown
   * - O16
     - The four east flops are port registers of the ``u_band3`` hop.
       Release 1.2 measured 0.237 ns of hop skew (P3), 0.063 ns inside the
       0.3 ns that the outputs' hold covers, and the added sinks also slow
       the leaves of the existing beat registers. Placed by their cone in
       the combiner's box, they lie away from ``u_band3``'s east pins
       (plan 6.2).
     - minor
     - The east flops sit beside the beat registers, spread over their
       leaves. The hop skew figure takes its registers from the ECO netlist.
       Hold is repaired with new buffers only.
     - the clock figures on the ECO layout (hop skew within 0.3 ns, the new
       flops included), the hop timing, flat timing at the fast corner
   * - O17
     - By its definition in 1.10, ``R`` counts the frame that raises the
       alarm, which reached ``THR_ON`` while the alarm was low. After a
       rise at ``ONSET`` 15 the text gives 15 and the formula 0.
     - minor
     - 1.10 reads "... whose total reached ``THR_ON`` while the alarm was
       low and did not raise it".
     - top bench run ``onset_limits`` at ``ONSET`` 15
   * - O18
     - Section 3 of the specification lists the cases both benches must
       cover and has none of the onset design. The plan does not describe
       ``ONSET``, ``R``, their clocks or the ECO stage.
     - minor
     - Section 3 adds the onset cases. The plan records ``ONSET`` and ``R``
       on the free clock (an exception to 5.2), the frame ``ONSET`` behind
       the combiner's gate and the ECO stage with its checks.
     - the onset runs as named in section 3

7. 2x2 derivative review
========================

The 2x2 derivative was reviewed from the plan's section 10 and the
interface specification alone, before the run records were written. The
cases worked were the east hop at both corners, clock pins on opposite
edges of the two rows, the R180 partitions under the TopMetal2 grid, the
scan hops across the rows, the moved ``det_*`` pins against their budget,
spare flops on the tree, the SRAM pin edges, and the hops inside the 30 um
column channel, with the clock entry, the row channel, ties and antennas
besides. The arithmetic of section 10 (pin heights in R180, the mirrored
alternative, the east strip's tracks, the strip width and the spare grid)
was recomputed and holds. Each finding is listed with its case, the fix
and the run that covers it. The figures are those of derivative run 3
(runs/szd_top_2x2_03.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The 113 nets from ``u_band1`` to ``u_band2`` run 461.6 to 1,323.4 um
       down the east strip. The partition's output and input paths were
       signed off beside a 30 um hop, and the capturing ``u_band2`` hangs
       on the long clock branch, so fast hold rests on the wire and its
       repeaters.
     - minor
     - None needed in the plan. The repairs buffer the nets, and the hop
       is timed flat like the others, at slow setup and fast hold.
     - hop timing in ``make verif-2x2``: setup +2.3 ns, hold +1.0 ns, port
       register skew 0.131 ns slow
   * - D2
     - Clock pins lie on the west edges in R0 and the east edges in R180,
       so ``u_band1`` and ``u_band3`` sit about 30 um from the channel
       crossing and ``u_band0`` and ``u_band2`` about 950 um from it. The
       0.2 ns between partition pins then rests on the tree builder's
       balancing, and hops ``u_band0`` to ``u_band1`` and ``u_band2`` to
       ``u_band3`` see the opposite residue to hop ``u_band1`` to
       ``u_band2``.
     - major
     - The clock figures gain the 0.2 ns bound between the partitions'
       clock pins at both corners, with a fault case 0.25 ns apart; every
       hop's port register skew is judged at both corners.
     - clock figures in ``make verif-2x2``: pins 0.049 ns slow and
       0.024 ns fast apart, hop skew at most 0.204 ns
   * - D3
     - Section 10.5 put ``clk`` half way up the die, but the pin table
       puts it at 1,052.52 um, 429 um below the row channel, because the
       SRAMs cover the west edge above 1,262 um. The root climbs to the
       channel before it runs east.
     - major
     - Section 10.5 gives the real entry and route. The insertion delay
       from the root stays far inside 5.1 ns.
     - clock figures: 2.78 ns from the root at slow
   * - D4
     - R180 moves any TopMetal1 supply segment of the partition to another
       height, which may then miss the top's TopMetal2 straps.
     - major
     - The partition's TopMetal1 supply pins are 19 stripes a net, each
       from 3.56 to 1,455.52 um, so R180 maps them onto full-height
       stripes and every TopMetal2 strap crosses them in both rows
       (section 10.7 says so).
     - sign-off grid and IR checks: IR drop 0.129%
   * - D5
     - The scan hops run about 950 um along the row channel between
       partitions and about 840 um from ``u_band1`` to ``u_band2``. Shift
       hold rests on the tree's skew alone.
     - minor
     - None needed. The chains are timed in the shift mode at both
       corners and flushed.
     - flat timing in shift, scan shift on all four chains, the chain
       order in the floorplan check
   * - D6
     - Section 10.4 derived 3.75 ns for the ``det_*`` paths without the
       launching register's clock latency, and ``det_ready`` runs through
       the queue's pop logic to about 50 enables.
     - major
     - The budgets count from the registers' mean clock arrival, set by
       the constraints from the built tree, so the latency cancels. The
       ``det_*`` ports are timed endpoints of sign-off and flat timing in
       both modes.
     - sign-off timing (every endpoint, the ports included, +0.3 ns setup
       and +0.1 ns hold or better), flat timing
   * - D7
     - Spare flops in the east strip and at the crossing have no other flop
       near them, and the chain stitched by location takes their scan path
       back to the west strip. The 1% count is not defined.
     - minor
     - Section 10.8 counts 238 functional spares (0.9% of the row top's
       25,574 cells) and 323 cells with ties. Their shift paths are timed
       like every chain link.
     - flat timing in shift, scan shift, the floorplan check's spare
       rules
   * - D8
     - The stacked state SRAMs spread the spectral unit's reads over
       1,574 um of pin edge.
     - minor
     - The read registers stand at the pins as in the row top. The tree
       builder hung ``u_state1`` on two buffers that drive nothing else,
       0.38 ns after its read registers; the flow now keeps only the last
       buffer before each SRAM clock pin.
     - runs 1 to 3: setup +0.291 ns at sign-off before, then the figure of
       run 3
   * - D9
     - ``u_bpw`` faces south while section 10.2 places the spectral unit
       above it, which breaks the rule that SRAM pin edges face their
       logic.
     - major
     - The read registers are fixed in front of ``u_bpw``'s pins, and the
       placer puts the band-power scorer beside and below it (median
       279, 1,334 um) and the receiver by the acquisition pins (median
       y 1,104 um). Section 10.2 gives the places that run 3 reached.
     - flat timing, the floorplan check's keep-out rule
   * - D10
     - The column beside the SRAMs holds the receiver, configuration and
       transmitter besides the spectral unit, and the strip below the
       combiner has no unit assigned.
     - minor
     - The placer spreads the strip's units over its whole height once the
       guide ends. The floorplan check reports the strip's density.
     - floorplan check: 41.4% placed, 44.2% final
   * - D11
     - The column channel hops of both rows need hold cells within a
       470.9 x 29.8 um span that also holds diodes and the entry buffers.
     - minor
     - None needed. The span keeps a partial blockage until placement
       ends.
     - hop timing: hold +0.75 ns on both, floorplan check channel density
   * - D12
     - The crossing of the channels lies under the column channel's hard
       blockage, yet the tree branches there and a spare group is fixed
       there.
     - minor
     - The spare group is fixed before the blockages are made, and the
       hard blockage keeps only placed cells out; clock buffers legalize
       into the row channel beside it.
     - placement check of the flow, sign-off placement check
   * - D13
     - The row channel carries the clock trunk, scan hops, ``scan_en`` and
       the band numbers, and its Metal1 rails are fed only about every
       950 um.
     - minor
     - TopMetal2 straps cross the whole die every 75.6 um and reach the
       channel's rails through the TopMetal1 sets and vias of the grid.
     - sign-off IR check over every rail
   * - D14
     - The entry buffers of the four partitions see different input slews,
       and the partition's insertion delay holds only for its sign-off
       slew.
     - minor
     - The clock figures measure each partition's insertion from its clk
       pin.
     - clock figures: 1.48 ns inside every partition at slow
   * - D15
     - The sign-off constraints take the port budgets from the register
       nearest the mean clock arrival, which on this layout is a spare flop
       (``spare_g00_12``).
     - minor
     - None needed: a metal change that uses a spare flop keeps its clock
       pin, and any register at the mean arrival serves.
     - sign-off timing
   * - D16
     - The east hop's nets, the scan hops and ``scan_en`` end on partition
       input pins after up to 1.4 mm of wire. If the abstract had no gate
       area on those pins, the router's antenna check would pass them
       unseen.
     - minor
     - The partition's abstract gives ``ANTENNAGATEAREA`` on its input
       pins, and the flow puts a diode beside every partition input before
       global routing, as in the row top.
     - sign-off antenna check, the flow's final antenna count (0)
   * - D17
     - The pin table listed ``scan_en`` under shift paths only, but it is
       timed over five 8 ns periods and sets the capture edge. The reset
       copies for the partitions are not placed by the plan.
     - minor
     - Section 10.4 gives ``scan_en`` its five-period timing. The reset
       copies are registers of ``u_reset`` in the west strip, timed like
       every path to the partitions' ``rst_n`` pins.
     - ``make scan-enable-arrival`` on the derivative (+25.230 ns), sign-off
       timing

8. Offset ECO review
====================

The offset ECO was reviewed from the interface specification's offset
section (1.11) and the plan's section 11 alone, after the first ECO runs
(runs/offset_eco_01 to 05) and before the release run. The cases worked
were HOLD set during an onset run and cleared during an offset run, ONSET
lowered during an offset run, R at 14 both ways, an ONSET write right after
a frame's last sample beat, chain address bit 5 on every beat kind, the new
flops' reset and scan, hold of the new short paths, antennas on the
rerouted nets and the budget reference flop, with setup, Metal5, the net
count, the group table, the spare choice, pin access and the equivalence's
scope besides. Each finding is listed with its case, the fix and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - HOLD toggled during an onset run must leave the onset run as it is,
       since neither rule term reads HOLD while the alarm is low. The table
       row holds.
     - remark
     - None needed.
     - bench run ``offset_hold_set``
   * - O2
     - After HOLD is cleared during an offset run and set again, the frames
       counted before the cleared frame are lost, which the table did not
       say.
     - remark
     - Section 1.11's row says that R is 0 after the cleared frame, so a
       new offset run starts from the next frame.
     - bench run ``offset_hold_cleared``
   * - O3
     - The row for HOLD set while the alarm is high read as unconditional,
       but with ONSET at 0 or 1 that frame lowers the alarm if it is below
       THR_OFF and no run starts.
     - gap
     - The row is qualified for ONSET at 2 or more.
     - bench runs ``offset_hold_set``, ``offset_no_effect``
   * - O4
     - "R is kept" for ONSET lowered during an offset run is true of the
       write only. R is 0 after the first frame that carries the new value
       in both outcomes. A value lowered but still above R + 1 shortens
       the run.
     - gap
     - The row is reworded: the write leaves R, the first carrying frame
       lowers the alarm if below THR_OFF and keeps it otherwise, R is 0
       after it, and a value above R + 1 ends the run when R + 1 reaches
       it.
     - bench run ``offset_lowered``
   * - O5
     - The prose defined R as the frames below THR_OFF ending with the
       previous frame, which would count the rising frame itself when
       THR_ON lies below THR_OFF.
     - gap
     - R is defined as counted from the frame after the alarm's last
       change, as the rule gives.
     - the rule in the model; bench run ``offset_run``
   * - O6
     - R at 14: ONSET 15 raises the alarm on the 15th frame of an onset
       run and lowers it on the 15th of an offset run, and a frame at
       THR_OFF within the offset run restarts it.
     - remark
     - None needed.
     - bench run ``offset_limits``
   * - O7
     - "Right after a frame's last sample beat" needs the whole window up
       to the thresholds beat, since the transmitter takes HOLD in the
       same cycle as ONSET bits [4:1].
     - gap
     - The transmitter's term reads the HOLD flop in the cycle that loads
       the thresholds beat, beside ONSET, and the receiver holds the write
       as for ONSET.
     - bench run ``offset_write_last``; equivalence of the ECO netlist
   * - O8
     - Bit 5 on every beat kind rests on the released partitions passing
       it on, and the combiner must load HOLD on the thresholds beat only,
       not from a neighbouring phasor or frame-end beat.
     - gap
     - The combiner's HOLD loads with ONSET's select, and the bench drives
       frame numbers in both halves of 64 with HOLD opposite to bit 5.
     - bench run ``offset_chain``; equivalence of the ECO netlist
   * - O9
     - The configuration's HOLD flop clears only on a clock edge in reset,
       through its data, and the bit 4 read-back had no case.
     - remark
     - As for ONSET bits [3:0], whose flops also have their asynchronous
       reset tied off.
     - bench runs ``offset_reset``, ``offset_readback``
   * - O10
     - The combiner's two new flops have no reset, which the plan did not
       say.
     - gap
     - Section 11.1 states it, with the reason: no frame is judged before
       its thresholds beat loads them, as for the combiner's ONSET copy.
     - four-state run (``make sim-top-offset-4state``); gate-level runs
       of sign-off
   * - O11
     - The spare flops' clock, scan and output nets were not named, and
       their Q nets gain loads.
     - gap
     - Section 11.1 states that Q stays on the scan nets; the floorplan
       check lists the flops on the clock tree and a chain.
     - ``make check-floorplan-offset``; scan shift on every chain
       (``make verif-offset``)
   * - O12
     - The plan's hold argument rested on the derivative's slack, which
       says nothing about new paths.
     - gap
     - Section 11.4 judges hold on the ECO's extracted layout at the fast
       corner, with a free buffer as the fallback.
     - sign-off hold; worst through each spare in runs/offset_eco_06.rst
   * - O13
     - No setup argument for the late run count path.
     - gap
     - Setup is judged on the ECO's extracted layout; runs 3 and 5 led to
       the mapping now in use.
     - sign-off setup; runs/offset_eco_06.rst
   * - O14
     - Antenna rules on the rerouted nets were not mentioned; no diode can
       be added.
     - gap
     - Section 11.4 states it. The stricter copy of the kit's antenna deck
       was run on the ECO's GDS as well.
     - sign-off antenna check; runs/offset_eco_06.rst
   * - O15
     - The Metal5 net and its driver were not identified.
     - gap
     - Section 11.4 names ``_0637_``, ``u_band3``'s chain address bit 5,
       unrouted in the release.
     - mask comparison (``make mask-xor-offset``); sign-off frozen check
   * - O16
     - The net counts should come from the change list, and the fill's
       treatment was not stated.
     - gap
     - The generator counts the nets; the layout has no metal fill, and
       the filler cells stay.
     - ``reports/changes.txt``; sign-off ``nets_rerouted``
   * - O17
     - The group table did not reconcile with the unit table by one cell.
     - error
     - Section 11.2's table is the generator's choice, one row a cell.
     - ``reports/changes.txt``
   * - O18
     - The swaps weighed every wire alike and could move late cells away
       from group 3; the distance measure was not defined.
     - gap
     - Manhattan distance to pin centres, late cells weighing four times.
     - runs/offset_eco_05.rst
   * - O19
     - The pin-access rule should apply to connected pins only.
     - remark
     - It does; the text says so.
     - the route's router markers (0)
   * - O20
     - The budget reference flop's exclusion must be explicit.
     - gap
     - The generator reserves ``spare_g00_12`` by name, and its group's
       tie nets are untouched.
     - ``reports/changes.txt``; sign-off timing
   * - O21
     - The equivalence proof does not show the layout's connectivity, the
       flops' clocks or the records with HOLD at 0.
     - gap
     - Sign-off's LVS and clock checks judge the layout. The bench compares
       the offset design's records with HOLD at 0 against the onset
       design's, on the onset bench's streams.
     - sign-off lvs and clocks; ``make sim-top-offset-equal-onset``
   * - O22
     - Metal1 routing over the rows can block other spares' pins.
     - remark
     - None needed; sign-off's DRC and LVS judge the result.
     - sign-off drc and lvs

9. 150 MHz grade review
=======================

The grade was reviewed from the requirements and the plan's section 12
alone, after grade runs 1 to 3. The cases worked were the 512x64
two-cycle read followed at once by a write, a second read, a reset and a
scan shift, the hold of each SRAM input at the fast corner, a hop between
two partitions and into ``u_band0`` from the top at the new budget, the
reset and ``scan_en`` paths, the detection and acquisition ports, and the
area and energy of each RTL change. Rows V1 to V5 are the findings that
shaped the grade's description. Each finding is listed with its case, the
fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - An early clock on a 512x64 would need 0.65 to 0.95 ns of lead and
       put the skew, which counts SRAM clock pins, at 0.75 to 1.4 ns.
     - serious
     - Two-cycle reads with a balanced tree (plan 12.1).
     - clock figures of ``make verif-150`` (skew 0.453 ns), the RTL
       assertions in every bench run
   * - V2
     - An energy goal of 1.05 times left 2.54 mW a partition, less than a
       product stage in ten lanes.
     - serious
     - The goal is 1.15 times, with an estimate for each change.
     - energy goals of both grade configurations, plan 12.4 and 12.6
   * - V3
     - 0.0016 mm2 was left under the 0.50 mm2 placed-area ceiling.
     - serious
     - The abstract comparison and the floorplan check's grade profile
       hold the outline and region densities instead.
     - ``make lef-compare-150``, ``check-floorplan-band-150`` and their
       fault cases
   * - V4
     - The SRAM input figures were the hold, not the setup.
     - minor
     - Plan 12.2 gives both by corner.
     - fast-corner hold of the SRAM input class (+0.150 ns, +0.146 ns,
       grade run 2)
   * - V5
     - Nothing checks the 512x64's cycle time.
     - minor
     - Plan 12.1 states the assumption, and the assertions check the
       access pattern.
     - RTL assertions in every bench run, ``grade_sram_model`` open
   * - R1
     - The read budgets (5.96, 6.12 and 7.50 ns) and the 0.83 ns shortfall
       of the 512x64 hold. No logic or useful skew recovers 0.83 ns under
       a 0.6 ns skew limit.
     - remark
     - None needed.
     - path classes of grade run 1
   * - R2
     - A read followed at once by a write: the write reaches the macro at
       the edge where the read register loads, an ordinary hold check
       under the multicycle hold of 1. The two-cycle setup and hold of the
       reads were not shown.
     - minor
     - Plan 12.3 gives them (+6.193 and +5.937 ns setup, +2.115 and
       +2.208 ns hold).
     - ``make path-classes-150``, grade run 2
   * - R3
     - A write and the next read reach a 512x64 on consecutive edges,
       6.666 ns apart, while its read access alone is 6.42 to 6.60 ns,
       and only the kit's untimed model says that this is allowed.
     - serious
     - Kept as a stated assumption. A four-slot schedule (32 cycles a
       beat) would end the spectral clock gate at the bench's 48-cycle
       limit. The item stays open.
     - ``grade_sram_model`` open
   * - R4
     - A read followed at once by a second read: prefetches wait one edge,
       and each state SRAM reads once a slot. No read-after-write hazard,
       since a channel and band is read again 64 beats later.
     - remark
     - None needed.
     - bench runs of both levels
   * - R5
     - A read followed by a reset: the load is cancelled, and queued
       pair-weight accesses are lost with the reset, as chain beats in
       the partition are at 125 MHz. The assertions are off in reset.
     - minor
     - None in the RTL. The reset runs of both benches cross reads.
     - bench runs ``reset``, ``reset_traffic``, ``short_reset``
   * - R6
     - A read followed by a scan shift: the read register shifts, and the
       assertions are off while ``scan_en`` is high.
     - remark
     - None needed.
     - scan shift of ``make verif-150`` on the grade's netlists
   * - R7
     - The queue of four holds a run of eight own configuration beats with
       no margin, and only if queued accesses go before prefetches. A
       ninth overflows, and the top's benches never fill it.
     - minor
     - Queued accesses go before prefetches in the RTL, and an assertion
       reports an overflow. The run limit is in the interface
       specification's section 1.12.
     - partition bench runs (at most 2 entries held), ``grade_queue_depth``
       open
   * - R8
     - A configuration read's response could break the 3-cycle west to
       east limit if it travelled with its beat.
     - remark
     - The response is a beat of the partition's own, sent east in a free
       cycle, and passing beats keep their 2 cycles.
     - partition bench's hop check in every run
   * - R9
     - The pin table had no ``A_REN`` row and did not name the SRAMs of
       its first data row.
     - minor
     - Both added to plan 12.2.
     - fast-corner hold of the SRAM input class, grade run 2
   * - R10
     - The hop table leaves 0.116 ns and does not count the 5% derate on
       the two partitions' clock paths.
     - minor
     - None. Flat timing, with derates and extracted parasitics, measures
       every hop.
     - ``make verif-150`` (every hop +2.096 ns or more)
   * - R11
     - The -0.3 ns output hold bound covers port-register skew to 0.3 ns
       only.
     - minor
     - The clock figures hold that skew to 0.3 ns, with a fault case.
     - ``make verif-150`` (0.157 ns at most)
   * - R12
     - The top's paths into ``u_band0`` and out of ``u_band3`` have no
       budget of their own.
     - minor
     - None. Flat timing measures both hops.
     - ``make verif-150`` (+4.052 and +3.374 ns)
   * - R13
     - Reset at 3.3 ns of input delay works only if the top registers it
       before the partitions.
     - minor
     - The top's reset controller registers it (interface specification,
       section 1.9).
     - reset class of grade run 2 (+0.729 ns partition, +0.657 ns top)
   * - R14
     - ``scan_en`` in ``func`` must be held constant.
     - remark
     - The functional constraints hold it at 0. Its arrival in shift is
       checked.
     - ``scan-enable-arrival`` of ``make verif-150``
   * - R15
     - Grade run 2's ``det_ready`` path reads +0.086 ns in the flow, under
       the goal, and plan 12.3 said only the 512x64 reads fail.
     - minor
     - Plan 12.3 gives the run 2 figures and sign-off's +0.142 ns.
     - top sign-off of the release run
   * - R16
     - Keeping the outline takes the partition's utilization to about 65%,
       against the requirements' 62%.
     - serious
     - None. The grade keeps release 1.2's outline, as its description
       says. The miss is listed.
     - ``grade_utilization`` open
   * - R17
     - The queue's energy was given as under 1 nJ, where 0.5 pJ over
       955,705 cycles is 478 nJ.
     - minor
     - Plan 12.6 corrected.
     - energy goals of the release run
   * - R18
     - The workload keeps its beat spacing in cycles, so it runs 1.2 times
       the stated sample rate at 150 MHz.
     - minor
     - Plan 12.6 says so. Energy at the stated rate is not measured.
     - not covered
   * - R19
     - The grade's sign-off scope was not stated.
     - minor
     - Both levels have sign-off configurations of their own, with the
       bench, mutants and equivalence under the grade's macro.
     - ``signoff/szd_band_150.toml``, ``signoff/szd_top_150.toml``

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

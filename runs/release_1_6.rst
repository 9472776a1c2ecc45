..
   ===========================================================================
   release_1_6.rst
   Record of the runs that made release 1.6
   ===========================================================================

=======================
SZD release 1.6 record
=======================

1. Release commit
=================

Release 1.6 is commit ``5472106`` ("Short README with both grades side by
side; release histories in runs/releases.rst"). It adds the 150 MHz grade
of release 1.2's function as two configurations, ``szd_band_150`` and
``szd_top_150``, built from the same RTL under ``SZD_GRADE_150`` with
two-cycle reads of every 512x64 SRAM (plan, section 12; interface
specification, section 1.12). The partition keeps release 1.2's outline and
pins, and the top keeps the row top's floorplan. The 125 MHz partition,
row top, both ECOs and the derivative stay as released. The grade's runs
are recorded in ``grade_150_01.rst`` to ``grade_150_03.rst``. The commits
after ``5472106`` add the recorded ``runs/signoff.csv`` (``5f7aeb2``),
this record, the run excerpts, the README, the release history, three
earlier release records (table cells), the text of one row of
``signoff/pending``, and a make target that runs the directed RTL mutants
on the grade (``make mutants-rtl-150``, ``4054d05``); no source, constraint
or flow file changed.

The runs in the table below were made from one clean clone of
``5472106``, with ``build/`` a link to a new, empty folder outside the
checkout, on 15 cores, in the order of the table, except ``signoff lock``
and the ``--only lock,design`` runs (see below). The landing checks
(``.ci/run`` on a clean clone of ``5f7aeb2``, which adds the recorded
``runs/signoff.csv`` to ``8e6c7f9``, with an empty HOME) passed in 2,962 s,
beside ``make signoff`` while it ran the offset ECO's own scripts. A second
run of the landing checks, on ``e2c3599`` (which adds the grade's mutant
target and the README's release figures), passed in 3,628 s; it and ``make
mutants-rtl-150`` ran beside the first hour of the ``--release`` runs
(section 3). The 14,470 s of ``make signoff``, within the 4.5 hours
required, were therefore not measured with nothing beside the run, and the
``--release`` times hold the same kind of load. An earlier release run,
from a clean clone of ``8b7f353``, gave SIGNOFF PASS for all seven
configurations but was ended by a restart of the machine
while its own scripts ran; it is superseded by this one and gives no figure
here.

2. Runs
=======

Times are wall-clock seconds.

==============================================  ======  ==================================
Command                                         Time    Result
==============================================  ======  ==================================
``make signoff SIGNOFF_FLAGS=--record``         14,470  SIGNOFF PASS for all seven
                                                        configurations with every goal;
                                                        every own script passed (exit 0)
``make handoff``                                26      package of 77 files, manifest
                                                        written
``make handoff-check``                          2       HANDOFF CHECK PASS, 77 files
``signoff run signoff/szd_band.toml``           1,137   SIGNOFF PASS szd_band: 30 passed
``signoff run signoff/szd_band_150.toml``       1,237   SIGNOFF PASS szd_band_150: 29
                                                        passed
``signoff run ... szd_top_2x2_offset.toml``     2,196   SIGNOFF PASS szd_top_2x2_offset:
                                                        31 passed
``signoff run ... szd_top_onset.toml``          1,657   SIGNOFF PASS szd_top_onset: 31
                                                        passed
``signoff run signoff/szd_top_2x2.toml``        1,348   SIGNOFF PASS szd_top_2x2: 30
                                                        passed
``signoff run signoff/szd_top_150.toml``        1,091   SIGNOFF PASS szd_top_150: 30
                                                        passed
``signoff run signoff/szd_top.toml``            984     SIGNOFF PASS szd_top: 30 passed
``signoff lock``                                1       LOCK PASS, 10 locked files
``signoff run ... --only lock,design`` (x7)     11      lock and design PASS on every
                                                        configuration
==============================================  ======  ==================================

The seven ``signoff run`` rows before ``signoff lock`` are the ``--release``
runs. ``make signoff`` ran the seven sign-offs two at a time at six threads each
(``-j 6 --record``), the partitions first. The ``--release`` runs came
after it, two at a time at six threads each, each with its own folder,
``--out build/so/rel_NAME``, and read ``runs/signoff.csv`` as the recorded
run had rewritten it. The recorded run added the 15 rows of each grade
configuration to ``runs/signoff.csv`` and left every other row as it was;
commit ``5f7aeb2`` holds that file.

``signoff lock`` and ``signoff run ... --only lock,design`` ran in a
checkout of ``8e6c7f9`` beside the locked copy, whose files outside
``runs/`` are those of ``5472106``; the ECO configurations' patched sources
were built there first.

The released GDS comparison (``make released-gds``) found all five 125
MHz GDS files byte-identical to their releases (``szd_band/final.gds: OK``,
``szd_top/final.gds: OK``, ``szd_top_onset/final.gds: OK``,
``szd_top_2x2/final.gds: OK``, ``szd_top_2x2_offset/final.gds: OK``). The
own scripts of the 125 MHz levels, both ECOs and the derivative passed with
the figures of release 1.5. Those of the grade gave:

- ``verif-150``: equivalence of both final netlists with the RTL PASS;
  scan shift PASS on four chains of 1,038 to 1,039 flops (partition) and
  4,702, 4,703, 4,702 and 4,707 flops (top); flat timing PASS in both
  modes (func setup +0.068 ns slow, hold +0.128 ns fast; every hop at least
  +2.096 ns setup slow and +0.238 ns hold fast); clock figures PASS;
  ``scan_en`` arrival PASS (least slack +24.396 ns partition, +21.139 ns
  top); detection latency 88,128 and 27,936 cycles at ``LANES`` 3 and 10;
  four-state runs of both levels PASS; clock-gate runs PASS (partition 8 of
  8 in 9.78 s, top 11 of 11 in 99.14 s);
- ``lef-compare-150``: LEF COMPARE PASS, 241 pins, 916.8 x 1,459.08 um,
  against release 1.2's abstract;
- ``check-floorplan-band-150`` and ``check-floorplan-band-150-final``:
  PASS, region densities 56.4%, 71.1% and 71.1% after placement and 60.1%
  (band), 73.7% and 73.9% (columns) on the final layout, against 75%.

3. Figures
==========

The 125 MHz configurations equal release 1.5's figures in every digit
given, since their layouts were rebuilt byte for byte and their rows of
``runs/signoff.csv`` did not change. The table sets the grade beside
release 1.2's partition and row top at 125 MHz. Sign-off figures are those
of the recorded run in ``make signoff``; flat timing and clock figures are
those of ``verif-150`` in the same run.

======================================  ==================  ==================  ======================
Figure                                  125 MHz (1.2)       150 MHz grade       Goal or limit
======================================  ==================  ==================  ======================
Partition setup / hold WNS, func        +0.435 / +0.136 ns  +0.368 / +0.134 ns  >= +0.1 ns (grade)
Top setup / hold WNS, func              +0.477 / +0.136 ns  +0.142 / +0.140 ns  >= +0.1 ns (grade)
Partition / top setup WNS, shift        +24.722 / +24.477   +25.412 / +25.033   >= 0
Flat setup / hold WNS                   +0.370 / +0.136 ns  +0.068 / +0.128 ns  >= 0
Hops, least setup slow / hold fast      +3.670 / +0.239 ns  +2.096 / +0.238 ns  >= 0
Insertion delay, root / partition       2.594 / 1.480 ns    2.602 / 1.646 ns    <= 5.1 / 2.7 ns
Skew over every flop, slow / fast       0.528 / 0.234 ns    0.453 / 0.174 ns    <= 0.6 ns
Skew between port registers of a hop    0.237 ns            0.157 ns            <= 0.3 ns
Partition power, typical                50.81 mW            61.05 mW            recorded
Partition workload energy               388,491 nJ          388,990 nJ          <= 446,765 nJ
Whole design's power, typical           212.20 mW           252.89 mW           recorded
Whole design's workload energy          1,751,943 nJ        1,739,950 nJ        <= 2,014,734 nJ
Static IR drop, partition / top         0.063% / 0.129%     0.149% / 0.151%     <= 1.0% / 1.5%
Partition placed cell area              0.4984 mm2          0.5158 mm2          recorded
Partition die area                      1,337,685 um2       1,337,685 um2       <= 1,340,000 um2
Top die area                            6.790 mm2           6.790 mm2           <= 7 mm2
Synthesized cells, partition / top      24,142 / 20,694     24,675 / 20,923     recorded
Coverage, lines / branches, partition   100 / 100%          100 / 100%          >= 90%
Coverage, lines / branches, top         100 / 99.1%         99.8 / 98.9%        >= 90%
Mutants caught, partition / top         29 / 28 of 30       29 / 28 of 30       26 of 30
Control mutants, partition / top        20 / 20 of 20       20 / 20 of 20       14 of 20
Detection latency, ``LANES`` 3 / 10     88,120 / 27,928     88,128 / 27,936     <= 95,000 cycles
Scan chains, partition / top flops      993 to 994 /        1,038 to 1,039 /    4 chains
                                        4,522 to 4,526      4,702 to 4,707
======================================  ==================  ==================  ======================

The grade's sign-off mutant draws left the same three survivors as the 125
MHz draws (``mutant_clock_gates``): the partition's
``u_history.g_read_gate[2]`` test enable inverted, and at the top
``u_band1.u_row_register.phase[1]`` inverted and the test enable of
``u_band1``'s lane 6 clock gate stuck at 1. ``make
mutants-rtl-150``, added after the release commit, runs the directed cases
of ``make mutants-rtl`` on the grade's RTL at 6.666 ns with the benches'
clock-gate checks: it caught all five, these three among them, in 218 s,
in the main checkout with the files of ``4054d05``, beside the
``--release`` runs.

Excerpts of the sign-off runs are ``*_signoff_release_1_6.json`` (the
seven ``--release`` runs), all from the clone of ``5472106``.

4. Not run
==========

- No gate-level simulation with timing annotation was run; sign-off's
  gatesim check runs the netlists without delays.
- The grade's workload at the stated sample rate was not run: the benches
  and sign-off's workload run the grade with the same streams and cycle
  counts as at 125 MHz, not with the spacing of 1,172 cycles a sample beat
  that the stated sample rate gives at 150 MHz (plan, section 12.1).
- The hand-off package was not read by any integrator's tools other than
  those of this flow and the sign-off command.
- The stricter antenna deck was not run on the grade's GDS; sign-off's own
  antenna check passes.

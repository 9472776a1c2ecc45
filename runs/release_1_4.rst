..
   ===========================================================================
   release_1_4.rst
   Record of the runs that made release 1.4
   ===========================================================================

=======================
SZD release 1.4 record
=======================

1. Release commit
=================

Release 1.4 is commit ``7cf9216`` ("Compare the rebuilt GDS files in CI
once the onset ECO is built"). It adds the 2x2 derivative top
``szd_top_2x2``: release 1.2's partition in two rows of two, with the
onset ECO's function, signed off beside the partition, release 1.2's top
and the onset ECO, which it leaves as they are. The derivative's runs are
recorded in ``szd_top_2x2_01.rst`` to ``szd_top_2x2_03.rst``. Every run
below was made from one clean clone of the release commit, with ``build/``
a link to a new, empty folder outside the checkout, on 15 cores. The
commits after it add only this record, the run excerpts and the README's
release section.

2. Runs
=======

The runs were made one after the other in the order below, except the
four ``--release`` runs, which ran side by side with ``-j 3`` each. The
landing checks (``.ci/run`` on a clean clone of the release commit with an
empty HOME, 1,576 s, CI PASS) ran beside the first run. Times are
wall-clock seconds.

==============================================  ======  ==================================
Command                                         Time    Result
==============================================  ======  ==================================
``make signoff SIGNOFF_FLAGS=--record``         4,650   SIGNOFF PASS for ``szd_band``,
                                                        ``szd_top``, ``szd_top_onset``
                                                        and ``szd_top_2x2``, every goal,
                                                        every own script passed
``make handoff``                                17      package of 47 files, manifest
                                                        written
``make handoff-check``                          1       HANDOFF CHECK PASS, 47 files
``signoff run signoff/szd_band.toml``           1,439   SIGNOFF PASS szd_band: 30 passed
``signoff run signoff/szd_top.toml``            1,512   SIGNOFF PASS szd_top: 30 passed
``signoff run signoff/szd_top_onset.toml``      2,038   SIGNOFF PASS szd_top_onset: 31
                                                        passed
``signoff run signoff/szd_top_2x2.toml``        2,116   SIGNOFF PASS szd_top_2x2: 30
                                                        passed
==============================================  ======  ==================================

The four sign-off commands were given ``-j 3 --release`` and each its own
folder, ``--out build/so/rel_NAME``. The recorded run rewrote
``runs/signoff.csv`` with the values that the release commit already held
(the ``szd_top_2x2`` rows included, which derivative run 3 wrote), so the
checkout stayed equal to the commit.

``make signoff`` compared the rebuilt GDS files with the hashes of the
release runs (``make release-1-2-gds``, ``release_1_2_gds.sha256``):
release 1.2's partition and top and the onset ECO's top are byte-identical
to release 1.3's run (``szd_band/final.gds: OK``, ``szd_top/final.gds:
OK``, ``szd_top_onset/final.gds: OK``). The derivative's GDS is
byte-identical to that of derivative run 3.

Lock: in this clean clone, outside the project's own tree, sign-off found
no locked copy and gave ``lock`` as not applicable. In another clone of the
release commit beside the locked copy, ``signoff lock`` gave LOCK PASS (39
of 39 locked files equal, ``szd_top_2x2.limits.toml`` among them, no
pending row off the locked list), and ``signoff run ... --only
lock,design`` passed both checks for each of the four configurations.

Excerpts of the eight sign-off runs, with every goal and the record
check's items, written by ``scripts/signoff_excerpt.py`` from each run's
report. All four ``--release`` runs passed the record check against
``runs/signoff.csv``. The hand-off notes committed after the release
commit carry the derivative's weaknesses, so they differ from the notes in
the package of this run.

==========================================  =======================================
Excerpt                                     Run
==========================================  =======================================
``szd_band_signoff_full_12.json``           sign-off of ``make signoff``, partition
``szd_top_signoff_full_13.json``            sign-off of ``make signoff``, row top
``szd_top_onset_signoff_full_3.json``       sign-off of ``make signoff``, ECO top
``szd_top_2x2_signoff_full_2.json``         sign-off of ``make signoff``, 2x2 top
``szd_band_signoff_release_1_4.json``       ``--release``, partition
``szd_top_signoff_release_1_4.json``        ``--release``, row top
``szd_top_onset_signoff_release_1_4.json``  ``--release``, ECO top
``szd_top_2x2_signoff_release_1_4.json``    ``--release``, 2x2 top
==========================================  =======================================

3. Figures
==========

The partition, the row top and the ECO top equal release 1.3's figures in
every digit given (``release_1_3.rst``), since their layouts were rebuilt
byte for byte. The table sets the derivative beside the row top.

======================================  ===============  ===============  ==================
Figure                                  Row top          2x2 derivative   Goal or limit
======================================  ===============  ===============  ==================
Die, aspect height to width             6.790 mm2, 0.33  6.908 mm2, 1.27  <= 7 mm2, <= 1.4
Setup WNS, func, slow (sign-off)        +0.477 ns        +0.309 ns        >= +0.3 ns
Hold WNS, func, fast (sign-off)         +0.136 ns        +0.128 ns        >= +0.1 ns
Flat setup WNS, slow                    +0.370 ns        +0.329 ns        >= 0
Flat hold WNS, fast                     +0.136 ns        +0.089 ns        >= 0
Least hop setup, slow                   +3.670 ns        +2.318 ns        >= 0
Least hop hold, fast                    +0.239 ns        +0.368 ns        >= 0
Skew over every flop, slow / fast       0.528 / 0.234    0.545 / 0.208    <= 0.6 ns
Partition clk pins apart, slow / fast   not judged       0.049 / 0.024    <= 0.2 ns
Hop skew between port registers, worst  0.237 ns         0.205 ns         <= 0.3 ns
Insertion delay, root to any flop       2.594 ns         2.779 ns         <= 5.1 ns
Insertion delay inside a partition      1.480 ns         1.481 ns         <= 2.7 ns
Whole design's power, typical           212.203 mW       212.370 mW       <= 221.0 mW
Static IR drop, top                     0.129%           0.129%           <= 1.5%
Wire length, top                        1,355,609 um     1,532,111 um     recorded
Top placed cells                        25,574           26,012           recorded
Spare cells                             none             323 (238 + 85    about 1%
                                                         ties)
Scan chains, flops                      4,522 to 4,526   4,534 to 4,539   every flop
Channels, columns / rows                29.76 um / -     29.76 / 29.82    <= 30 um
======================================  ===============  ===============  ==================

The derivative's own scripts in ``make signoff`` gave: equivalence of its
netlist, spare cells tied off, to the patched RTL PASS; scan shift PASS
through every chain; every clock figure within its limit; flat timing PASS
in both modes; the ``scan_en`` arrival PASS; the floorplan and scan check
of the placed and final DEF PASS; the four-state run PASS; and
``make power-units-2x2`` 212.370 mW in all, of which the spare cells take
0.183 mW. The extra wire of the derivative is explained in
``szd_top_2x2_03.rst``: mostly the east hop's 113 nets of about 890 um and
the taller west strip.

4. Not run
==========

- No gate-level simulation with timing annotation was run; sign-off's
  gatesim check runs the netlists without delays.
- No antenna check beyond sign-off's own was run on the derivative's GDS.
- No metal-only change was made with the spare cells; their use is
  checked only by their place, mix, ties, clock and chains.
- The hand-off package was not read by any integrator's tools other than
  those of this flow and the sign-off command.

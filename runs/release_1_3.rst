..
   ===========================================================================
   release_1_3.rst
   Record of the runs that made release 1.3
   ===========================================================================

=======================
SZD release 1.3 record
=======================

1. Release commit
=================

Release 1.3 is commit ``55dafbb`` ("Run the floorplan, scan and scan_en
checks on the onset ECO layout"). It adds the onset design (interface
specification, section 1.10) as a functional ECO on release 1.2's routed
top, signed off as ``szd_top_onset`` beside release 1.2's two levels,
which it leaves as they are. The ECO's runs are recorded in
``eco_01_estimate.rst`` to ``eco_04_signoff.rst``. Every run below was
made from one clean clone of the release commit, with ``build/`` a link to
a new, empty folder outside the checkout, on 15 cores. The commits after
it add only this record, the run excerpts and the README's release
section.

2. Runs
=======

The runs were made one after the other in the order below, except the
three ``--release`` runs, which ran side by side with ``-j 5`` each. The
landing checks (``.ci/run`` on a clean clone of ``88faf64``, 1,158 s, CI
PASS) ran during the first part of the first run. Times are wall-clock
seconds.

==============================================  ======  ==================================
Command                                         Time    Result
==============================================  ======  ==================================
``make signoff SIGNOFF_FLAGS=--record``         3,382   SIGNOFF PASS for ``szd_band``,
                                                        ``szd_top`` and ``szd_top_onset``,
                                                        every goal, every own script
                                                        passed
``make handoff``                                13      package of 38 files, manifest
                                                        written
``make handoff-check``                          1       HANDOFF CHECK PASS, 38 files
``signoff run signoff/szd_band.toml``           760     SIGNOFF PASS szd_band: 30 passed
``signoff run signoff/szd_top.toml``            821     SIGNOFF PASS szd_top: 30 passed
``signoff run signoff/szd_top_onset.toml``      1,131   SIGNOFF PASS szd_top_onset: 31
                                                        passed
==============================================  ======  ==================================

The three sign-off commands were given ``-j 5 --release`` and each its own
folder, ``--out build/so/rel_szd_band``, ``build/so/rel_szd_top`` and
``build/so/rel_szd_top_onset``. The recorded run rewrote
``runs/signoff.csv`` with the values that the release commit already held
(the ``szd_top_onset`` rows included, which ECO run 4 wrote), so the
checkout stayed equal to the commit.

``make signoff`` compared release 1.2's rebuilt GDS files with the hashes
of release 1.2's run (``make release-1-2-gds``, ``release_1_2_gds.sha256``):
both are byte-identical (``szd_band/final.gds: OK``, ``szd_top/final.gds:
OK``). The ECO's GDS of this run is byte-identical to that of ECO run 4.

Lock: in this clean clone, outside the project's own tree, sign-off found
no locked copy and gave ``lock`` as not applicable. In another clone of the
release commit beside the locked copy, ``signoff lock`` gave LOCK PASS (38
of 38 locked files equal, no pending row off the locked list), and
``signoff run ... --only lock,design`` passed both checks for each of the
three configurations.

All three ``--release`` runs compared their figures with
``runs/signoff.csv`` and passed the record check (16 of 16 items each).
Checks with nothing to judge: ``frozen`` and ``faults`` at the two release
1.2 levels, ``levels`` in the partition's run, ``rebuilt`` in both tops'
runs, ``faults`` in the ECO's, and ``lock`` in all three (see above). The
kit's extra DRC rules are left out, as a design over 10,000 cells does and
the configurations say. The last lines of the three runs:

.. code-block:: text

   SIGNOFF PASS szd_band: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS szd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS szd_top_onset: 31 passed; not applicable: lock, rebuilt, faults

Excerpts of the six sign-off runs, with every goal and the record check's
items, written by ``scripts/signoff_excerpt.py`` from each run's report:

==========================================  ======================================
Excerpt                                     Run
==========================================  ======================================
``szd_band_signoff_full_11.json``           sign-off of ``make signoff``, partition
``szd_top_signoff_full_12.json``            sign-off of ``make signoff``, top
``szd_top_onset_signoff_full_2.json``       sign-off of ``make signoff``, ECO top
``szd_band_signoff_release_1_3.json``       ``--release``, partition
``szd_top_signoff_release_1_3.json``        ``--release``, top
``szd_top_onset_signoff_release_1_3.json``  ``--release``, ECO top
==========================================  ======================================

3. Figures
==========

Release 1.2's figures are those of ``release_1_2.rst``; the partition and
``szd_top`` of this run equal them in every digit given, since their
layouts were rebuilt byte for byte. The ECO column is this run's
``szd_top_onset``.

======================================  ===============  ===============  =============
Figure                                  Release 1.2 top  Release 1.3 ECO  Goal or limit
======================================  ===============  ===============  =============
Setup WNS, func, slow (sign-off)        +0.477 ns        +0.412 ns        >= +0.3 ns
Hold WNS, func, fast (sign-off)         +0.136 ns        +0.137 ns        >= +0.1 ns
Flat setup WNS, slow                    +0.370 ns        +0.324 ns        >= +0.3 ns
Flat hold WNS, fast                     +0.136 ns        +0.136 ns        >= +0.1 ns
Least hop setup, slow                   +3.670 ns        +3.670 ns        >= 0
Least hop hold, fast                    +0.239 ns        +0.239 ns        >= 0
Skew over every flop, slow / fast       0.528 / 0.234    0.528 / 0.234    <= 0.6 ns
Hop skew between port registers, worst  0.237 ns         0.236 ns         <= 0.3 ns
Insertion delay, root to any flop       2.594 ns         2.594 ns         <= 5.1 ns
Insertion delay inside a partition      1.480 ns         1.480 ns         <= 2.7 ns
Whole design's power, typical           212.203 mW       212.308 mW       <= 221.0 mW
Whole design's workload energy          1,751,943 nJ     1,752,814 nJ     recorded
Static IR drop, top                     0.129%           0.129%           <= 1.5%
Channels between partitions             29.76 um         29.76 um         <= 30 um
Scan chains, flops                      4,522 to 4,526   4,522 to 4,535   every flop
``scan_en`` least slack, five periods   +26.234 ns       +26.233 ns       >= 0
Synthesized cells (top)                 20,694           20,936           recorded
Cells added / removed / resized         not an ECO       119 / 1 / 0      <= 154.5 / 1.5
Cells moved                             not an ECO       0                <= 0
Nets rerouted                           not an ECO       391 (est. 227)   recorded
Mutants caught, top                     28 of 30         28 of 30         26 of 30
Detection latency, LANES = 10           27,928 cycles    27,928 cycles    no longer
======================================  ===============  ===============  =============

The ECO's own scripts in ``make signoff`` gave: equivalence of the ECO
netlist to the patched RTL PASS; scan shift PASS through chains of 4,522,
4,523, 4,528 and 4,535 flops; every clock figure within its limit; the
floorplan and scan check of the final DEF PASS (2,216 of 2,216 top flops
on a chain, 550 / 551 / 556 / 559 top flops per chain); every release run
and the eight onset runs of the patched bench PASS; the four-state run
PASS. Hops, slow setup / fast hold, on the ECO top: top to u_band0 5.707 /
0.239, u_band0 to u_band1 3.710 / 0.757, u_band1 to u_band2 3.670 / 0.762,
u_band2 to u_band3 3.719 / 0.688, u_band3 to top 4.319 / 0.630 ns. The
release's own scripts on release 1.2's layouts gave the figures of
``release_1_2.rst`` in every digit given; the directed RTL mutants of
``make mutants-rtl`` were 5 of 5 caught.

Every file of the package but the hand-off notes and the manifest is equal,
byte for byte, to that of the package built earlier in the working build
on the same layouts, the GDS files included. The notes differ because the
commits since gave them the ECO's sign-off figures, and the manifest
because it holds their checksum and the commit.

4. Not run
==========

- Sign-off's own draw of mutants on the ECO's configuration is one draw of
  30; the ECO's logic is covered there by the caught alarm and thresholds
  beat mutants and by the eight onset runs, not by an exhaustive set.
- No gate-level simulation with timing annotation was run; sign-off's
  gatesim check runs the netlists without delays.
- No antenna check beyond sign-off's own was run on the ECO's GDS.
- The hand-off package was not read by any integrator's tools other than
  those of this flow and the sign-off command.

5. Landing checks after the record
==================================

``.ci/run`` on a clean clone of ``d01d341``, the commit that adds this
record, with an empty HOME: CI PASS in 1,047 s, with the ECO's floorplan
check and the byte comparison of release 1.2's GDS in it.

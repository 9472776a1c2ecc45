..
   ===========================================================================
   release_1_5.rst
   Record of the runs that made release 1.5
   ===========================================================================

=======================
SZD release 1.5 record
=======================

1. Release commit
=================

Release 1.5 is to be commit ``cd5c127`` ("Give power by unit the offset
ECO's units, those of the 2x2 derivative"). Its release run is not
complete: section 2 lists what ran and what did not. It adds the offset ECO
``szd_top_2x2_offset``: offset persistence built in metal only on the 2x2
derivative's routed layout of release 1.4, signed off beside the partition,
release 1.2's top, the onset ECO and the derivative, which it leaves as
they are. The ECO's runs are recorded in ``offset_eco_01.rst`` to
``offset_eco_06.rst``.

The whole run was made from one clean clone of commit ``2f6406a``, with
``build/`` a link to a new, empty folder outside the checkout, on 15 cores.
Its ``make signoff`` stopped in its last line, because ``make
power-units-offset`` did not know the ECO's level name. ``cd5c127`` fixes
that script and changes nothing else. In the same checkout, moved to
``cd5c127``, the own scripts of that last line that had not run were run
again with ``-j 4``, and two sub-makes then raced on the patched copy's
source sum, which stopped the four-state run and the record equality.
``5efad28`` runs that line in turn. Run again one after the other in the
same checkout (1,331 s), the four-state run passed, the record equality
found every stream's records the same, and the mask comparison passed with
nine masks changed (Metal1 to Metal5, Via1 to Via4) and no other layer; 19
spares are used and 304 left. The hand-off was not built in this
checkout. The commits after ``cd5c127`` add that fix, this record, the run
excerpts, ``runs/signoff.csv``'s ECO rows and the README's release
section.

2. Runs
=======

The runs below were made in that checkout. The five ``--release`` runs
(``-j 2``, the ECO's ``-j 4``, each with its own ``--out build/so/rel_NAME``)
ran beside the last part of ``make signoff``, each once its configuration's
recorded run had ended. CI (``.ci/run`` on clean clones with an empty HOME)
passed on ``2f6406a`` in 2,646 s and on ``cd5c127`` in 2,500 s, beside
these runs. Times are wall-clock seconds.

==============================================  ======  ==================================
Command                                         Time    Result
==============================================  ======  ==================================
``make signoff SIGNOFF_FLAGS=--record``         10,694  SIGNOFF PASS for all five
(``2f6406a``)                                           configurations with every goal;
                                                        own scripts passed up to its last
                                                        line, where
                                                        ``power-units-offset`` failed
``signoff run signoff/szd_band.toml``           1,881   SIGNOFF PASS szd_band: 30 passed
``signoff run signoff/szd_top.toml``            2,114   SIGNOFF PASS szd_top: 30 passed
``signoff run signoff/szd_top_onset.toml``      2,802   SIGNOFF PASS szd_top_onset: 31
                                                        passed
``signoff run signoff/szd_top_2x2.toml``        2,664   SIGNOFF PASS szd_top_2x2: 30
                                                        passed
``signoff run ... szd_top_2x2_offset.toml``     2,043   SIGNOFF PASS szd_top_2x2_offset:
                                                        31 passed
``make -j 4 sim-top-offset ...`` (``cd5c127``)  1,068   sim-top-offset 30 of 30 runs
                                                        pass, power-units-offset pass;
                                                        four-state run stopped by the race
==============================================  ======  ==================================

In ``make signoff`` the own scripts of every earlier level passed, and of
the ECO: ``verif-offset`` (equivalence PASS, scan shift PASS on four chains
of 4,534 to 4,539 flops, flat timing PASS in both modes, clock figures
PASS, ``scan_en`` arrival PASS), ``check-floorplan-offset`` (FLOORPLAN 2X2
PASS) and ``mutants-rtl`` (every release mutant and all 12 offset mutants
killed).

``make signoff`` compared the rebuilt GDS files with the release runs'
hashes (``make released-gds``): the partition, the row top, the onset ECO
and the 2x2 derivative are byte-identical to their releases
(``szd_band/final.gds: OK``, ``szd_top/final.gds: OK``,
``szd_top_onset/final.gds: OK``, ``szd_top_2x2/final.gds: OK``). The
ECO's GDS is byte-identical to that of ECO run 6 (sha256 ``10ee8965...``).
The recorded run left the four earlier configurations' rows in
``runs/signoff.csv`` as committed and added the ECO's rows, which the
``--release`` runs read and which are committed after the release commit.

3. Figures
==========

The partition, the row top, the onset ECO and the derivative equal release
1.4's figures in every digit given, since their layouts were rebuilt byte
for byte. The table sets the ECO beside the derivative.

====================================  ==============  ===============  =============
Figure                                2x2 derivative  Offset ECO       Goal or limit
====================================  ==============  ===============  =============
Setup WNS, func, slow (sign-off)      +0.309 ns       +0.309 ns        >= +0.3 ns
Hold WNS, func, fast (sign-off)       +0.128 ns       +0.128 ns        >= +0.1 ns
Cells added, removed, moved, resized  -               0, 0, 0, 0       0 each
Nets rerouted                         -               49, estimate 50  recorded
Whole design's power, typical         212.370 mW      212.371 mW       <= 221.0 mW
Static IR drop, top                   0.129%          0.129%           <= 1.5%
Wire length, top                      1,532,111 um    1,537,277 um     recorded
Metal5 wire                           82,911 um       83,025 um        recorded
Flat setup WNS, slow                  +0.329 ns       +0.246 ns        >= 0
Flat hold WNS, fast                   +0.089 ns       +0.089 ns        >= 0
Skew over every flop, slow / fast     0.545 / 0.208   0.545 / 0.208    <= 0.6 ns
Scan chains, flops                    4,534 to 4,539  4,534 to 4,539   unchanged
====================================  ==============  ===============  =============

Excerpts of the sign-off runs are ``*_signoff_release_1_5.json`` (the five
``--release`` runs) and ``szd_top_2x2_offset_signoff_full_1.json`` (the
ECO's recorded run).

4. Not run
==========

- No gate-level simulation with timing annotation was run; sign-off's
  gatesim check runs the netlists without delays.
- ``make handoff`` and ``make handoff-check`` were not run, and
  ``signoff lock`` beside the locked copy was not run. The same targets
  were run on the identical ECO layout only in CI and ECO run 6's build.
- The stricter antenna deck was run by hand on the ECO's GDS (ECO run 6),
  not in this run.
- The hand-off package was not read by any integrator's tools other than
  those of this flow and the sign-off command.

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

Release 1.5 is commit ``27381cf`` ("Record release 1.5's runs: five
sign-offs pass, the release run incomplete"). It adds the offset ECO
``szd_top_2x2_offset``: offset persistence built in metal only on the 2x2
derivative's routed layout of release 1.4, signed off beside the partition,
release 1.2's top, the onset ECO and the derivative, which it leaves as
they are. The ECO's runs are recorded in ``offset_eco_01.rst`` to
``offset_eco_06.rst``. The commits after ``27381cf`` change this record,
the run excerpts, the README and ``signoff/pending`` only.

The release run was made from one clean clone of ``27381cf``, with
``build/`` a link to a new, empty folder outside the checkout, on 15 cores.
An earlier release run, from a clean clone of ``2f6406a``, gave the same
sign-off verdicts and figures but stopped in its last line, at ``make
power-units-offset``, which did not know the ECO's level name; ``cd5c127``
fixed that script and ``5efad28`` made that line's own scripts run one
after the other, after a ``-j 4`` race on the patched copy's source sum.
That run is superseded by the one below.

2. Runs
=======

The runs below were made in the checkout of ``27381cf``. The five
``--release`` runs (``-j 2``, the ECO's ``-j 4``, each with its own ``--out
build/so/rel_NAME``) ran beside the last part of ``make signoff``, each
once its configuration's recorded run had ended; they read
``runs/signoff.csv`` as that run had rewritten it, which is byte-identical
to the committed file. ``signoff lock`` and ``--only lock,design`` ran in a
checkout of the same commit beside the locked copy. CI (``.ci/run`` on a
clean clone with an empty HOME) passed on ``27381cf`` in 3,027 s. Times are
wall-clock seconds.

==============================================  ======  ==================================
Command                                         Time    Result
==============================================  ======  ==================================
``make signoff SIGNOFF_FLAGS=--record``         12,502  SIGNOFF PASS for all five
                                                        configurations with every goal;
                                                        every own script passed (exit 0)
``signoff run signoff/szd_band.toml``           1,569   SIGNOFF PASS szd_band: 30 passed
``signoff run signoff/szd_top.toml``            1,796   SIGNOFF PASS szd_top: 30 passed
``signoff run signoff/szd_top_onset.toml``      2,418   SIGNOFF PASS szd_top_onset: 31
                                                        passed
``signoff run signoff/szd_top_2x2.toml``        2,899   SIGNOFF PASS szd_top_2x2: 30
                                                        passed
``signoff run ... szd_top_2x2_offset.toml``     2,423   SIGNOFF PASS szd_top_2x2_offset:
                                                        31 passed
``make handoff && make handoff-check``          19      HANDOFF CHECK PASS, 58 files
``signoff lock``                                1       LOCK PASS, 39 locked files
``signoff run ... --only lock,design`` (x5)     9       lock and design PASS on every
                                                        configuration
==============================================  ======  ==================================

The ``signoff run`` rows above, except the last two, are ``--release`` runs.

In ``make signoff`` the released GDS comparison (``make released-gds``)
found the partition, the row top, the onset ECO and the 2x2 derivative
byte-identical to their releases (``szd_band/final.gds: OK``,
``szd_top/final.gds: OK``, ``szd_top_onset/final.gds: OK``,
``szd_top_2x2/final.gds: OK``), and the ECO's GDS is byte-identical to that
of ECO run 6 (sha256 ``10ee8965...``). The own scripts of the earlier
levels passed as in release 1.4. Those of the ECO gave:

- ``verif-offset``: equivalence of the ECO netlist, unused spares tied,
  with the patched RTL PASS; scan shift PASS on four chains of 4,534,
  4,535, 4,534 and 4,539 flops, as in the derivative; flat timing PASS in
  both modes (func setup +0.246 ns slow, hold +0.089 ns fast; every hop at
  least +2.318 ns setup slow and +0.337 ns hold fast); clock figures PASS
  (skew over every flop 0.545 ns slow, 0.208 ns fast); ``scan_en`` arrival
  PASS, least slack +25.239 ns;
- ``sim-top-offset``: 30 of 30 runs pass (186 s); ``sim-top-offset-4state``
  PASS; ``sim-top-offset-equal-onset``: the records of all 18 streams are
  the same as the onset design's;
- ``mutants-rtl``: 1 of 1 partition, 4 of 4 top and 12 of 12 offset mutants
  caught;
- ``check-floorplan-offset``: FLOORPLAN 2X2 PASS, 19 spares used (groups 2
  to 5) and 304 left;
- ``mask-xor-offset``: MASK XOR PASS, nine masks changed (Metal1 to
  Metal5, Via1 to Via4), no other layer;
- ``power-units-offset``: the ECO's units beside the derivative's, 212.371
  mW in all.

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
Cells added, removed, moved, resized  not an ECO      0, 0, 0, 0       0 each
Nets rerouted                         not an ECO      49, estimate 50  recorded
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
ECO's run in ``make signoff``), all from the checkout of ``27381cf``.

4. Not run
==========

- No gate-level simulation with timing annotation was run; sign-off's
  gatesim check runs the netlists without delays.
- ``make handoff`` ran after ``make signoff`` in the same checkout and
  took 19 s, since ``make signoff`` had built the views and reports it
  copies; its manifest check covered the 58 files, the ECO's set among
  them. No integrator read the package.
- The stricter antenna deck was run by hand on the ECO's GDS (ECO run 6),
  not in this run.
- The hand-off package was not read by any integrator's tools other than
  those of this flow and the sign-off command.

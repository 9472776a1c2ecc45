..
   ===========================================================================
   verif_01_first_runs.rst
   First runs of the project's own verification scripts
   ===========================================================================

===============================================
Verification scripts: first runs of both levels
===============================================

1. Checks
=========

The detector's own scripts cover what sign-off does not judge: equivalence
of each level's last layout netlist with its RTL, a shift through every scan
chain, timing of the top with its four partitions flat, and the clock
figures from that timing. Each reads the last stage a level has reached
(final, else the clock tree, else placement). The make targets are given
below.

======================  =====================================================
Target                  Check
======================  =====================================================
``equiv-band``          partition netlist equal to its RTL, with ``scan_en``
                        held low
``equiv-top``           top netlist equal to its RTL, the partition a black
                        box compared at its pins
``scan-band``           a pattern through each of the 4 chains comes out
                        after exactly the traced chain length
``scan-top``            the same through the top's segment and ``u_band0``
                        to ``u_band3``, with the partition's netlist
``flat-timing``         setup and hold in ``func`` and ``shift`` at the slow
                        and fast corners, every partition hop, the top into
                        ``u_band0`` and ``u_band3`` into the combiner
``clock-figures``       insertion delay and skew against the specification's
                        targets
``verif``               all six above
======================  =====================================================

Each target below runs one check on a faulty input, and passes only when the
check rejects it.

=======================  =====================================================
Target                   Faulty input
=======================  =====================================================
``equiv-band-fails``     one ``sg13g2_nand2_1`` of the partition's netlist
                         turned into ``sg13g2_nor2_1``
``scan-band-fails``      the first scan flop's scan enable tied low
``flat-timing-fails``    the partition's parasitics cut to half of its nets
``clock-figures-fails``  the clock entry of ``u_band2`` dropped
=======================  =====================================================

2. Results
==========

The run below read the final databases of both levels, with the flow's
extracted parasitics (one file for both corners) and propagated clocks. All
six checks passed. The figures are given below.

==========================================  ===================  ========
Figure                                      Result               Target
==========================================  ===================  ========
``szd_band`` equivalence                    proved
``szd_top`` equivalence                     proved
``szd_band`` chains 0 to 3 (flops)          992, 993, 993, 993
``szd_top`` chains 0 to 3 (flops)           4,518, 4,522,
                                            4,522, 4,522
setup WNS, slow / fast (ns)                 0.190 / 2.269
hold WNS, slow / fast (ns)                  0.290 / 0.108
setup and hold TNS (ns)                     0.000
insertion delay, top ``clk`` (ns)           1.982                5.1
insertion delay, partition ``clk`` (ns)     1.442 to 1.448       2.7
skew, every flop, slow / fast (ns)          0.428 / 0.203        0.6
skew, port registers of a hop (ns)          0.076 at most        0.6
==========================================  ===================  ========

The run times are listed below. The whole of ``make verif`` took 49 s, the
netlist exports included.

======================  ======
Target                  Time
======================  ======
``equiv-band``          8 s
``equiv-top``           8 s
``scan-band``           3 s
``scan-top``            7 s
``flat-timing``         6 s a mode
``clock-figures``       0.2 s
======================  ======

Each top chain holds 550 top flops ahead of the four partitions' chains, in
the order of the plan. The hops in ``func`` are listed below, in ns, with
setup at the slow corner and hold at the fast corner.

=====================  ======  ======
Hop                    Setup   Hold
=====================  ======  ======
top to ``u_band0``     5.171   0.274
``u_band0`` to 1       3.265   1.064
``u_band1`` to 2       3.259   1.045
``u_band2`` to 3       3.288   1.026
``u_band3`` to top     4.024   0.950
=====================  ======  ======

The failing cases failed as they must. The equivalence checker named the
changed gate (``suspect: _2046_ (sg13g2_nor2_1) net _1264_``) in 9 s, the
shift run reported ``FAIL chain 1: 993 flops, pattern never out in 1249
cycles``, flat timing found ``50241 timed drivers have no parasitics``, and
the clock figures gave ``no arrival at the partition's clk pin`` for
``u_band2``.

3. Equivalence in two steps
===========================

The first proofs compared the layout netlist directly with the RTL, guided
by the stages of a second synthesis, and passed in about 25 s on the placed
and first final netlists. On a later final netlist of the partition the same
job ended undecided.

.. code-block:: text

   diagnosis: not decided (no-proof): _1271_[0]:data (825 gates over 215
   inputs and registers), ... and 82 more
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
   registers was found

``_1271_`` is the scorer's ``absolute[1]`` register, whose input selects a
lane result by an index that can pass the end of the array, so the RTL holds
x there and repair had rebuilt the cone. The proof now runs in two steps: the
RTL against the synthesized netlist with the stages as hints, then that
netlist against the layout's, register by register. Register names survive
layout unchanged (3,971 in both netlists of the partition).

=====================================  ==============  ========================
Job on the same final netlist          Time            Verdict
=====================================  ==============  ========================
direct                                 530 s           undecided
direct, reset held 4 cycles            697 s           undecided (budget)
RTL to synthesis, then to layout       8 s             proved
=====================================  ==============  ========================

The second step at the top first stopped on ``u_combiner.beat_enable``,
which drives a clock gate enable and gained a reader in layout, the next
flop's scan input. That step runs with the control rule off, which the
verdict line states.

4. Earlier runs on placed databases
===================================

Before the trees existed, flat timing ran on the placed databases with
parasitics estimated from the placement and ideal clocks, and said so in its
summary. It failed hold at the slow corner by 0.721 ns, at the top's
512x64 SRAM data inputs (``u_spectral.u_state1.u_macro/A_DIN[52]``), where
the top had no hold repair yet, and the clock figures failed because the
clocks were ideal. A later run, on a clock tree stage of the top that the
flow has since replaced, reported 12.890 ns of insertion delay and 10.195 ns
of skew. Both cleared once the top flow reached its final stage.

5. Open points
==============

* The x of the RTL makes the first equivalence step run with x as don't
  care. ``szd_scorer.sv`` reads ``result_re`` and ``result_im`` with an
  index that can pass the end of ``[0:9]``.
* The partition's final parasitics lie in ``views/szd_band.spef`` and the
  top's in ``final.spef``. Both are one extraction for both corners.
* Flat timing reads each partition's clock entry as its first leaf pins, so
  the wire from the ``clk`` pin to the first buffer counts inside the
  partition.
* The shift run checks chain length and data at zero delay. Shift timing is
  checked by flat timing in ``shift`` mode.

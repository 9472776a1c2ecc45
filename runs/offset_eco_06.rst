..
   ===========================================================================
   offset_eco_06.rst
   Offset ECO with the late cells weighted, the layout of release 1.5
   ===========================================================================

====================================================
Offset ECO 6: metal-only change within every goal
====================================================

1. Run
======

The ECO of commit ``29e9144``: the change list of ``eco/offset/cones.txt``
with the run count's late cells weighted and its reset term one buffer
earlier (run 5's fix), 19 spares and 60 moved pins. The stages took 16 s
from the change list to the GDS on 8 threads. A whole sign-off run
(``signoff run signoff/szd_top_2x2_offset.toml -j 8``) followed, with the
offset design's bench not yet in and without a sign-off run of the
partition in that build, then ``make verif-offset``, ``make
mask-xor-offset`` and the stricter antenna deck of the kit by hand.

2. Result
=========

The flow's final report: no router marker, no antenna violation, no
unrouted net, setup +0.329 ns and hold +0.128 ns, both the derivative's
own worst paths. In sign-off, ``frozen``, ``equiv``, ``rtl``, ``routing``,
``antenna``, ``electrical``, ``slack``, ``clocks`` and ``goals`` passed.
``bench``, ``coverage``, ``mutants`` and ``gatesim`` failed only on the
offset run, which the bench did not have yet; ``drc``, ``lvs`` and
``levels`` waited for a passing run of the partition, and ``record`` for a
row in ``runs/signoff.csv``.

================================  ================  =================  ==============
Figure                            Derivative (1.4)  ECO, run 6         Goal or limit
================================  ================  =================  ==============
setup slack, sign-off             +0.309 ns         +0.309 ns          >= +0.3 ns
hold slack, sign-off              +0.128 ns         +0.128 ns          >= +0.1 ns
cells added, removed, moved       none              0, 0, 0            0
cells resized                     none              0                  0
nets rerouted                     none              49 (50 estimated)  recorded
wire length                       1,532,111 um      1,537,277 um       recorded
flat setup, slow                  +0.329 ns         +0.246 ns          >= 0
flat hold, fast                   +0.089 ns         +0.089 ns          >= 0
skew over every flop, slow        0.545 ns          0.545 ns           0.6 ns
scan_en least slack               +25.230 ns        +25.239 ns         >= 0
================================  ================  =================  ==============

The five hops are unchanged within 1 ps in flat timing (top to
``u_band0`` 5.005 / 0.368 ns, east hop 2.318 / 0.975 ns slow setup / fast
hold). The four chains shift 4,534, 4,535, 4,534 and 4,539 flops, as in
the derivative. The equivalence of the ECO netlist, unused spares tied,
with the patched RTL passed in 7 s.

Every path through a new or rewired cell, from the flow's extracted
layout (slow setup, fast hold):

=============================  ==============  ===========  ==========
Cell                           Function        Setup (ns)   Hold (ns)
=============================  ==============  ===========  ==========
``spare_g03_8``, MUX2          run count       +0.384       +0.514
``spare_g03_5``, NOR2          THR_OFF term    +0.837       +0.543
``spare_g05_8``, MUX2          HOLD load       +5.431       +0.268
``spare_g04_12``, flop         HOLD            +5.959       +0.206
``spare_g05_12``, flop         beat bit 5      +6.488       +0.215
``spare_g05_5``, NOR2          bit 5 term      +1.121       +0.365
``spare_g04_6``, AOI21         read-back       +2.294       +0.415
``u_combiner._2860_``          run[0] load     +0.384       +0.302
=============================  ==============  ===========  ==========

The mask comparison with the derivative's GDS (``make mask-xor-offset``,
5.5 minutes) found nine masks changed, Metal1 to Metal5 and Via1 to Via4,
and no front-end layer, Cont, TopVia1, TopMetal1 or TopMetal2 changed. The
stricter antenna deck of the closing notes, run by hand on the ECO's GDS
and on the derivative's, gave no marker on either (15 minutes each).

3. Notes
========

Flat timing's worst setup moved from the derivative's SRAM read path to
the ECO's run count: ``rst_n`` through the onset condition, 160 um to the
MUX2 in group 3 and back, +0.246 ns. Flat timing launches the input
0.138 ns later than sign-off does, from the mean arrival over every flop
with the partitions' (open item ``flat_vs_signoff``). Sign-off reads the
same path above its worst, +0.309 ns.

..
   ===========================================================================
   szd_top_2x2_03.rst
   2x2 derivative signed off with its own checks
   ===========================================================================

================================================
2x2 derivative 3: last SRAM clock buffer kept
================================================

1. Change
=========

After the tree, only the single-load buffers above the last one before an
SRAM clock pin are removed (commit ``6190b43``): one on ``u_state1``
(``clkbuf_14_4__f_clk``, a ``sg13g2_buf_1``), none on ``u_state0`` and
``u_bpw``. The flow ran again from the clock tree stage (73 s to GDS).

2. Sign-off
===========

``signoff run signoff/szd_top_2x2.toml -j 8 --record`` (799 s) gave
SIGNOFF PASS with every goal, 30 checks passed, and wrote the derivative's
rows of ``runs/signoff.csv``. Its excerpt is
``szd_top_2x2_signoff_full_1.json``. The worst setup path is now
``u_state0``'s read path. The table sets the derivative beside release
1.2's row top and the onset ECO top.

===============================  ==============  ==============  ==============
Figure                           Row top (1.2)   ECO top (1.3)   2x2, run 3
===============================  ==============  ==============  ==============
die, mm2 / height to width       6.790 / 0.333   6.790 / 0.333   6.908 / 1.271
setup WNS, sign-off / flat       +0.477 / 0.370  +0.412 / 0.324  +0.309 / 0.329
hold WNS, sign-off / flat        +0.136 / 0.136  +0.137 / 0.136  +0.128 / 0.089
power, typical                   212.20 mW       212.31 mW       212.37 mW
IR drop, worst rail              0.129%          0.129%          0.129%
wire length                      1,355,609 um    not recorded    1,532,111 um
top placed cells                 25,574          25,692          26,012
skew every flop, slow / fast     0.528 / 0.234   0.528 / 0.236   0.545 / 0.208
partition clk pins apart         not judged      not judged      0.049 / 0.024
hop port register skew, worst    0.237 ns        0.236 ns        0.205 ns
insertion, root / partition      2.594 / 1.480   2.594 / 1.480   2.779 / 1.481
===============================  ==============  ==============  ==============

3. Own checks
=============

``make verif-2x2`` (equivalence with the spares tied off, scan shift,
flat timing, clock figures, ``scan_en`` arrival) passed. The hops read as
below in the functional mode, in ns.

=====================  ==========  =========
Hop                    setup slow  hold fast
=====================  ==========  =========
top to ``u_band0``     5.006       0.368
``u_band0`` to 1       3.640       0.746
``u_band1`` to 2       2.318       0.975
``u_band2`` to 3       3.681       0.756
``u_band3`` to top     4.162       0.616
=====================  ==========  =========

The scan chains hold 4,534, 4,535, 4,534 and 4,539 flops, with 34 spare
flops among the top's, and shift through. The floorplan check passes on
the placed and final layouts: the farthest west-strip cell lies 238.85 um
from a spare group (bound 250 um), the farthest cell in the channels and
east strip 493.26 um (bound 700 um). ``make power-units-2x2`` gives the
spare cells 0.183 mW of the 212.370 mW.

4. Wire length
==============

The derivative's top has 176,502 um (13.0%) more wire than the row top.
The table splits both by the nets' units, summed from the routes of the
final DEFs, whose totals equal sign-off's ``wire_length_um``.

==================================  ============  ============  =========
Nets                                Row top (um)  2x2 (um)      Change
==================================  ============  ============  =========
east hop                            in other      112,077       +112,077
spectral unit, band power           846,096       904,321       +58,225
configuration, transmitter,         119,669       162,013       +42,344
receiver
combiner                            173,921       177,702       +3,781
clock                               78,698        77,625        -1,073
other                               137,224       98,373        -38,851
all                                 1,355,609     1,532,111     +176,502
==================================  ============  ============  =========

The east hop's 113 nets run about 890 um each where they crossed a 30 um
channel. The strip is 2,956 um tall and 400 um wide against 1,497 by
580 um, and the stacked SRAMs spread the spectral unit and its neighbours
over twice the height. The return and clearing pipelines shrink from
25,834 um along the 4.5 mm south margin to 4,039 um inside the strip, which
is most of the fall in the other nets.

5. Not checked
==============

The antenna check of the stricter deck was not run on the derivative's
GDS. The setup margin is 9 ps (``derivative_setup_margin`` in
``signoff/pending``).

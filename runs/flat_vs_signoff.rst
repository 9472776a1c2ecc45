..
   ===========================================================================
   flat_vs_signoff.rst
   Flat timing against sign-off on the top
   ===========================================================================

=============================================
szd_top: flat timing against sign-off timing
=============================================

1. Runs
=======

Both runs time the layout of commit f1d2c78, whose design is that of release
commit 61c1101, in the functional mode at the slow corner (1.08 V, 125 C).
Flat timing (``make STAGE_szd_band=final STAGE_szd_top=final flat-timing``)
reads the netlists of both levels and each level's final SPEF scaled to the
corner by ``scripts/spef_corner.py``. Sign-off timing
(``signoff run signoff/szd_top.toml --only timing -j 4``) extracts the top
afresh and reads the partition through its Liberty model. The worst setup
path of both is ``u_spectral.u_datapath.coef_re[4]`` to
``u_spectral.u_datapath.real_high[30]``, which lies wholly in the top's own
logic. Flat timing gives it +0.283 ns and sign-off +0.368 ns.

The path was reported again at four digits, with input pins, in two
sessions. An OpenROAD session on sign-off's layout and parasitics gave
sign-off's report exactly. A session set up as ``scripts/flat_timing.tcl``
gave +0.2831 ns. The top's parasitics were then exchanged between the two
sessions, and the top was extracted again with each extractor, one setting
at a time.

2. Where the two part
=====================

The two timings differ on every net of the path, from the first clock net
on, and in nothing else. With the flat run's top SPEF, sign-off's session
gives +0.2833 ns. With sign-off's SPEF, the flat session gives +0.3673 ns.
Clock latency, clock reconvergence pessimism, the 5% derates, the 0.25 ns
uncertainty and the Liberty views are therefore the same in both, and the
partition model together with the timer accounts for 0.001 ns.

The flat parasitics carry more capacitance and far less resistance on each
net. The lines below show the clock net where the two launch clock paths
differ most. Sign-off's report is given first.

.. code-block:: text

   3  0.2331  0.0974  0.0772  1.7424 v clkbuf_3_1_0_u_spectral__0225_/Y (sg13g2_inv_16)
              0.1223  0.0409  1.7834 v clkbuf_4_2_0_u_spectral__0225_/A (sg13g2_inv_16)

   3  0.2448  0.0969  0.1008  1.7534 v clkbuf_3_1_0_u_spectral__0225_/Y (sg13g2_inv_16)
              0.0992  0.0126  1.7660 v clkbuf_4_2_0_u_spectral__0225_/A (sg13g2_inv_16)

The table gives the path by part in ns. The last column is flat timing with
the top extracted by OpenRCX, as sign-off extracts it (section 4).

=================================  ========  ========  =============
Part                               Sign-off  Flat      Flat, OpenRCX
=================================  ========  ========  =============
launch clock network delay         2.0880    2.0605    2.0886
data path, cell delays             6.9192    7.0536    6.9198
data path, wire delays             0.0789    0.0250    0.0788
capture clock network delay        1.8636    1.8347    1.8639
clock uncertainty                  0.2500    0.2500    0.2500
clock reconvergence pessimism      0.1772    0.1752    0.1772
library setup time                 0.3364    0.3374    0.3364
slack                              +0.3682   +0.2831   +0.3673
=================================  ========  ========  =============

The clock network delays move together, so the loss lies in the data path.
Its 42 cell delays are 0.134 ns longer in flat timing and its wires
0.054 ns shorter. The nets along the data path hold 2.1% more capacitance
in the flat parasitics, and the clock nets about 4% more.

3. Cause
========

Both sides scale only the capacitance, by 1.12 at the slow corner and 0.88
at the fast one, and leave resistance nominal. Sign-off's SPEF has the
same ``*C_UNIT 1.12 PF`` and ``*R_UNIT 1 OHM`` header as the flat run's.
Both read the same rules file, because the platform's
``rcx_patterns.rules`` is the kit's ``IHP_rcx_patterns.rules``. The
difference comes from the extraction itself, in two parts.

The flow extracts with the router's own extractor, and sign-off with
OpenROAD's. On the same DEF and rules, the router's extractor gives 3.5%
more capacitance over the top's 26,124 nets (229.57 pF against 221.82 pF at
nominal). The median net has 6.1% more, and the quartiles lie at 2.5% and
12.6%. The router's extraction options and its older extraction versions
were tried, and none came closer than 1.4% in total.

Every stage that loads a database calls ``read_constraints``, which sources
the platform's ``setRC.tcl``. Its ``set_layer_rc -via`` lines set the cut
resistance in the database to 2 ohm for Via1 to Via4, 0.4 ohm for TopVia1
and 0.22 ohm for TopVia2, a tenth of the technology LEF's 20, 4.0 and
2.2 ohm. These values are the platform's estimates for placement and are
not meant for extraction. The router's extractor takes cut resistance from
the database, so the final SPEF holds 0.22 times sign-off's resistance in
total, and the median net a sixth. OpenROAD's extractor ignores the
setting, and with ``setRC.tcl`` sourced it still gave sign-off's SPEF.
Sign-off times with the LEF's values, which are about twice the kit's
typical via resistance (9 ohm for Via1 to Via4).

The table splits the 0.085 ns by swapping one setting at a time in the flat
session.

=========================================================  ========  ========
Top parasitics in flat timing                              Slack     Change
=========================================================  ========  ========
sign-off's SPEF, read in sign-off's own session            +0.3682
sign-off's SPEF, flat netlists                             +0.3673   -0.0009
router's extraction, LEF via resistance                    +0.2579   -0.1094
router's extraction after ``setRC.tcl`` (released flow)    +0.2831   +0.0252
=========================================================  ========  ========

Thus 0.109 ns of setup are lost to the router's capacitance, and 0.025 ns
are gained back from the low via resistance. The via resistance is a fault
of the flow. For the capacitance, both extractors are reasonable models of
one rules file. Sign-off is the reference, and flat timing must predict it.

4. Fix
======

The via resistance is the project's fault, and the flow now corrects it.
After sourcing the platform's wire settings, every stage gives the cut
layers the technology LEF's resistance again, so that the estimates, the
clock tree and the router's extraction all use it (commit ``4bf41fe``).
Restoring it before the extraction alone moved flat timing on this path to
+0.2579 ns, further from sign-off, and on that tree, which had been built
for the low values, flat timing read 0.682 ns of skew over every flop
(``szd_top_04_west_strip.rst``, section 4).

The capacitance stays the router's. The router is the flow's extractor,
and its 3.5% more capacitance is a second reasonable model of one rules
file, not a fault that was seen. Flat timing therefore keeps reading the
top's setup below sign-off, and hold either way by up to some 0.09 ns at
the fast corner. The difference stays listed in ``signoff/pending`` with
this cause, and sign-off remains the reference.

Scale factors alone cannot correct the capacitance, because the errors
differ from net to net. Scaling resistance by 1.12 as well gives
+0.2866 ns. Global factors fitted to the design's totals (capacitance
1.082, resistance 4.48) give +0.2956 ns and spread the endpoint errors to
-0.41 and +0.22 ns. An extraction of the top by OpenROAD from the final DEF
with the kit's rules, as sign-off extracts it, matched sign-off's typical
SPEF on every net and, scaled, gave +0.3673 ns in flat timing. It was tried
on sign-off's copy of the top's DEF only.

5. Other paths
==============

Over the 5,088 setup endpoints of the top, the flat parasitics change
slack by -0.003 ns at the median, with a range of -0.142 to +0.077 ns. Of
the 1,562 endpoints under 3 ns of slack, the mean change is -0.026 ns, and
longer paths lose more (0.015 ns for each ns of arrival). Deep logic with
short wires loses slack, and long wires gain it. The table gives some
examples.

=================================================  ========  ========  ========
Endpoint, from                                     Sign-off  Flat      Change
=================================================  ========  ========  ========
``real_high[30]``, ``coef_re[4]``                  0.3682    0.2833    -0.0849
``imag_high[25]``, ``u_state0.read_data[26]``      0.4760    0.4207    -0.0553
``u_band_power.power[8]``, ``stage2_state[25]``    0.5932    0.5625    -0.0307
``u_combiner`` ``stored[46]``, ``det_ready``       0.6099    0.5871    -0.0228
``u_reset.count[1]``, ``rst_n``                    1.2681    1.3009    +0.0328
=================================================  ========  ========  ========

Port paths also show a partition model effect. With the flat netlists, the
mean clock arrival of the port budgets takes a register inside ``u_band3``
(2.004 ns) as its reference, where sign-off takes ``u_receiver`` (2.036 ns).
This adds 0.032 ns to the ``rst_n`` path above in flat timing. At the
fast corner, hold moves both ways by up to 0.09 ns. Sign-off's worst hold
is +0.043 ns at ``u_state1`` ``A_ADDR[7]``, which the flat parasitics read
as +0.061 ns.

6. After the fix
================

The layout of commit ``97f61d3`` (top run 27, partition run 13), whose
flow takes the LEF's cut resistance, was timed both ways in one ``make
signoff`` run. The worst setup endpoint is the same in both,
``u_spectral.u_datapath.imag_high[24]``. The table compares the two, with
the totals of the top's typical SPEF, the router's against sign-off's.

=====================================  ===========  ===========
Figure                                 Flat         Sign-off
=====================================  ===========  ===========
worst setup, slow, top                 +0.433 ns    +0.486 ns
worst hold, fast                       +0.119 ns    +0.138 ns
top nets, total capacitance            248.61 pF    243.89 pF
top nets, total resistance             4.598 Mohm   4.624 Mohm
=====================================  ===========  ===========

The resistance now agrees within 0.6%, and flat timing reads the top's
worst setup 0.053 ns below sign-off, where it read 0.085 ns below it in
release 1.0. The rest is the router's capacitance, 1.9% more in total on
this layout. The two worst hold paths differ. Flat timing's ends at the
``scan_out[2]`` port, and sign-off's at an input of ``u_state1``'s SRAM.

7. Not checked
==============

No field solver or foundry deck was run, so it was not checked which
capacitance is closer to silicon. The partition's parasitics, its paths, the
hops and its Liberty views were not compared with an OpenROAD extraction,
although the partition's flow extracts in the same way. The OpenROAD
extraction was tried on sign-off's copy of the top's DEF only, and was not
built into the flow. The shift mode, the typical corner and the flow's own
slacks after routing were not compared. The sessions loaded one corner at a
time, where flat timing loads both. Their slacks agree with flat timing's
three-digit figures. No path that an SRAM launches was compared stage by
stage.

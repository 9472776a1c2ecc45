..
   ===========================================================================
   grade_150_02.rst
   150 MHz grade with its two-cycle reads
   ===========================================================================

=============================================
150 MHz grade 2: two-cycle 512x64 reads
=============================================

1. Change
=========

The RTL makes every 512x64 read a two-cycle read under ``SZD_GRADE_150``
(commit ``8de1dd2``): an issue slot of three cycles in the spectral unit and
an idle edge after each pair-weight read, with a queue of four
configuration accesses (design plan, section 12.1). The 125 MHz netlists of
both levels are byte-identical to the released ones.

2. Layout
=========

The table gives the flow's figures in ns after each stage of both levels.

=========  ====================  ====================
Stage      Partition, WNS/hold   Top, WNS/hold
=========  ====================  ====================
cts        +0.431 / +0.100       +0.207 / +0.212
groute     +0.379 / +0.091       +0.157 / +0.247
route      +0.195 / +0.087       -0.107 / +0.260
eco        +0.305 / +0.135       +0.086 / +0.141
=========  ====================  ====================

The partition's cell area rose from 0.5014 to 0.5158 mm2 with the queue,
and its region densities are 60.1% (band) and 73.7% and 73.9% (columns),
under the 75% bound. The abstract equals release 1.2's (``make
lef-compare-150``).

The top's worst path after the ECO is the combiner's ``det_ready`` input
(+0.086 ns), then the filter datapath (+0.102 ns). ``signoff run
signoff/szd_top_150.toml --only slack`` read +0.142 ns of setup and +0.140
ns of hold, 56 ps above the flow.

3. Own checks
=============

``make verif-150`` passed in 548 s: both equivalence proofs, scan shift on
chains of 1,038 to 1,039 flops (partition) and 4,702 to 4,707 (top), flat
timing in both modes, every clock figure, ``scan_en`` arrival, the lane
counts (detection latency 88,128 and 27,936 cycles at ``LANES`` 3 and 10),
the four-state runs and the clock-gate runs of both benches. Flat timing
read setup +0.068 ns slow and hold +0.128 ns fast, with every hop at +2.096
ns of setup or more. The clock figures are below, in ns.

===========================================  ==============  ======
Figure                                       Value           Limit
===========================================  ==============  ======
insertion delay, root to every flop          2.602           5.10
insertion delay inside a partition           1.646           2.70
skew over every flop, slow / fast            0.453 / 0.174   0.60
port registers of a hop, worst               0.157           0.30
partition clk pins apart, slow               0.076           0.20
===========================================  ==============  ======

Flat timing reads 18 ps under the flow and 74 ps under sign-off on the
top's worst setup, the kind of gap that ``flat_vs_signoff`` records at 125
MHz.

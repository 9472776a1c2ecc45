..
   ===========================================================================
   grade_150_01.rst
   150 MHz grade, first build of the unchanged RTL
   ===========================================================================

===================================================
150 MHz grade 1: unchanged RTL at 6.666 ns
===================================================

1. Build
========

Release 1.2's RTL was built at 6.666 ns as ``szd_band_150`` and
``szd_top_150`` with the grade's constraints and budgets (commit
``cc2264d``), from synthesis to GDS and views in 74 s for the partition and
115 s for the top. The constraints already took the 512x64 reads as
two-cycle paths, which the RTL did not yet make, so this run gives the path
classes only and signs off nothing.

2. Path classes
===============

``make path-classes-150`` gave the worst setup slack of each class, in ns,
after placement with ideal clocks and on the final database. The 512x64
reads are also timed in one cycle.

==============================================  ========  ========
Class                                           Placed    Final
==============================================  ========  ========
Partition, 512x64 read in one cycle             -0.668    -0.440
Partition, 256x64 reads                         +0.669    +0.687
Partition, lane products                        +0.533    +0.302
Partition, lane accumulate and result           +0.541    +0.397
Partition, scorer                               +0.572    +0.389
Partition, row register and crossbar            +1.048    +1.018
Partition, chain and score inputs               +0.876    +0.663
Partition, chain and score outputs              +1.227    +0.467
Partition, reset                                +0.592    +0.428
Top, 512x64 read in one cycle                   -0.672    -1.023
Top, 256x16 read                                +0.543    +0.443
Top, filter datapath                            +0.379    +0.191
Top, phasor                                     +0.467    +0.341
Top, band power                                 +0.520    +0.443
Top, combiner and ``det_ready``                 +0.263    +0.121
Top, acquisition inputs                         +0.569    +0.347
Top, ``acq_ready``                              +2.288    +1.559
Top, detection outputs                          +1.327    +1.327
Top, reset                                      +0.636    +0.581
Top, into the partitions                        +0.729    +0.582
==============================================  ========  ========

Only the 512x64 reads fail. The flow's final figures were +0.302 ns setup
and +0.138 ns hold in the partition, +0.121 ns and +0.135 ns at the top.

3. Trial sign-off
=================

Both levels were signed off into folders of their own, at six threads. The
partition read +0.341 ns setup, +0.134 ns hold, 61.55 mW and 392,095 nJ on
the workload, and failed only ``gatesim``, whose compile was stopped from
outside, and ``record``, which has no row for a new configuration. The top
read +0.132 ns setup and +0.134 ns hold, 11 ps above the flow. It failed
``drc``, ``lvs`` and ``levels``, because no run of the partition's own had
judged its GDS in the folder that the top's run reads, so the partition was
taken in flat, and the kit's SRAM cells inside it broke the metal1 pin grid
rule. ``make signoff`` now signs off the partitions first. The top's run
held up to 19 GB of memory at six threads, which sets the two sign-off
runs side by side in ``make signoff``.

4. Own checks
=============

A dry run of ``make verif-150`` on this build passed both equivalence
proofs, scan shift on every chain, flat timing (setup +0.102 ns slow, hold
+0.103 ns fast, every hop +2.254 ns or more) and every clock figure.

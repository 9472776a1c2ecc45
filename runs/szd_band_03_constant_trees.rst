..
   ===========================================================================
   szd_band_03_constant_trees.rst
   Tie and scan enable buffer trees
   ===========================================================================

============================================
szd_band runs 4 and 5: tie and scan_en trees
============================================

1. Failure
==========

With the read registers beside their pins, 1,573 nets still crossed the
banks' south edge in run 4, and the test route overflowed by 2,991 tracks,
1,908 of them on Metal2 and 986 on Metal4.

2. Diagnosis
============

Each crossing net was traced back through buffers and inverters to the
cell that drives it logically. Of 1,567 crossing nets, 860 had distinct
drivers, so about 700 were second and later branches of the same signals.
Two signals made most of them.

======================  ========  ==========================================
Logical driver          Crossing  Tree
======================  ========  ==========================================
one ``sg13g2_tiehi``    279       680 buffers to the 3,971 reset pins that
                                  the synchronous resets leave unused
port ``scan_en``        197       about 1,000 buffers to 4,003 scan enables,
                                  861 of them in the band
======================  ========  ==========================================

Both trees were built during timing-driven global placement, which placed
most of their buffers near the source in the band while their loads lay in
the columns, so each branch crossed the edge.

3. Fix
======

Before the first global placement every tie load gets its own tie, and
repair merges neighbouring ties up to the fanout limit (3,410 removed,
about 570 left for the resets). ``scan_en`` is dont_touch during
timing-driven placement, and repair then buffers it from its placed loads,
which crosses the edge 19 times.

4. Figures
==========

The table gives the crossing and the test route before and after each fix,
at the clock tree stage.

======================  =========  ===========  ===========
Figure                  Run 4      Ties split   Run 5
======================  =========  ===========  ===========
nets across the edge    1,573      1,361        1,146
``scan_en`` crossings   280        280          19
overflow                2,991      n/a          89
setup slack             0.007 ns   0.015 ns     0.033 ns
cell area               0.4923     0.4940       0.4939
======================  =========  ===========  ===========

The overflow of 89 is that of one pass with congestion allowed. The global
route stage itself, with its own iterations, ended with none, and run 5
routed in detail with no DRC marker.

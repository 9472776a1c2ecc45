..
   ===========================================================================
   szd_top_01_placement_spill.rst
   Top placement spill into the margin and channels
   ===========================================================================

==================================================
szd_top runs 1 to 7: cells outside the west strip
==================================================

1. Failure
==========

Run 1 took the top's placement as handed over through the clock tree, which
met timing (0.091 ns setup at the slow corner, 0.101 ns hold at the fast
corner), and stopped in global routing.

.. code-block:: text

   [WARNING GRT-1285] 377 nets must cross the edge of the area from
   (590.4, 0.0) to (1490.4, 28.8) um, but at these settings the router
   counts 216 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The area is the south margin under ``u_band0``, 23 um high. The partitions
block Metal1 to TopMetal1, so the margin is the only way between the west
strip, the channels and the east strip, and only 33 nets need to pass
there. The congestion map named configuration, chain transmitter and
spectral nets, and a count of the placed cells found about 700 top cells in
the margin's west end. The layout picture also showed the channels between
``u_band0`` and ``u_band2`` full of cells, which the count put at about
1,300 spectral unit cells and 700 repair buffers, up to 2 mm from their
SRAMs.

2. Diagnosis
============

Each fix moved the spill to the next free place, until the cause showed
itself in run 6.

* Partial blockages at 10% density in the margin (run 2) emptied it, and the
  channels then overflowed.
* Closing the channels outside the span of the partition's side pins
  (run 3) sent 1,402 cells of ``u_spectral.u_phasor`` to the east strip,
  4 mm from the rest of the spectral unit. The phasor stage has few nets to
  the rest, so the first, wirelength-driven global placement moves it whole
  wherever density pulls it.
* A guide for the west strip's units (run 4) kept them there, but the
  legalizer treats a guide as a fence, so the 2,331 buffers of timing-driven
  placement and 442 clock buffers, which belong to no guide, were pushed to
  the east strip.
* Ending the west strip's guide after the first placement (runs 5 and 6)
  kept the buffers in the west strip. The partial blockages and the
  combiner's guide still turned the edge diodes away: the diodes of
  ``u_band1`` to ``u_band3`` and of the combiner moved up to 2,196 um.

3. Fix
======

The global stage now guides the west strip's units through the first
placement only, keeps partial blockages in the margin and in the channels'
pin span through both global placements, closes the rest of each channel
for good, and removes every guide and partial blockage at its end. Run 7
routed globally with no overflow (two gcell edges over their adjusted
capacity, both with free tracks) and routed in detail with no marker.

4. Figures
==========

The table gives each run's global route. Tracks over 115% is the router's
own count (GRT-9012).

=====  ===================================  ============  ==============
Run    Placement                            Tracks over   Worst gcell
                                            115%
=====  ===================================  ============  ==============
1      as handed over                       13,741        432%
2      margin partially blocked             5,184         180%
3      channels closed outside the pins     52,239        300%
4      west strip guided to the end         576,222       1,324%
5      guide ended after timing placement   149,200       303%
6      guide ended after first placement    28,070        276%
7      guides and partial blockages ended   0             under 100%
       with global placement
=====  ===================================  ============  ==============

Runs 1 and 2 were made with the partition's views from its placement, and
runs 3 to 7 with its final views, whose clock pin has 0.021 pF in place of
2.3 pF and whose tree delay is 0.89 to 1.34 ns at the slow corner.

..
   ===========================================================================
   eco_02_cone_copy.rst
   Onset ECO runs that copied whole cones
   ===========================================================================

=======================================
Onset ECO 2: whole cones copied
=======================================

1. Runs
=======

The first ECO runs copied the resynthesized fan-in cone of each changed
register input into release 1.2's routed top, cut only where a routed net
had the same function, and removed the release gates left dead. Each fault
below was found by a run and mended before the next.

* Run 2a matched cones by structure and found 1,382 changed inputs,
  because synthesis buffers the reset apart in each run. Signatures by
  random simulation followed, so that logic built another way matches.
* Run 2b, on 512 patterns, missed the decode of 0x000B (16 changed inputs,
  where an equivalence run of the two netlists named 19). Blocks of
  patterns with small and all-or-nothing bus values gave 19.
* Run 2c pulled new cells to the south margin by tie nets and a
  partition's origin, with setup at -12.5 ns on the configuration's ONSET
  flops. Ties then came from the nearest tie cell, pins were taken at their
  own place, each cell went to the median of its pins, and a repair stage
  followed: -1.17 ns, then -0.64 ns with cuts taken in the user's own unit.
* Run 2d failed the equivalence of the ECO netlist at 16 points, since
  repair had rebuilt logic under the synthesis names. Functions were then
  taken from the routed netlist, which left 2 points at the write counter's
  gate, a decode cut wrongly by the random patterns. Every cut is now
  proved by z3, and the equivalence passes.
* Run 2e failed sign-off's fanout limit on clock leaves (10 sinks, limit
  8). New flops now take leaves below 8 sinks only, and the frame's ONSET
  loads on the free clock.

2. Figures
==========

The last run of this method copied 165 gates and kept 16 flops. Sign-off's
frozen check, on the run with 178 new cells before repair:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
         note: placement: frozen.except allows 93 changes
         note: clock_tree: frozen.except allows 16 changes
   cells_added 200, cells_removed 93, cells_resized 0, cells_moved 0, nets_rerouted 723

Setup at the slow corner after repair stayed at -1.99 ns in the flow's
timing (``reports/final_timing.txt``): the copied alarm logic rebuilt the
tail of the release's comparator and its entry muxes, eight levels after
``u_combiner._3289_``, with long wires into the queue entries. Power was
not measured on these layouts.

3. Tried and not taken
======================

* An RTL form of the alarm as the release's rule ANDed with the run
  (``hysteresis``): synthesis merged it, and the copy grew to 191 gates
  with worse setup.
* Letting repair move the new cells: its legalizer moved a release cell
  (``_1236_``) by one site.
* Placing each new cell at the median of its loads only: the run flops
  were pulled away, -1.49 ns.
* A separate timing closure of this method's placement (nearest copies of
  buffered nets, placement along the critical paths) reached +0.353 ns
  after repair in a scratch build, but was overtaken by ECO run 3, which
  keeps the release's logic in place and needs none of it.

A sign-off run made while the layout was being rebuilt read a mixed DEF
and GDS (opens, shorts and parasitics that did not fit). Its figures are
not used.

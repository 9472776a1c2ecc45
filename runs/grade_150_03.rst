..
   ===========================================================================
   grade_150_03.rst
   150 MHz grade, det_ready selection tried and dropped
   ===========================================================================

=====================================================
150 MHz grade 3: late det_ready selection, dropped
=====================================================

1. Change tried
===============

The top's worst path after run 2 starts at ``det_ready``, whose 4.0 ns input
budget leaves 2.42 ns for the combiner's queue logic. The combiner's next
queue state was written for both outcomes of a pop from registers alone,
with ``det_ready`` selecting one of them last, under the grade's macro. The
125 MHz netlist stayed byte-identical.

2. Result
=========

The table gives the top's flow figures in ns, run 2 beside the trial.

=========  =================  =================
Stage      Run 2, WNS/hold    Trial, WNS/hold
=========  =================  =================
cts        +0.207 / +0.212    -0.258 / +0.171
groute     +0.157 / +0.247    +0.119 / +0.227
route      -0.107 / +0.260    -0.571 / +0.195
eco        +0.086 / +0.141    -0.030 / +0.141
=========  =================  =================

The ``det_ready`` paths gained, but the placement moved: 341 band-power
cells went into the 30 um channel west of ``u_band0``, against 11 in run 2,
where the routing layers are closed in places. One 150 um net there routed
to 0.10 pF, and the band power's product registers were left 1 mm from
their logic (0.24 pF on the last net), which the ECO, with its cells
locked, cannot mend. An ECO that was allowed more area for the same slack
ended at -0.029 ns.

Two floorplan trials kept the strip's units out of that channel. Closing
it to all of them overflowed global routing in the margin under
``u_band0`` (272 nets over 246 tracks). A partial blockage of 10% there
left the chain transmitter's hop nets to ``u_band0`` long, and global
routing read -3.139 ns. Both were dropped.

3. Decision
===========

The change and both floorplan trials were taken out, and the grade keeps
run 2's RTL and floorplan, whose sign-off reading is +0.142 ns of setup.
The ``det_ready`` restructure stays available as the next step if a later
layout reads that path under the goal.

..
   ===========================================================================
   eco_01_estimate.rst
   Onset ECO estimate from the resynthesized cones
   ===========================================================================

==========================================
Onset ECO 1: estimate from the cones
==========================================

1. Derivation
=============

The cone step (``make szd_top_onset-cones``, ``scripts/eco_cones.py``)
compares the patched top's synthesis with the netlist of release 1.2's
routed top by random simulation on 73,728 patterns over the registers,
ports and partition pins, with ``scan_en`` held at 0. It finds 19 register
inputs whose next state changed and 16 new flops:

* the eight queue entries' bit 46 and ``u_combiner.alarm``, all through the
  alarm rule;
* ``u_chain_tx.chain_addr[1]`` to ``[4]``, the thresholds beat's address;
* ``u_config.beat_byte[0]`` to ``[3]``, ``u_config.beat_upper[38]`` and the
  write counter's gate enable, through the read mux and the address decode;
* new flops: ``u_config.onset[3:0]``, ``u_combiner.beat_onset[3:0]``,
  ``u_combiner.onset[3:0]`` and ``u_combiner.run[3:0]``.

All 19 inputs are mended by moving the loads of 10 routed nets to new
logic: the release's alarm net ANDed with ``onset_pass``, one or two gates
each for the address bits, the read data and the counter's gate. 78 gates
are copied from the patched synthesis, each cut at a routed net of equal
function that z3 proved equal over the two cones (100 of 100 cuts tried).

The estimate is taken on the routed netlist before placement and repair.
Cells added are the copied gates, the patch gates and the flops. Cells
removed are the routed gates and antenna diodes that are left without a
load once the loads have moved. Nets rerouted are the new nets, the routed
nets whose loads change, and a clock leaf, a scan enable and a scan link
for each new flop.

=================  ========  ================================  ============
Figure             Estimate  Sign-off, ECO run 3 (eco_03)      Goal
=================  ========  ================================  ============
cells added        103       119 (16 of them repair buffers)   <= 154.5
cells removed      1         1                                 <= 1.5
cells resized      not est.  0                                 recorded
cells moved        0         0                                 <= 0
nets rerouted      227       391                               recorded
=================  ========  ================================  ============

2. What was not done as asked
=============================

The estimate should have been written before the first ECO run. It was
not. The cone step computes it before every run's layout steps, but it was
added to the step, and written down here, after the runs of
``eco_02_cone_copy.rst``, whose method copied whole cones and estimated
none of this. The figures above are those of the method that ECO run 3
used. The repair stage's buffers (16) and the reroutes of repair and of
the router's own moves are not in the estimate.

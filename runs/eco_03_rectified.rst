..
   ===========================================================================
   eco_03_rectified.rst
   Onset ECO run with rectified release nets
   ===========================================================================

=========================================
Onset ECO 3: release nets rectified
=========================================

1. Method
=========

For each changed register input the cone step looks back up to eight
levels for one routed net whose loads, moved to new logic, mend that input
and every other changed input behind it, while every unchanged sink behind
it keeps its function. The required function at that net follows from the
sinks' values with the net forced to 0 and to 1. The new logic is the
cheapest that meets it: one gate of the routed net and a new net, one gate
of the routed net and a gate of two new nets, or a copy of a new net. The
release's logic ahead of the net and behind it stays.

=============================  ==================================================
Routed net                     New logic
=============================  ==================================================
``net6455`` (alarm rule)       ``and2`` with ``u_combiner.onset_pass``
``net8499``, 8501, 8505, 8507  ``nand2b`` with the ONSET bit, per address bit
``u_config._0216_``            ``and2`` with a new decode
``u_config._0237_``, _0267_    ``and2`` with an ``or2`` of two new nets
``u_config._0258_``            a copy of a new net
``u_config._0093_``            ``or2`` with a new net (the counter's gate)
=============================  ==================================================

``onset_pass`` (``alarm | run_complete``) is kept as a net of its own by
the patched RTL, so that the release's alarm mux, comparators and entry
muxes stay as they were. The patch adds 103 cells and removes 1 (an
inverter left without a load). Repair then buffers the 13 new nets that
span more than 150 um from their weak gates, sizes new cells only, holds
every release cell, and routes anew every net whose pins or cells moved.

2. Figures
==========

Sign-off on the ECO layout, ``signoff run signoff/szd_top_onset.toml
--only slack,electrical,parasitics,frozen`` (its own ``--out``), on the
layout that commit ``1fff511`` builds:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
         note: placement: frozen.except allows 1 changes
         note: clock_tree: frozen.except allows 16 changes
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.41176 hold_slack_ns=0.13711
   cells_added 119, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 391

=======================================  ===================  ===================
Figure                                   Release 1.2 (top)    ECO run 3
=======================================  ===================  ===================
Setup WNS, sign-off                      +0.477 ns            +0.412 ns
Hold WNS, sign-off                       +0.136 ns            +0.137 ns
Flat setup WNS, slow / fast              +0.370 / +2.425 ns   +0.324 / +2.414 ns
Flat hold WNS, slow / fast               +0.362 / +0.136 ns   +0.362 / +0.136 ns
Skew over every flop, slow / fast        0.528 / 0.234 ns     0.528 / 0.234 ns
Hop skew at most                         0.237 ns             0.236 ns
Insertion delay, root / partition        2.594 / 1.480 ns     2.594 / 1.480 ns
Scan chains                              4,522 to 4,526       4,522 to 4,535
Power                                    212.20 mW            not measured
=======================================  ===================  ===================

The ECO figures come from ``make verif-onset`` (flat timing, hop timing,
clock figures, scan shift through every chain, equivalence) on the same
layout. The equivalence proof of the ECO netlist against the patched RTL
passes, the four-state run (``make sim-top-onset-4state``) passes, and
``make handoff`` builds the ECO set with the manifest check passing (38
files). The worst setup path runs from ``u_combiner.chained_score[0]``
through the release's adder and comparator, the new ``and2`` and a drive
buffer, to ``u_combiner.g_entry[2].stored[46]`` (+0.32 ns in the flow).

3. Frozen check on a faulty copy
================================

Once, on a copy of this layout's DEF with ``u_band3`` moved by 10 um,
``u_combiner.beat_data[3]`` by one site and ``u_config._0760_`` by one row,
all outside the cones, ``signoff run ... -D layout_def=COPY --only
frozen`` failed and named the three cells:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed
         fail placement: 3 changes: u_band3 (was 3423.36 26.88 R0, is 3433.36 26.88 R0),
         u_combiner.beat_data[3]$_DFF_P_ (was 4343.04 306.18 R0, is 4343.52 306.18 R0),
         u_config._0760_ (was 381.6 75.6 MX, is 381.6 85.68 MX)

That copy and its edit are not kept in the project, since the check is
sign-off's own.

4. Not run
==========

A whole sign-off run of ``szd_top_onset`` (coverage, mutants, gate-level
runs, power, IR drop, DRC, LVS) has not been made on this layout, so its
power is not measured and the power goal is open. The rectification is
chosen on random patterns; only the final equivalence proof checks it.

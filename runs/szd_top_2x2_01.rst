..
   ===========================================================================
   szd_top_2x2_01.rst
   First 2x2 derivative layout and its sign-off
   ===========================================================================

=====================================================
2x2 derivative 1: first layout, setup 9 ps short
=====================================================

1. Run
======

The first full flow of the derivative (commit ``20380fe``), from the onset
ECO's netlist to GDS, took 66 s after the floorplan. It placed the four
partitions in two rows (north R0, south R180) in a die of 2,330.88 x
2,963.52 um (6.908 mm2, 1.271:1), with channels of 29.76 um between the
columns and 29.82 um between the rows, and 17 spare groups of 19 cells.
A whole sign-off run (``signoff run signoff/szd_top_2x2.toml -j 8``,
917 s) followed.

2. Result
=========

Every check passed but two: ``goals`` on setup and ``record``, since
``runs/signoff.csv`` had no row for the derivative. Structure and
equivalence passed with the spare cells in.

==========================  ==================  ==============
Figure                      Run 1               Goal or limit
==========================  ==================  ==============
setup slack, sign-off       +0.291 ns           >= +0.3 ns
hold slack, sign-off        +0.133 ns           >= +0.1 ns
power                       212.39 mW           <= 221.0 mW
wire length                 1,555,100 um        recorded
aspect, height / width      1.271               <= 1.4
flow setup / hold           +0.299 / +0.135 ns  none
skew over every flop, flow  0.523 ns slow       <= 0.6 ns
==========================  ==================  ==============

3. Cause
========

The five worst setup paths run from ``u_spectral.u_state1.u_macro`` to its
own read registers:

.. code-block:: text

   2.4395 ^ clkbuf_leaf_20_clk/X (sg13g2_buf_4)
   2.4458 ^ u_spectral.u_state1.u_macro/A_CLK
   9.2346 ^ u_spectral.u_state1.read_data[1]$_DFF_P_/D
   0.2915   slack (MET)

The tree builder reached the SRAM's clock pin through two buffers that
drive nothing else (``clkbuf_14_4__f_clk``, a ``sg13g2_buf_1``, and
``clkbuf_leaf_20_clk``), after a detour of about 2 mm down and up the
strip, while its read registers took their clock 0.38 ns earlier from the
channel's branch. The read itself (6.79 ns from the clock pin) leaves no
room for that skew. Run 2 takes the SRAMs' clock pins off such strings.

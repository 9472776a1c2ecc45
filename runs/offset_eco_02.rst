..
   ===========================================================================
   offset_eco_02.rst
   Offset ECO routes with shorts at an inner spare pin
   ===========================================================================

==================================================
Offset ECO 2: shorts at the AOI21's inner pin
==================================================

1. Run
======

Two routes of the first mapping on Metal1 to Metal5, with every other net
held, ran before the plan was committed. Each took about a minute of
detailed routing.

2. Result
=========

Each left one short on Metal2, between a touched net and a held one, at
the same place of an AOI21 spare (``sg13g2_a21oi_2``, 1.34 um right of its
origin):

.. code-block:: text

   Short  net:net2699 net:scan_chain3_321                 (spare_g03_6)
          bbox = (259.10, 636.995) - (259.30, 637.285) on Metal2
   Short  net:clknet_leaf_31_u_combiner__0001_ net:scan_chain1_369
          bbox = (74.30, 636.995) - (74.50, 637.285) on Metal2   (spare_g02_6)

The router reported 1 violation left after 32 and 29 rounds.

3. Cause and fix
================

The AOI21's A1 pin is a small Metal1 island (0.64 x 0.34 um) inside the
A2 pin, so it can only be reached by a via landing on it. In both groups a
held Metal2 wire of another net (a repair buffer's net and a clock leaf)
runs over it, and held wires cannot move. Leaving the first spare out only
moved the cell to the next group with the same fault.

The generator now reads every Metal2 segment of the routed DEF and does
not take a spare one of whose used pins has all its Metal1 rectangles
under another net's Metal2. On the released layout this rules out 55 of
the 323 spares (among them the AOI21s of groups 2, 3, 7, 8, 9 and 11), and no
later route had a short.

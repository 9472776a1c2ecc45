..
   ===========================================================================
   offset_eco_01.rst
   Offset ECO route below Metal5, stopped by a Metal5 pin
   ===========================================================================

==================================================
Offset ECO 1: route below Metal5 stops at a pin
==================================================

1. Run
======

The first route of the offset ECO's touched nets ran while the stages were
being written, before the plan (plan section 11) was committed and
reviewed. The change list was the first hand mapping of
``eco/offset/cones.txt`` (54 pins, 18 spares, 44 nets). The route stage
held every other net as fixed shapes and routed the touched nets on Metal1
to Metal4, so that Metal5 and both top metals would stay as released.

2. Result
=========

Global routing stopped at once. The router's log reads:

.. code-block:: text

   route: 25729 nets held as 451557 fixed shapes
   route: 44 touched nets, 28 of them lost their wires
   [ERROR GRT-0029] Pin u_band3/chain_out_addr[5] does not have geometries
   below the max routing layer (Metal4).

3. Cause and fix
================

The combiner now reads ``u_band3``'s chain address bit 5, which no top
cell read before. In the partition's abstract that output has one pin
shape, on Metal5 (916.08 to 916.80 um by 249.80 to 250.00 um), so no route
below Metal5 can reach it. Metal5 therefore cannot stay unchanged. The
net to that pin (``_0637_``) is routed in a pass of its own on Metal1 to
Metal5, after every other touched net has been routed below Metal5 and
held (from run 4 on, ``route_upper`` stage). The patch stage finds such
nets from the pins' shapes and lists them apart.

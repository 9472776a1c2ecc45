..
   ===========================================================================
   szd_top_02_first_signoff.rst
   First sign-off runs of the top
   ===========================================================================

=============================================
szd_top runs 7 to 9: the first sign-off runs
=============================================

1. Timing sign-off
==================

Run 7 routed with no router marker, no antenna violation and no unrouted
net. Its first sign-off of slack, electrical limits and clocks
(``so_timing``) failed one item, as the partition's had.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 40 s
     fail port_buffers: 27 ports meet logic with no buffer or pad between:
     acq_data[0], acq_data[10], acq_data[11], acq_data[12], acq_data[13]
     and 22 more
   PASS  slack        36 of 36 items passed, 40 s
   PASS  clocks       10 of 10 items passed, 72 s
   figures: period_ns=8 setup_slack_ns=0.49729 hold_slack_ns=0.086134

The place stage now runs ``buffer_ports`` before repair. Run 8 passed the
same three checks (``so_timing2``, 0.413 ns setup, 0.078 ns hold).

The capacitance items passed in every mode and corner. Sign-off reads the
platform's SRAM Liberty, mends its ``A_DOUT`` limit of 6.4e-14 to the kit's
0.064 pF itself, and the flow reads the kit's file. The worst read data load
was ``u_bpw``'s ``A_DOUT[0]`` at 28.1 fF of 64 fF, so no
``[[timing.macro_pin]]`` entry was added. Such an entry holds the listed
pins to a ``set_max_capacitance`` on the whole design, which OpenSTA applies
to every pin. At 0.064 pF it put 735 pins of run 8 over the limit, the worst
at 0.269 pF.

2. Whole sign-off
=================

The first whole run (``so_full``, 53 minutes on 8 threads with
``patience = 3`` and the kit's extra rules left out) on run 8 failed six
checks.

.. code-block:: text

   FAIL  equiv     fail macros: 4 of 1146 macro inputs differ from the
                   synthesised netlist: u_band0/scan_in[0] ... [3]
   FAIL  gatesim   10 of 20 items passed: every run on the synthesized
                   netlist stops at 4 ns from its second random start,
                   szd_pair_weights.sv:218, u_u_band2.no_weight_missing
   FAIL  rtl       the same four scan pins; 160 registers undecided
   FAIL  drc       rule/NW.b1: 105; rule/metal1_pin_Offgrid: 20480
   ERROR lvs       inside/szd_band: nothing shows that this macro is clean
   FAIL  levels    szd_band: no run of its own has judged this GDS

The other 24 checks passed, among them routing (no open, short or marker),
antenna, grid, IR drop (0.08% of the 1.5% allowed), power (12.69 mW),
clocks and the goals (6.824 mm2 of 7 mm2, detection latency 27,928 cycles).

3. Causes
=========

``NW.b1``: the SRAMs' n-well reaches 0.225 um past their outline, and the
rows stopped 2.0 um from it, which left 1.635 um of p-well beside
``u_state0``'s pin edge. The deck's well pass also marked 258 places inside
``u_state1``, in the copy of the layout that sign-off checks, where a kit
SRAM stands as a black box. Sign-off leaves markers inside a black box out,
and the same 258 stood in both whole runs, so they do not depend on the
layout.

``metal1_pin_Offgrid``: every marker lies on a Metal1 pin shape of the kit's
SRAM leaf cell ``RM_IHPSG13_1P_BLDRV``, whose own GDS has 4 vertices off the
5 nm grid, inside the 16 256x64 SRAMs of the partitions. Sign-off checks a
kit SRAM as a black box only where it is placed at the level being checked,
and the 256x64 stands only inside the partition.

``equiv`` and ``rtl``: the scan stitch puts the top's segment of each chain
ahead of ``u_band0``, as the plan's chain order asks. ``u_band0``'s
``scan_in`` pins then take the segment's last flop where the RTL takes the
``scan_in`` ports, and ``[[inserted]]`` can list ports only. The 160
undecided registers follow from that difference.

``gatesim``: ``u_band2``'s registered reset starts from the random state
at 1, so the partition's assertion is armed in the first cycle, before the
top's reset has reached it. The runs on the final netlist passed.

``lvs`` and ``levels`` wait for a whole run of the partition that passes on
its current GDS.

4. Fix
======

Run 9 stops the rows 2.5 um from every SRAM, as the partition does. It also
takes 14 TopMetal1 sets a partition pitch in place of 12, which puts a VDD
strap across the 38.8 um strip of each state SRAM's periphery supply
(``VDD!``). With 12 sets the strip of ``u_state1`` had none and was fed only
through the four ``VDD!`` pins that run the SRAM's full width. The GDS merge
now takes the SRAMs' shared leaf cells once, where run 8 held each of them
three times, and splits the special wiring's long polygons, which broke the
GDS record length. The timing sign-off of run 9 (``so_timing3``) passed with
0.306 ns of setup and 0.088 ns of hold slack.

The second whole run (``so_full2``, 37 minutes) on run 9 found no
``NW.b1`` marker and passed the gate-level simulations. It failed five
checks, all for the causes above.

.. code-block:: text

   FAIL  equiv   fail macros: 4 of 1146 macro inputs differ from the
                 synthesised netlist: u_band0/scan_in[0] ... [3]
   FAIL  rtl     149 registers undecided; the same four scan pins
   FAIL  drc     fail rule/metal1_pin_Offgrid: 20480
   ERROR lvs     inside/szd_band: nothing shows that this macro is clean
   FAIL  levels  szd_band: no run of its own has judged this GDS

The gate-level runs on the synthesized netlist passed in run 9 from the
same three random starts. The partition's assertion is still armed before
its reset has acted, so another netlist or seed can stop it again.

5. Figures
==========

The table compares runs 8 and 9 at their whole sign-off runs.

===========================  ==========  ==========
Figure                       Run 8       Run 9
===========================  ==========  ==========
setup slack (ns)             0.413       0.306
hold slack (ns)              0.078       0.088
clock latency (ns)           1.851       2.006
clock skew (ns)              0.097       0.096
NW.b1 markers                105         0
metal1_pin_Offgrid markers   20,480      20,480
IR drop (%)                  0.081       0.097
power (mW)                   12.69       12.70
top cell area (mm2)          0.3634      0.3642
die area (mm2)               6.824       6.824
checks failed                6           5
===========================  ==========  ==========

Flat timing across both levels was not run, so the skew between the port
registers of neighbouring partitions rests on the top's 0.011 ns between
their clock pins and the partition's own tree.

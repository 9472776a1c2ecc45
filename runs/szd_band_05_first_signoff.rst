..
   ===========================================================================
   szd_band_05_first_signoff.rst
   First whole sign-off of the routed partition
   ===========================================================================

========================================
szd_band run 7: the first whole sign-off
========================================

1. Run
======

The layout of run 7 was signed off with every check (``signoff run
signoff/szd_band.toml --out build/band_back/so_full -j 8``), with the kit's
extra DRC rules left out as at a release. It took 12 minutes. The verdict was
FAIL, with 26 checks passed, three failed and five not applicable. The
figures are in ``szd_band_signoff_full_1.json``.

The main figures are listed below.

========================  ==================================================
Figure                    Value
========================  ==================================================
setup slack               0.039 ns, at the output ``score_out[22]``, slow
hold slack                0.062 ns, into ``u_hist0``, fast
clock latency             3.760 ns mean, of which 2.4 ns is the source
                          budget, so 1.36 ns in the partition
clock skew                0.139 ns at the registers
port skew                 0.071 ns, against 0.5 ns
clock slew                59.9 ps, against 150 ps
cell area                 0.4933 mm2
router violations         0
IR drop                   0.094 %, against 1.0 %
power                     61.4 mW
========================  ==================================================

2. Failures
===========

The three failing checks and their report lines are given below.

.. code-block:: text

   FAIL  sdc          18 of 20 items passed
     fail input_delay/shift: band_id[0], band_id[1], rst_n and 4 more:
       [0, 4] ns against the mean clock arrival at slow_1p08V_125C
       (min at most 0, max at least 12); chain_in_addr[0], ... and 110 more:
       [0, 5] ns ... (min at most 0, max at least 12)
     fail output_delay/shift: chain_out_addr[0], ... and 110 more:
       [-0.6, 5] ns ... (min at most -0.6, max at least 12); scan_out[0],
       ... and 1 more: [-0.6, 4] ns ... (min at most -0.6, max at least 12)
   FAIL  drc          3 of 4 items passed
     fail rule/NW.b1: 114 of '5.1.NW.b1 : Min. PWell width between NWell
       regions (different net) is 1.8 um' at (795.09, 1072.70) in szd_band,
       (338.09, 1073.52) in szd_band, (338.09, 1406.16) in szd_band and
       111 more
   ERROR record       0 of 1 items passed
     error run: runs/signoff.csv has no row for szd_band: run once with
       --record, and commit it

``sdc``: the shift mode's SDC sources the shared budget file, so its ports
keep the functional budgets of 4.0 and 5.0 ns, where the specification's
limits ask at least 12.0 ns in shift. This lies in the constraints, not in
the layout.

``drc``: 104 markers stood between the east row ends of column A and
``u_hist1``, two beside ``u_hist3`` and eight along the banks' south edges.
Each spans 1.71 to 1.77 um of p-well. The SRAMs draw their n-well 0.225 um
past their outline, and the cells' n-well reaches past the row ends, so the
2 um keep-out did not leave the 1.8 um of rule NW.b1.

``record``: the project has no ``runs/signoff.csv`` yet.

3. Fix after the run
====================

The keep-out was raised to 2.5 um, which cuts rows 2.5 um from every SRAM
and moves the read registers 0.5 um. The layout was built again and checked
by a partial sign-off of the layout and timing checks, recorded in section
4. The ``sdc`` and ``record`` items stand in ``signoff/pending``.

The rebuilt layout lost setup in the detailed route (-0.385 ns at
``score_out[31]`` on extracted wires), and the ECO stage mended it: 25
endpoints repaired, 184 hold buffers, 476 nets routed again, no DRC marker.
The output paths are the tightest, because the hold budget of -0.6 ns on
outputs needs about 1.6 ns of delay cells at the slow corner within a setup
budget of 2.75 ns.

4. Partial sign-off of the rebuilt layout
=========================================

The layout and timing checks were run again on the layout with the 2.5 um
keep-out (``so_layout2``, 9 minutes at four jobs). All ten passed, DRC with
no marker. The figures are in ``szd_band_signoff_layout_2.json``.

The table compares the two layouts at sign-off.

========================  ==============  ==============
Figure                    Run 7, 2 um     Run 8, 2.5 um
========================  ==============  ==============
setup slack (slow)        0.039 ns        0.023 ns
hold slack (fast)         0.062 ns        0.122 ns
clock skew                0.139 ns        0.207 ns
port skew                 0.071 ns        0.061 ns
cell area                 0.4933 mm2      0.4971 mm2
NW.b1 markers             114             0
other DRC markers         0               0
LVS                       pass            pass
========================  ==============  ==============

The bench, coverage, mutants, gate-level simulation, equivalence, RTL,
power, IR drop, corners, parasitics and SDC checks were not run again on
run 8. Its netlist differs from run 7's by the repair of the ECO and the
moved rows, so equivalence and gate-level simulation of run 8 rest on the
next whole run.

..
   ===========================================================================
   szd_band_04_port_buffers.rst
   Port buffers and the scan enable path
   ===========================================================================

=============================================
szd_band runs 5 to 7: sign-off's port buffers
=============================================

1. Failure
==========

Run 5 routed with no DRC marker, no antenna violation and no unrouted net,
and met timing in the flow (0.133 ns setup, 0.052 ns hold). Its first
sign-off of slack, electrical limits and clocks (``so_timing``) failed one
item.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 50 s
     fail port_buffers: 40 ports meet logic with no buffer or pad between:
     band_id[0], chain_in_addr[10], chain_in_addr[11], chain_in_data[59],
     chain_in_kind[0] and 35 more
   PASS  slack        30 of 30 items passed, 50 s
   PASS  clocks       10 of 10 items passed, 88 s
   figures: period_ns=8 setup_slack_ns=0.049428 hold_slack_ns=0.037121

The flow had no port buffering step. Ports whose nets repair had not
buffered met logic directly, such as ``score_in`` at the scorer's
``a22oi`` gates.

2. First fix and its fault
==========================

The place stage now runs ``buffer_ports`` and marks the 238 port buffers
dont_touch, so that no repair removes them. Run 6 then missed setup by
0.355 ns, all on paths from ``scan_en`` to scan enables, through a chain of
about 30 ``sg13g2_buf_16`` that repair had strung for slew.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_lane[7].u_lane.sum_im[8]$_DFF_P_
        7.846 v input external delay
        7.983 v input6857/X (sg13g2_buf_1)
        8.145 v load_slew8241/X (sg13g2_buf_8)
        ...
       11.484 v fanout8974/X (sg13g2_buf_16)
       -0.355   slack (VIOLATED)

The flow frees ``scan_en`` to time the shift paths between flops, which
also timed ``scan_en`` itself against the functional period. Sign-off holds
``scan_en`` constant in both modes, and it changes only between shift cycles
of 40 ns. The cell area also rose to 0.5010 mm2, over the 0.50 mm2 ceiling.

3. Second fix
=============

In the flow, paths from ``scan_en`` get five functional periods, one shift
cycle. Repair then stopped sizing the ``scan_en`` tree up, which fell from
8,290 to 5,470 um2. The SRAMs' BIST inputs also get a tie each before
placement, as the resets do, so that global placement puts each tie beside
its pin. Repair merged none of these, and about 700 remain, as before. The
cell area came to 0.4933 mm2.

4. Figures
==========

The table compares the three runs at the final stage and at sign-off.

===========================  =========  =========  =========
Figure                       Run 5      Run 6      Run 7
===========================  =========  =========  =========
flow setup slack (slow)      0.133      -0.355     0.088
flow hold slack (fast)       0.052      0.124      0.072
ports without a buffer       40         0          0
cell area (mm2)              0.4955     0.5010     0.4933
utilization                  61.0 %     61.7 %     60.8 %
sign-off setup slack         0.049      n/a        0.039
sign-off hold slack          0.037      n/a        0.062
sign-off clock skew          0.178      n/a        0.139
===========================  =========  =========  =========

Run 6 was not signed off. The second timing sign-off (``so_timing2``) passed
all three checks. Its worst setup path ends at the output ``score_out[22]``
and its worst hold path at ``u_hist0``'s data input.

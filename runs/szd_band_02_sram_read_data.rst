..
   ===========================================================================
   szd_band_02_sram_read_data.rst
   SRAM output load and read register placement
   ===========================================================================

============================================
szd_band runs 2 to 4: the SRAMs' output load
============================================

1. Failure
==========

Repair at global route in run 2 left every SRAM data output over its
capacitance limit.

.. code-block:: text

   [WARNING RSZ-9601] The capacitance limit, less the margin, is still not
   met at 320 driver(s), such as u_history.u_hist0.u_macro/A_DOUT[32].

   Pin                                    Limit     Cap   Slack
   u_history.u_hist2.u_macro/A_DOUT[63]    0.00    0.27   -0.27 (VIOLATED)

2. Diagnosis
============

Two faults met here. The platform's SRAM Liberty gives ``A_DOUT`` a
``max_capacitance`` of 6.4e-14 in a library whose unit is the pF, so no
load can meet it. The kit's own release of the same files gives 0.064 pF
and differs in nothing else. That limit is real, because the pin's delay
tables end at 0.064 pF. The loads were 0.21 to 0.27 pF because the read
registers sat in the band, near the crossbar, while the pins are spread along
the whole 784 um edge of each bank. The nets are dont_touch, since every read
register takes the macro's output with no cell between.

3. Fix
======

The flow and sign-off read the kit's SRAM Liberty. Each read register is
fixed beside its pin, outside the keep-out, with its D pin towards the SRAM.

Done before global placement (run 3), the fixed registers pulled the rest of
the placement apart: 2,196 nets crossed the banks' south edge, global routing
stopped with congestion, and the cell area rose to 0.5009 mm2. Done after
timing-driven placement (run 4), 1,573 nets crossed and the overflow was
2,991 tracks. The read data now crosses as the registers' outputs, which
repair may buffer, in place of the macros' outputs. Record 03 follows the
rest of the crossing.

4. Figures
==========

The table compares the runs at the clock tree stage.

==========================  =========  =========  =========
Figure                      Run 2      Run 3      Run 4
==========================  =========  =========  =========
largest ``A_DOUT`` load     0.27 pF    n/a        n/a
nets across the edge        1,261      2,196      1,573
setup slack                 0.053 ns   0.096 ns   0.007 ns
cell area                   0.4907     0.5009     0.4923
==========================  =========  =========  =========

The loads of runs 3 and 4 were not measured. In the final layout sign-off
reads the largest ``A_DOUT`` load as 5.0 fF against 64 fF.

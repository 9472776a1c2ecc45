..
   ===========================================================================
   szd_top_2x2_02.rst
   SRAM clock strings removed, skew past its limit
   ===========================================================================

==================================================
2x2 derivative 2: SRAM clock strings removed
==================================================

1. Change
=========

After the tree, each SRAM's clock pin was moved up to the first net above
its string of single-load buffers, and the string removed (commit
``1d66012``). That took one buffer off ``u_bpw`` and ``u_state0`` and two
off ``u_state1``. The flow then ran again from the clock tree stage, and
the row top and the onset ECO were rebuilt from the changed shared scripts
to the same GDS bytes (``make release-1-2-gds``).

2. Result
=========

Sign-off (``signoff run signoff/szd_top_2x2.toml -j 8``, 917 s) passed
every goal: setup +0.437 ns, hold +0.133 ns, 212.41 mW, and failed only on
``record``. The project's clock figures on the same layout failed:

.. code-block:: text

   skew, every flop                  0.626    0.60  FAIL   slow, late
   skew, every flop                  0.237    0.60  PASS   fast, early

The earliest sink was now ``u_state1``'s clock pin at 2.156 ns, against
2.782 ns at the latest partition flop (``u_band2``'s lane 4 results). The
SRAM had moved from the late end of the spread to its early end.

=============================  ===========  ===========
Figure                         Run 1        Run 2
=============================  ===========  ===========
setup slack, sign-off          +0.291 ns    +0.437 ns
hold slack, sign-off           +0.133 ns    +0.133 ns
skew over every flop, flat     0.548 ns     0.626 ns
wire length                    1,555,100    1,526,209
=============================  ===========  ===========

Run 3 keeps the last buffer before each SRAM clock pin and removes only
those above it.

..
   ===========================================================================
   interface.rst
   Ports, registers, formats and ordering rules
   ===========================================================================

=============================
SZD interface specification
=============================

SZD scores phase synchrony between 128 ECoG channels in four bands and sends
a detection record for every frame. This document gives what is seen at the
ports and registers of both levels, fully enough to verify from. Timing
budgets, floorplan and clocking are in the implementation plan.

All levels use one clock, ``clk`` (125 MHz, 8.0 ns), and one synchronous
active-low reset, ``rst_n``. Every handshake transfers a beat in a cycle
where ``valid`` and ``ready`` are both high at the rising edge of ``clk``.
Numbers written as 0x are hexadecimal. Signed values are two's complement.

Two designs share this specification. Release 1.2 is the design whose
layouts were signed off at both levels. The onset design is release 1.2 with
the onset persistence of section 1.10, built as a functional ECO on the top's
routed layout; the partition is unchanged. Text that holds for one design only
says so.

1. Top level (szd_top)
======================

1.1 Ports
---------

The top has the ports below.

========================  =====  =====  ====================================
Port                      Dir    Width  Function
========================  =====  =====  ====================================
``clk``                   in     1      clock
``rst_n``                 in     1      synchronous reset, active low
``acq_valid``             in     1      acquisition beat valid
``acq_ready``             out    1      acquisition beat accepted
``acq_data``              in     32     acquisition beat
``det_valid``             out    1      detection record valid
``det_ready``             in     1      detection record accepted
``det_data``              out    48     detection record
``scan_en``               in     1      scan shift enable
``scan_in``               in     4      scan chain inputs
``scan_out``              out    4      scan chain outputs
========================  =====  =====  ====================================

``scan_en`` is held low in functional operation. The scan chains are
stitched by the flow. In RTL, ``scan_in[k]`` passes through the four
partitions to ``scan_out[k]`` and each partition ties its own outputs low,
so ``scan_out`` reads 0.

1.2 Acquisition packets
-----------------------

The front end sends packets on ``acq_data``. Every packet starts with a
header beat.

===========  ===============================================================
Bits         Header field
===========  ===============================================================
[31:30]      kind: 0 sample set, 1 configuration write, 2 configuration
             read, 3 reserved
[29:16]      configuration address (kinds 1 and 2), else ignored
[15:0]       sync pattern, 0x8000
===========  ===============================================================

The packet kinds are listed below.

=====================  ======  ===========================================
Kind                   Beats   Beats after the header
=====================  ======  ===========================================
sample set             65      beat n (0 to 63): ``[15:0]`` channel 2n,
                               ``[31:16]`` channel 2n+1, 16-bit signed
configuration write    3       beat 1: ``[31:16]`` = data[15:0];
                               beat 2: ``[31:16]`` = data[31:16];
                               ``[15:0]`` of both beats are zero
configuration read     1       none
reserved               1       none; the header is dropped and counted
=====================  ======  ===========================================

The front end clamps even-channel samples to -32,767 or more, so no sample
beat and no configuration data beat ever holds 0x8000 in its low half. The
receiver ignores the low half of configuration data beats.

The receiver expects a header after reset and after every complete packet.
A beat taken where a header is expected and whose low 16 bits differ from
0x8000 is dropped and counted in ``DROP_COUNT``. The receiver then keeps
dropping and counting beats until one holds the pattern, and takes that beat
as a header. A packet cut by a reset can therefore never shift the framing of
the packets that follow.

1.3 Acquisition flow control
----------------------------

``acq_ready`` is low in these cases:

* from the first rising edge of ``clk`` at which ``rst_n`` is sampled low,
  and from the end of reset until the top's SRAM clearing (512 cycles) and 8
  more cycles have passed;
* while the spectral unit is still processing the previous sample beat (one
  sample beat is accepted every 16 cycles at most);
* at a header position (where a header is expected, section 1.2), whatever
  the beat: until every earlier sample beat has left the spectral unit and,
  where those beats completed a frame, the frame's frame-end beat has been
  sent (at most 24 cycles after a set's last sample beat, 35 after a
  frame's); while an earlier configuration command is still being executed;
  while no read credit is free; and, after a frame's third sample set, until
  the previous frame's frame-done (section 1.6).

The first beat can be taken at the 521st rising edge after the first one at
which ``rst_n`` is sampled high.

A beat that has not been taken may be changed or withdrawn; the receiver
takes the beat on ``acq_data`` at the transfer edge.

The stated input rate is one sample beat every 977 cycles. The sample beats
of a set are accepted in a burst at up to one every 16 cycles. The 150 MHz
grade accepts one sample beat every 24 cycles at most (section 1.12).

1.4 Frames and spectral processing
----------------------------------

Sample sets are numbered modulo 4 from reset. A frame is four sample sets,
and the frame number ``F`` (14 bits, register ``FRAME``) names the frame being
acquired. For every channel ``c`` (0 to 127), band ``b`` (0 to 3) and sample
``x`` (16-bit signed), two complex one-pole stages are updated. ``Cr`` and
``Ci`` are the band's coefficient (16-bit signed, scale 2^-14). ``>>>`` is an
arithmetic shift and ``sat32`` clamps to [-2^31, 2^31 - 1]. Stage 1 holds
``(u, v)`` and stage 2 holds ``(s, t)``, each 32-bit signed.

.. code-block:: text

   u' = sat32(((Cr*u - Ci*v) >>> 14) + (x <<< 6))
   v' = sat32( (Cr*v + Ci*u) >>> 14)
   s' = sat32(((Cr*s - Ci*t) >>> 14) + (u' >>> 6))
   t' = sat32(((Cr*t + Ci*s) >>> 14) + (v' >>> 6))

Products and sums are exact before the shift, and ``x <<< 6`` is exact
(``x`` times 64). After reset all states are zero. In the fourth sample set
of a frame, ``(s', t')`` of every channel and band also gives a unit phasor
and a band power.

**Unit phasor.** The phasor is 16 bits, I in ``[15:8]`` and Q in ``[7:0]``,
each 8-bit signed.

1. If ``s' = 0`` and ``t' = 0``, the phasor is 0x0000.
2. ``m = max(|s'|, |t'|)``, exact (``|-2^31| = 2^31``), and ``n`` is the index
   of the leading one of ``m``.
3. If ``n > 12``, ``X = s' >>> (n - 12)`` and ``Y = t' >>> (n - 12)``; else
   ``X = s' <<< (12 - n)`` and ``Y = t' <<< (12 - n)``.
4. ``A = 0``. If ``X < 0``, then ``X = -X``, ``Y = -Y`` and ``A = 2048``.
5. For ``i = 0`` to 9, with ``T = 512, 302, 160, 81, 41, 20, 10, 5, 3, 1``:
   if ``Y >= 0``, ``(X, Y, A) = (X + (Y >>> i), Y - (X >>> i), A + T[i])``,
   else ``(X - (Y >>> i), Y + (X >>> i), A - T[i])``. Both updates use the old
   ``X`` and ``Y``. Values fit 17-bit signed arithmetic.
6. ``p = ((A + 8) mod 4096) >> 4``, a phase index from 0 to 255.
7. ``Q = S(p)`` and ``I = S((p + 64) mod 256)``, where ``S(k) = round(127 sin(2
   pi k / 256))``. ``S`` is given by its first quarter ``S(0..64)`` = 0, 3, 6,
   9, 12, 16, 19, 22, 25, 28, 31, 34, 37, 40, 43, 46, 49, 51, 54, 57, 60, 63,
   65, 68, 71, 73, 76, 78, 81, 83, 85, 88, 90, 92, 94, 96, 98, 100, 102, 104,
   106, 107, 109, 111, 112, 113, 115, 116, 117, 118, 120, 121, 122, 122, 123,
   124, 125, 125, 126, 126, 126, 127, 127, 127, 127, with ``S(k) = S(128 -
   k)`` for 65 to 128 and ``S(k) = -S(k - 128)`` for 129 to 255.

**Band power.** ``a = s' >>> 16`` and ``b = t' >>> 16`` (16-bit signed),
``P = min((a*a + b*b) >> 15, 65535)``.

**Band-power score.** ``W(c, b)`` is the 8-bit unsigned band-power weight.
The frame's band-power score is the sum of ``W(c, b) * P(c, b)`` over all 512
channels and bands, saturating at 2^32 - 1.

1.5 Combiner
------------

The combiner takes the frame's band-power score and the chained score of the
four partitions. ``total = min(band-power score + chained score, 2^32 - 1)``.
The alarm state is updated once a frame and is 0 after reset.

.. code-block:: text

   alarm' = alarm ? (total >= THR_OFF) : (total >= THR_ON)

A score record carries ``alarm'``. ``THR_ON``, ``THR_OFF`` and ``CTRL.enable``
are the values in force when the frame's last sample beat was accepted
(stream order). They travel with the frame on the chain as a thresholds beat.
With ``CTRL.enable`` at 0 the frame's record is not sent, and the alarm state
is still updated.

This rule is release 1.2's. The onset design replaces it with the rule of
section 1.10, which equals it while ``ONSET`` is 1.

1.6 Detection record
--------------------

``det_data`` holds one of two records. Once high, ``det_valid`` stays high,
with ``det_data`` unchanged, until the record is taken or the logic enters
reset.

=========  =======================  ==========================
Bits       Score record (kind 0)    Read response (kind 1)
=========  =======================  ==========================
[47]       0                        1
[46]       alarm                    error (address unmapped)
[45:32]    frame number             configuration address
[31:0]     total score              read data (0 on error)
=========  =======================  ==========================

Records are never dropped. The record queue holds 8 records. Read responses
have 4 entries reserved by the read credits. The combiner signals frame-done
once the frame's record has been queued (or, with ``CTRL.enable`` at 0,
discarded) and a queue entry that no credit reserves is free. With
``det_ready`` low, frames therefore wait for frame-done and ``acq_ready``
falls. Score records leave in frame order. A read response and a score
record leave in the order in which they reach the combiner. No bound is
given for the time from a read's header to its response.

The detection latency of a frame is the number of cycles from the
acceptance of its last sample beat to the transfer of its score record. At the
stated input rate, with ``det_ready`` high, it is at most 95,000 cycles at
every accepted lane count.

1.7 Configuration address map
-----------------------------

Addresses are 14 bits and data words are 32 bits. Reads of unused bits
return 0. Writes to counters clear them.

=================  ==============  =============  =========================
Address            Name            Reset          Contents
=================  ==============  =============  =========================
0x0000             ``CTRL``        0x00000001     bit 0 enable
0x0001             ``THR_ON``      0x00010000     alarm on threshold
0x0002             ``THR_OFF``     0x00008000     alarm off threshold
0x0003             ``FRAME``       0              frame number, 14 bits;
                                                  a write sets the number
                                                  of the frame being
                                                  acquired, which its
                                                  record and history slot
                                                  carry
0x0004 to 0x0007   ``COEF0..3``    see below      ``[31:16]`` Ci,
                                                  ``[15:0]`` Cr of band 0..3
0x0008             ``DROP_COUNT``  0              beats dropped while
                                                  searching for a header,
                                                  16 bits, saturating
0x0009             ``RSVD_COUNT``  0              reserved headers,
                                                  16 bits, saturating
0x000A             ``ADDR_COUNT``  0              writes to unmapped
                                                  addresses, 16 bits,
                                                  saturating
0x000B             ``ONSET``       0x00000001     onset design only:
                                                  bits [3:0] onset frame
                                                  count (section 1.10);
                                                  unmapped in release 1.2
0x0200 to 0x03FF   ``BPW``         0              weight ``W(c, b)`` at
                                                  0x0200 + 4c + b, bits [7:0]
0x1000 to 0x1FFF   ``PAIRW``       0              pair weights, below
=================  ==============  =============  =========================

All other addresses are unmapped. A write there is dropped and counted in
``ADDR_COUNT``, and a read returns a response with the error flag set. In
release 1.2, 0x000B is unmapped like them; in the onset design it is
``ONSET``, its reads return the value with the error flag clear, and its
writes are not counted.

The coefficient reset values are ``r = 0.97`` at 20, 40, 70 and 150 Hz
(``round(16384 r cos w)``, ``round(16384 r sin w)``, ``w = 2 pi f / 2000``).

==========  ======  ======  ==============
Register    Cr      Ci      Reset value
==========  ======  ======  ==============
``COEF0``   15861   998     0x03E63DF5
``COEF1``   15767   1992    0x07C83D97
``COEF2``   15510   3467    0x0D8B3C96
``COEF3``   14160   7215    0x1C2F3750
==========  ======  ======  ==============

Pair weights of band ``b`` lie at 0x1000 + 0x400 b + 2w + h. Word ``w``
(0 to 511) holds the 4-bit weights of pairs 16w to 16w + 15, pair 16w + n in
bits 4n + 3 to 4n. Half ``h`` = 0 is bits [31:0] of the word and ``h`` = 1
bits [63:32]. Words 508 to 511 hold no pair and are read and written like
the others.

1.8 Ordering
------------

Requests that can meet on one resource are resolved as follows.

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
configuration write after samples           applied after every earlier
                                            sample beat has left the spectral
                                            unit (stream order)
threshold or enable write during a frame    the frame uses the values in
                                            force when its last sample beat
                                            was accepted
pair-weight write during a sweep            applied before or after that
                                            sweep's read of its word; the
                                            order is free
write then read of one address              the read returns the written
                                            value
read or counter write after other beats     stream order: a read sees every
                                            earlier beat (a ``FRAME`` read
                                            after a frame's last sample beat
                                            returns the next frame's number;
                                            a counter read counts every
                                            earlier dropped beat, reserved
                                            header or unmapped write), and a
                                            write that clears a counter
                                            clears no later event
reads of one target (the top's registers    responses return in request order
and band-power weights, or one band's pair
weights)
reads of different targets                  responses may return in any order
``det_ready`` low                           records wait in the queue; when
                                            it is full, frames wait for
                                            frame-done and ``acq_ready``
                                            falls; nothing is dropped
reset in mid-packet                         the cut packet is lost; the
                                            receiver searches for the next
                                            header
``ONSET`` write right after a frame's last  onset design: the frame uses the
sample beat                                 ``ONSET`` in force when its last
                                            sample beat was accepted, not the
                                            new value; the next frame uses
                                            the new value
``ONSET`` change in the middle of a run     onset design: ``R`` is kept; the
                                            first frame that carries the new
                                            value compares ``R + 1`` with it,
                                            so a value at or below ``R + 1``
                                            raises the alarm on that frame if
                                            its total reaches ``THR_ON``
reset in the middle of a run                onset design: ``R``, the alarm
                                            and ``ONSET`` restart at 0, 0 and
                                            1; frames before the reset do not
                                            count towards a run
==========================================  ==================================

1.9 Reset
---------

``rst_n`` resets every register of the top and, through registered copies
that are released at most 4 cycles later, every partition. After reset the
top and each partition clear their SRAMs (512 cycles). The frame number,
sample-set count, alarm, counters and credits restart at their reset values,
and in the onset design so do ``ONSET`` and the run ``R``.
``rst_n`` is synchronous, so the logic enters reset at the first rising
edge of ``clk`` at which ``rst_n`` is sampled low. No port accepts a transfer
while the logic behind it is in reset or clearing: from that edge on,
``acq_ready`` and ``det_valid`` are low, and the combiner ignores the
partitions' outputs until the top's clearing has finished. A transfer at that
edge itself completes at the port and is then lost with the rest of the
state. Both ports are driven from registers, so no path runs from ``rst_n`` to
an output. Outstanding reads and queued records are lost.

1.10 Onset persistence (onset design)
-------------------------------------

This section holds for the onset design only. Release 1.2's layout has no
``ONSET`` register and no run: 0x000B is unmapped there, and its alarm
follows the rule of section 1.5.

The alarm rises only after the total has reached ``THR_ON`` in ``ONSET``
consecutive frames. ``ONSET`` (0x000B, reset 0x00000001) holds the count in
bits [3:0], 1 to 15; a value of 0 acts as 1. Bits [31:4] read 0 and writes
to them are ignored. A read returns bits [3:0] as written, so a written 0
reads back as 0. A write to 0x000B is not counted in ``ADDR_COUNT``.

The combiner keeps a run ``R`` (0 to 14, 0 after reset): the number of
frames in a row, ending with the previous frame, whose total reached
``THR_ON`` while the alarm was low and did not raise it. For each frame, with ``total``,
``THR_ON``, ``THR_OFF`` and ``ONSET`` the frame's values:

.. code-block:: text

   alarm' = alarm ? (total >= THR_OFF)
                  : (total >= THR_ON and R + 1 >= max(ONSET, 1))
   R'     = (not alarm and not alarm' and total >= THR_ON) ? R + 1 : 0

A score record carries ``alarm'``. ``R`` is not visible at a port or in a
register; it is seen only through the frame on which the alarm rises.
Consequences of the rule:

* With ``ONSET`` at 1 (or 0) the alarm follows the rule of section 1.5
  exactly. For every stream that neither reads nor writes 0x000B, the onset
  design with ``ONSET`` at its reset value gives release 1.2's records.
* With ``ONSET`` at N, the alarm rises on the N-th of N consecutive frames
  whose totals reach ``THR_ON``. A frame below ``THR_ON`` while the alarm is
  low sets ``R`` to 0, so a broken run starts again from 0.
* While the alarm is high, ``R`` stays 0 and no frame counts towards a run;
  when the alarm falls, the frame on which it falls does not count, and a run
  starts with the next frame.
* A frame whose total reaches ``THR_ON`` with ``R + 1`` at or above
  ``max(ONSET, 1)`` raises the alarm and sets ``R`` to 0, so ``R`` never
  exceeds 14. Lowering ``ONSET`` to ``R + 1`` or below during a run raises
  the alarm on the first frame that carries the new value, if its total
  reaches ``THR_ON``.
* With ``CTRL.enable`` at 0, ``R`` and the alarm are still updated; only the
  record is not sent.

``ONSET`` travels with the frame like ``THR_ON``, ``THR_OFF`` and
``CTRL.enable``: a frame uses the value in force when its last sample beat
was accepted (stream order). It rides in bits [4:1] of the thresholds beat's
address (section 2.2), which the partitions pass on unchanged, so the
partitions' design is that of release 1.2. The record format, the queue,
frame-done and the detection latency are unchanged.

1.11 Offset persistence (offset design)
---------------------------------------

This section holds for the offset design only. The offset design is the onset
design with offset persistence, built as a further functional ECO on the top.
The partition is unchanged. With ``HOLD`` set, the alarm also falls only after
``ONSET`` consecutive frames whose totals are below ``THR_OFF``.

``ONSET`` (0x000B) holds ``HOLD`` in bit 4 beside the frame count. Its fields
are given below.

========  =========  =====  ================================================
Bits      Name       Reset  Contents
========  =========  =====  ================================================
[3:0]     ``ONSET``  1      frame count of both runs, 0 acting as 1
[4]       ``HOLD``   0      offset persistence when 1
[31:5]    none       0      read as 0, writes to them are dropped
========  =========  =====  ================================================

A read returns bits [4:0] as last written, with the error flag clear. A write
to 0x000B is not counted in ``ADDR_COUNT``.

The run ``R`` of section 1.10 (0 to 14, 0 after reset) also counts the frames
of an offset run. With the alarm high and ``HOLD`` set, it is the number of
frames in a row since the alarm last changed, ending with the previous frame,
whose total was below ``THR_OFF``. For each frame, with ``total``, ``THR_ON``, ``THR_OFF``, ``ONSET``
and ``HOLD`` the frame's values:

.. code-block:: text

   alarm' = alarm ? (total >= THR_OFF or (HOLD and R + 1 < max(ONSET, 1)))
                  : (total >= THR_ON and R + 1 >= max(ONSET, 1))
   R'     = (R + 1 < max(ONSET, 1) and
             (alarm ? (HOLD and total < THR_OFF) : total >= THR_ON)) ? R + 1 : 0

A score record carries ``alarm'``. Consequences of the rule:

* With ``HOLD`` at 0 the rule is that of section 1.10 exactly. For every stream
  that never writes 1 to bit 4 of ``ONSET``, the offset design gives the onset
  design's records.
* With ``ONSET`` at 0 or 1, ``HOLD`` has no effect.
* With ``ONSET`` at N and ``HOLD`` set, the alarm falls on the N-th of N
  consecutive frames whose totals are below ``THR_OFF``. A frame at or above
  ``THR_OFF`` while the alarm is high sets ``R`` to 0.
* ``R`` is 0 after every frame on which the alarm rises or falls, so that frame
  never counts towards the next run, and ``R`` never exceeds 14.

``HOLD`` travels with the frame like ``ONSET``. A frame uses the value in force
when its last sample beat was accepted (stream order). It rides in bit 5 of
the thresholds beat's address, above ``ONSET`` in bits [4:1], and bits [11:6]
of that address are 0. The partitions pass bit 5 of every beat on unchanged,
and the combiner takes ``HOLD`` from thresholds beats only.

The outcomes of changes during a run and of the rule's limits are listed
below. A frame carries the values in force when its last sample beat was
accepted.

===================================  ========================================
Case                                 Outcome
===================================  ========================================
``HOLD`` set or cleared during an    ``R`` is kept and the run ends as in the
onset run                            onset design, because ``HOLD`` acts only
                                     while the alarm is high. The offset run
                                     that follows uses the ``HOLD`` of each
                                     of its frames.
``HOLD`` set while the alarm is      With ``ONSET`` at 2 or more, the first
high                                 frame that carries it starts an offset
                                     run if its total is below ``THR_OFF``.
                                     With ``ONSET`` at 0 or 1 that frame
                                     lowers the alarm if it is below.
``HOLD`` cleared during an offset    The first frame that carries ``HOLD`` at
run                                  0 lowers the alarm if its total is below
                                     ``THR_OFF`` and keeps it otherwise.
                                     ``R`` is 0 after that frame, so a later
                                     offset run starts again from 0.
``ONSET`` lowered during an offset   The write leaves ``R`` as it is. The
run to ``R + 1`` or below            first frame that carries the new value
                                     lowers the alarm if its total is below
                                     ``THR_OFF`` and keeps it otherwise, and
                                     ``R`` is 0 after that frame either way.
                                     A value of 0 acts as 1. A value lowered
                                     but above ``R + 1`` ends the run when
                                     ``R + 1`` reaches it, and a raised value
                                     lengthens the run.
reset during a run                   ``R``, the alarm, ``ONSET`` and ``HOLD``
                                     restart at 0, 0, 1 and 0, and ``ONSET``
                                     reads 0x00000001. Frames before the
                                     reset do not count towards a run.
``CTRL.enable`` at 0                 ``R`` and the alarm are updated as with
                                     ``CTRL.enable`` at 1. Only the record is
                                     not sent, so a fall on such a frame
                                     shows in the next record.
``R`` at 14 (``ONSET`` at 15)        The 15th frame of an onset run raises
                                     the alarm and the 15th frame of an
                                     offset run lowers it. ``R`` is 0 after
                                     either.
``ONSET`` write right after a        The frame uses the ``ONSET`` and
frame's last sample beat             ``HOLD`` in force when its last sample
                                     beat was accepted, and the next frame
                                     uses the new values. The receiver holds
                                     the write's header until the frame's
                                     thresholds and frame-end beats have
                                     left the top.
chain address bit 5                  ``HOLD`` on a thresholds beat, channel
                                     bit 5 on a phasor beat, frame number bit
                                     5 on a frame-end beat, address bit 5 on
                                     a configuration beat and 0 on a
                                     read-data beat. Only the thresholds
                                     beat's bit 5 sets the frame's ``HOLD``.
===================================  ========================================

1.12 150 MHz grade
------------------

The 150 MHz grade has the ports, formats, registers and ordering rules of
release 1.2, with the differences below. Every 512x64 SRAM read takes two
cycles in the grade, so the state SRAMs take three cycles for each channel
and band.

==================================  =====================================
Rule                                150 MHz grade
==================================  =====================================
``acq_ready`` low while the         one sample beat every 24 cycles at
spectral unit processes the         most (16 at 125 MHz), against the
previous sample beat (section 1.3)  stated rate of one every 977 cycles
                                    at 125 MHz, 1,172 at 150 MHz
Header wait after a set's and a     at most 35 and 44 cycles (24 and 35
frame's last sample beat (section   at 125 MHz)
1.3)
Detection latency                   8 cycles more for a frame's last
                                    sample beat, still at most 95,000
                                    cycles
Partition's own configuration       accesses that meet a pair-weight read
accesses (section 2.2)              wait in a queue of 4, which holds a
                                    run of up to 8 own configuration
                                    beats on consecutive cycles. The top
                                    sends at most one every 4 cycles.
Read-data beats                     leave the partition a cycle or more
                                    later than at 125 MHz, in the same
                                    order
==================================  =====================================

2. Partition (szd_band)
=======================

2.1 Ports
---------

The partition has the ports below. ``LANES`` (3 to 10) sizes it and is not a
port.

==========================  =====  =====  ==================================
Port                        Dir    Width  Function
==========================  =====  =====  ==================================
``clk``                     in     1      clock
``rst_n``                   in     1      synchronous reset, active low
``chain_in_valid``          in     1      chain beat from the west
``chain_in_kind``           in     3      beat kind
``chain_in_addr``           in     12     beat address
``chain_in_data``           in     64     beat data
``score_in_valid``          in     1      partial score from the west
``score_in``                in     32     partial score
``chain_out_valid``         out    1      chain beat to the east
``chain_out_kind``          out    3      beat kind
``chain_out_addr``          out    12     beat address
``chain_out_data``          out    64     beat data
``score_out_valid``         out    1      partial score to the east
``score_out``               out    32     partial score
``band_id``                 in     2      band of this instance, tied off
``scan_en``                 in     1      scan shift enable
``scan_in``                 in     4      scan chain inputs
``scan_out``                out    4      scan chain outputs
==========================  =====  =====  ==================================

The chain and score buses have no ready. Every beat that passes a partition
leaves its east pins exactly two cycles after it reached the west pins.

2.2 Chain beats
---------------

Each chain beat has one of the kinds below.

======  ==============  ====================  ==============================
Kind    Name            ``addr``              ``data``
======  ==============  ====================  ==============================
0       phasor          ``[11:7]`` slot,      four phasors, band b in
                        ``[6:0]`` channel     ``[16b + 15 : 16b]``
1       frame end       ``[11:0]`` frame      ``[31:0]`` band-power score,
                        number, low bits      ``[45:32]`` frame number
2       config write    ``[11:10]`` band,     ``[31:0]`` write data
                        ``[9:1]`` word,
                        ``[0]`` half
3       config read     as kind 2             ``[45:32]`` configuration
                                              address
4       read data       0                     ``[31:0]`` data, ``[45:32]``
                                              address, ``[46]`` error
5       thresholds      ``[0]`` enable,       ``[31:0]`` ``THR_ON``,
                        ``[4:1]`` ``ONSET``   ``[63:32]`` ``THR_OFF``
                        (onset and offset
                        designs; 0 in
                        release 1.2),
                        ``[5]`` ``HOLD``
                        (offset design; 0
                        otherwise),
                        ``[11:6]`` 0
6, 7    reserved        passed unchanged      passed unchanged
======  ==============  ====================  ==============================

A frame sends 128 phasor beats (slot ``F mod 32``, channels in any order),
then one thresholds beat, then one frame-end beat. The partition:

* writes its band's phasor of every phasor beat into the history and passes
  the beat on;
* starts its sweep on a frame-end beat and passes the beat on;
* consumes config write and read beats whose band field equals ``band_id``,
  and passes the others on;
* performs its own configuration accesses in arrival order, answers each
  read with a read-data beat from a queue of 4, and sends it east in a cycle
  in which no beat passes;
* passes all other beats on unchanged.

Beats that reach the west pins while the partition is in reset or clearing
are dropped.

2.3 Sweep and score
-------------------

The history holds the phasors ``z(c, k)`` of the last 32 frames, slot ``k`` =
``F mod 32``, all zero after reset. ``z = I + jQ``. For every pair ``(i, j)``,
``0 <= i < j <= 127``, taken in row-major order with pair index ``n``:

.. code-block:: text

   (re, im) = sum over k = 0..31 of z(i, k) * conj(z(j, k))
   mag      = min((re*re + im*im) >> 24, 65535)
   local    = min(sum over all pairs of w(n) * mag, 2^32 - 1)

``re`` and ``im`` are 22-bit signed, and ``w(n)`` is the pair's 4-bit weight.

The partition adds its local score to the partial score from the west and
sends ``score_out = min(score_in + local, 2^32 - 1)`` with one cycle of
``score_out_valid``. It keeps a ``score_in`` that arrives first until its own
score is ready. ``u_band0``'s ``score_in`` is tied to 0 with
``score_in_valid`` held high.

The sweep of a band takes ``32 G(LANES)`` cycles plus its pipeline, where
``G(L)`` is the sum over ``n = 1..127`` of ``ceil(n / L)``.

3. Cases the bench must cover
=============================

The listed behaviour is verified by the benches of both levels. Each case is
named by its run in the verification plan.

* Reset alone in mid-traffic, and an access in the first cycle after the
  reset ends and after clearing ends.
* Reset in mid-packet, followed by packets whose beats resemble headers.
* A header without the sync pattern.
* A one-cycle reset in mid-sweep and in mid-read.
* Back-to-back pair-weight reads to several bands during a sweep.
* ``det_ready`` low for several frames with reads outstanding.
* Configuration writes during a sweep, and coefficient and threshold writes
  right after a frame's last sample beat.
* The wrap of the 32-slot window, with ``FRAME`` preset.

4. Scan
=======

4.1 Shift and capture
---------------------

Both levels use full scan with four chains. In shift, ``scan_en`` is high and
every flip-flop loads its scan input at each rising edge of ``clk``, so
``scan_in[k]`` enters chain ``k`` and ``scan_out[k]`` gives its last
flip-flop. Shift runs at 25 MHz (40.0 ns). In capture, ``scan_en`` is low and
the flip-flops load their functional inputs, with ``clk`` at the functional
period of 8.0 ns.

4.2 Changing scan_en
--------------------

``scan_en`` changes only while ``clk`` is held low. Its distribution is timed
over five functional periods and not over one, so the edge that uses a new
value of ``scan_en`` must come at least 5 cycles after the change. The table
gives the least number of cycles of 8.0 ns for each interval, counted at the
ports of the level.

===========================================  ================  ==================
Interval                                     Entering capture  Returning to shift
===========================================  ================  ==================
last ``clk`` edge to the ``scan_en`` change  1                 1
``scan_en`` change to the next ``clk`` edge  5                 5
===========================================  ================  ==================

Entering capture, the last edge is the last shift edge and the next edge is
the capture edge. Returning to shift, they are the last capture edge and the
first shift edge. ``clk`` therefore stays low for at least 6 cycles (48 ns)
around each change.

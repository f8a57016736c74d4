Interface of Hayle-STC
======================

This page gives everything that can be seen at the ports of ``hayle_stc`` and of
its channel partition ``stc_channel``, including the register map, so that the
block can be verified from it alone. Cycle numbers count rising edges of
``cclk`` unless a line says otherwise. The page describes release 1.5.
How earlier releases differ is listed in the integration notes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Port
     - Dir
     - Description
   * - ``cclk``
     - in
     - Core clock, 1.12 GHz (892.857 ps), or 1.25 GHz (800 ps) in the
       faster speed grade, duty cycle 45 to 55%. Every datapath register,
       the SRAMs and the output registers run on it.
   * - ``lclk[15:0]``
     - in
     - Lane clocks, 280 MHz (312.5 MHz in the 1.25 GHz grade), duty cycle
       45 to 55%. Lane ``n`` is captured on
       both edges of ``lclk[n]``. The lane clocks are frequency-locked to
       ``cclk``/4 with an unknown phase, and are timed as asynchronous.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``cclk``.
   * - ``crst_n``
     - in
     - Core reset, active low, asynchronous assertion. It is synchronized
       to ``cclk`` inside the block.
   * - ``prst_n``
     - in
     - APB reset, active low, asynchronous assertion, synchronized to
       ``pclk`` inside the block.
   * - ``lrst_n``
     - in
     - Lane reset for all 16 lanes, active low. Each lane synchronizes it to
       its own ``lclk`` and to ``cclk``.
   * - ``frame_ref``
     - in
     - High in one ``cclk`` cycle of every four. It comes from the divider
       that locks the lane clocks, and sets the frame phase.

A reset must be held low for at least four cycles of the clock it belongs to
(``lrst_n``: four ``lclk`` cycles of the slowest running lane clock). All three
resets must be low together at power-up.

Frames
------

A frame is four ``cclk`` cycles and carries one sample of every track. The frame
counter takes its phase from ``frame_ref``. When ``frame_ref`` is high at the pin
in cycle ``k``, cycle ``k + 2`` is slot 0 of a frame. If ``frame_ref`` has not been
high for eight cycles, the counter runs on by itself and ``FRAME_STATUS.missing``
is set. If ``frame_ref`` is absent when ``crst_n`` ends, the counter runs from
its reset phase, in which slot 0 is the cycle that begins at the second
``cclk`` edge after ``crst_n`` rises, until the first ``frame_ref`` pulse sets
the phase. That first pulse counts as a re-phase only if ``missing`` is
already set and the pulse disagrees with the counter. A later ``frame_ref``
pulse that disagrees with the running counter re-phases it and sets
``FRAME_STATUS.rephased``. Every lane drops alignment in the cycle in which
the frame moves (no sample that the combiners take from that cycle on is
valid until its lane has aligned again, with its history cleared). A
re-phase that sets ``rephased`` also clears the kept offsets and the window,
as ``remeasure`` does, so the lanes measure again and align on new offsets
about 80 frames later. A first pulse after a core reset that only moves the
counter's reset phase keeps them.

Lane inputs
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Description
   * - ``lane_d[287:0]``
     - in
     - Lane ``n`` occupies bits ``18n+17`` to ``18n``. Reader ``r`` (0 to 2) of
       a track is on bits ``18n+6r+5`` to ``18n+6r`` as a 6-bit two's
       complement sample.

Lane ``n`` carries tracks ``2n`` and ``2n+1``. The value present around a
rising edge of ``lclk[n]`` is the sample of track ``2n`` (the even track), and the
value around the following falling edge is the sample of track ``2n+1`` taken
at the same instant by the ADC array. Both are valid from 400 ps before to
400 ps after their edge at the pins. A lane sample, below, is the pair of one
rising edge and the falling edge after it.

Tracks ``8p`` to ``8p+7`` and lanes ``4p`` to ``4p+3`` belong to partition ``p``.

Outputs
-------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Description
   * - ``out_valid[7:0]``
     - out
     - Bit ``g`` is high when combiner ``g`` presents a sample.
   * - ``out_tag[15:0]``
     - out
     - Bits ``2g+1:2g`` name the track of combiner ``g``: track
       ``4g + out_tag``.
   * - ``out_data[63:0]``
     - out
     - Bits ``8g+7:8g`` hold the 8-bit two's complement output sample.

Combiner ``g`` (``g = 2p + c``) serves lanes ``2g`` and ``2g+1``, which are tracks
``4g`` to ``4g+3``. In every frame it presents one sample of each of its four
tracks, in consecutive cycles and in this order of tags: 0, 2, 1, 3 (even
track of lane ``2g``, even track of lane ``2g+1``, odd track of lane ``2g``, odd
track of lane ``2g+1``). The output registers change on the edge that starts
each of those cycles, and all eight combiners run in step. The tag-0 sample
is presented in the cycles in which ``frame_ref`` is high. A track whose lane
is not aligned has ``out_valid`` low in its cycle, while ``out_tag`` still
follows the order above. ``out_data`` is 0 whenever ``out_valid`` is low.

Output arithmetic
~~~~~~~~~~~~~~~~~

Each track has nine active weights ``w[r][k]`` (reader ``r``, tap ``k``, 7-bit two's
complement, value ``w/64``). With ``x_r[n]`` the sample of reader ``r`` in the track's
sample ``n``, the sum is::

   y[n] = sum over r = 0..2 and k = 0..2 of w[r][k] * x_r[n-k]

``x_r[n-1]`` and ``x_r[n-2]`` are the track's history. The history of both
tracks of a lane is cleared to zero when the lane becomes aligned, and by
``crst_n``. Samples of a lane that is not aligned never enter the history.

The output is ``y[n] / 16``, so it carries two more fraction bits than the
samples. It is rounded to nearest with ties to even, and then clamped to the
range -127 to +127::

   q[n]   = (y[n] + 8) >> 4                        (arithmetic shift)
   q[n]   = q[n] & ~1   if y[n][3:0] = 4'b1000     (a tie takes the even value)
   out[n] = clamp(q[n], -127, 127)

The clamp acts on the even value. A valid output is therefore never -128
(0x80), which the detectors take as an erasure mark.

Release 1.1 rounds ties upward and clamps to -128 to +127::

   out[n] = clamp((y[n] + 8) >> 4, -128, 127)      (release 1.1)

For the same sum the two releases differ only in bit 0 of the output: on a
tie whose upward value ``(y + 8) >> 4`` is odd and lies from -125 to 127, and
wherever release 1.1 sends -128. The examples below are all ties. Note that
2056 gives 127 in release 1.2, because its even value 128 lies above the
range. Clearing bit 0 of release 1.1's output on a tie would give 126.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - ``y``
     - ``y / 16``
     - ``out``, release 1.1
     - ``out``, release 1.2
   * - 8
     - 0.5
     - 1
     - 0
   * - 24
     - 1.5
     - 2
     - 2
   * - -8
     - -0.5
     - 0
     - 0
   * - -24
     - -1.5
     - -1
     - -2
   * - 2024
     - 126.5
     - 127
     - 126
   * - 2040
     - 127.5
     - 127
     - 127
   * - 2056
     - 128.5
     - 127
     - 127
   * - 2072
     - 129.5
     - 127
     - 127
   * - 2088
     - 130.5
     - 127
     - 127
   * - -2040
     - -127.5
     - -127
     - -127
   * - -2056
     - -128.5
     - -128
     - -127
   * - -2072
     - -129.5
     - -128
     - -127

The 63-bit weight set of a track holds ``w[r][k]`` on bits ``7(3r+k)+6`` to
``7(3r+k)``. ``crst_n`` clears the active and the shadow weights of every track
to zero.

Latency
~~~~~~~

The block keeps a fixed latency in samples. Let ``S`` be a set of lane
samples, one per lane, whose rising edges reach the pins within a window of
1.3 ``cclk`` cycles (the lanes of a drive are forwarded together, so their
edges normally lie within such a window). The block then presents all 32 samples of ``S`` in the same output
frame, and keeps doing so after every reset of any domain. Lanes up to two
cycles apart usually share a frame too. Where their edges fall into two
groups whose half-cycle positions lie exactly two cycles apart
(specification, Lane alignment), the block cannot tell which group is
earlier, and the window end closest before the read slot decides. The promise
covers the lanes that run when the window is decided. A lane whose clock
starts later takes its offset from the kept window, and can leave one output
frame away from a lane whose edges lie 0.1 cycle from its own, so firmware
writes ``remeasure`` after it brings a lane up late. How the window is found
and kept is described in the specification (Lane alignment).

Measured from the lane pin's edge to the output register's edge, the
latency of a track depends on its lane's phase when the lane's offset is
set, and then lies between 13.8 and 21.2 cycles, or 22.2 if the lanes are
spread over the whole frame (``KEEP_CTRL.no_gap``). At the pins the output
path and the clock insertion add at most 0.65 cycle at SS (specification,
Latency in cycles). The read point then runs freely, so after a drift of up
to one slot either way the latency in samples stays and the latency in
cycles moves with the drift. An early drift of ``d`` cycle adds ``d``
cycles, and a late drift takes them off. The specification's 23 cycles
therefore hold at the pins for an early drift of up to 0.15 cycle when the
lanes are spread over the whole frame, and of up to one slot otherwise.

Counted in samples, an ADC sample ``n`` (taken at the start of cycle ``4n`` of
the frame grid) leaves in output frame ``n + 4`` when the latest lane of the
drive brings it before the start of cycle ``4n + 2``, and in frame ``n + 5``
when it comes later. The count is therefore set by the drive's common lane
delay, and stays the same through every reset for as long as that delay
holds. The testbench's acceptance run keeps the lanes two to four cycles
after the frame grid and reads 5 on every track.

Servo
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Description
   * - ``servo_valid``
     - in
     - The servo presents a new offset and tilt.
   * - ``servo_offset[11:0]``
     - in
     - Head offset across the track pitch, unsigned, 128 units per weight
       bin.
   * - ``servo_tilt[9:0]``
     - in
     - Head tilt, two's complement, in 1/32 offset unit per half track pitch.
   * - ``servo_ready``
     - out
     - The block accepts a transfer.

A transfer happens at a rising edge of ``cclk`` at which ``servo_valid`` and
``servo_ready`` are both high. ``servo_ready`` then falls at that edge and stays
low until the new weights are active on all 32 tracks, and it rises at the
edge at which they become active. That interval is at most 24 cycles, and it
is the figure ``servo_latency_cycles``. A re-phase during the reload can skip
the slot in which the weights switch and delay it by one frame, to at most
27 cycles. ``servo_ready`` is low while ``crst_n`` is
in effect, and rises after reset at the start of a frame (slot 0), which is
the edge two cycles after a cycle in which ``frame_ref`` is high. If
``frame_ref`` is absent when ``crst_n`` ends, it rises at the sixth ``cclk``
edge after ``crst_n`` rises, where the counter starts its second frame in
its reset phase (Frames).

For a transfer with offset ``o`` and tilt ``t``, track ``T`` (0 to 31) takes the
position::

   pos_T = clamp(o + ((t * (2T - 31) + 16) >> 5), 0, 3968)     (arithmetic shift)
   bin_T = pos_T >> 7            fraction_T = pos_T & 127

Positions above 3968 therefore read as 3968, which is bin 31 with fraction 0,
because the table has no point above bin 31. The track's new weights are
interpolated between bins ``bin_T`` and ``bin_T + 1``, weight by weight::

   d = w_upper - w_lower                      (8 bits, two's complement)
   w = w_lower + ((d * fraction_T + 64) >> 7) (arithmetic shift)

The result always lies between ``w_lower`` and ``w_upper``, so it fits 7 bits.
With fraction 0 the upper bin's value does not matter. For bin 31 the even
bank reads bin 30 as the upper point, since the table ends there.

The weights of all 32 tracks change between two output frames: every track's
sample in output frame ``m`` uses the old weights and every track's sample in
frame ``m+1`` the new ones. The first output with the new weights on each
combiner is its tag-0 sample, presented 6 cycles after ``servo_ready`` rises.

APB
---

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Description
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - APB4 control. ``apb_enable`` is not read, because every transfer is
       decoded from ``apb_sel`` in its setup phase and the access phase always
       follows.
   * - ``apb_addr[15:0]``
     - in
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_wdata[31:0]``, ``apb_strb[3:0]``
     - in
     - Write data and byte strobes.
   * - ``apb_prot[2:0]``
     - in
     - Accepted and ignored.
   * - ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - out
     - Read data, completion and error. ``apb_rdata`` is 0 except in the
       completing cycle of a read without error, and in a cycle in which
       ``prst_n`` asserts, until the next ``pclk`` edge.

Every write must have ``apb_strb`` equal to ``4'b1111``. A write with other
strobes, an access to an unmapped address, a write to a read-only location
and a read of a write-only location end with ``apb_slverr`` and change
nothing.

The ``pclk`` registers answer in the access phase with no wait state. An
access whose setup phase ends at the first or second ``pclk`` edge after
``prst_n`` rises, while the APB side is still in reset, is decoded at the
third edge and answered at the fourth. Every
other location belongs to ``cclk`` and is reached through a request that
crosses into ``cclk``, waits for a free cycle of its resource and returns. Such
an access takes about 10 ``pclk`` cycles. While ``cclk`` logic is in reset
(``STATUS.core_ready`` low) an access to a ``cclk`` location ends at once with
``apb_slverr``. A request is pending until ``apb_ready`` rises. A request
that is pending when either ``crst_n`` or ``prst_n`` asserts is dropped, and
if ``prst_n`` did not end the transfer, it ends with ``apb_slverr``.
``crst_n`` clears ``core_ready`` at once. The ``pclk`` side sees the reset
from the second ``pclk`` edge after the assertion. An access decoded at the
first still finds ``STATUS.core_ready`` and ``STATUS.low_held`` as they were,
and one to a ``cclk`` location then ends with ``apb_slverr`` in the next
cycle. ``crst_n`` leaves the request and the acknowledge as they were, so
its assertion can end a waiting access only with ``apb_slverr``, never
without an error. The error comes in the cycle after the first ``pclk`` edge that sees the reset, also when an acknowledge
arrives at that edge, and then with ``apb_rdata`` 0. An access whose answer
is already presented when ``crst_n`` asserts is no longer pending, and
completes with that answer. A dropped request may
already have run once in ``cclk``, so a dropped write may or may not have
taken effect. After the reset ends, ``cclk``
runs no request that was issued before it, and no request ever runs twice,
because the ``cclk`` side takes every request toggle that arrives during its
reset as dropped, and leaves its reset only after the ``pclk`` side has left
its own.

``STATUS.core_ready`` rises at the fourth rising edge of ``pclk`` after
``crst_n`` or ``prst_n`` rises, 30 to 40 ns after the release. The ``pclk``
side of the crossing leaves its reset at the second edge. The ``cclk`` side
follows four ``cclk`` edges later and sets ``core_up`` at the next one, at most
five ``cclk`` periods (4.5 ns, or 4 ns at 1.25 GHz) after that ``pclk``
edge, so the two-flop synchronizer of ``core_up`` samples it at the third edge
and passes it on at the fourth. An access decoded at the fourth edge or
earlier therefore still sees ``core_ready`` low (a ``STATUS`` read returns 0
in bit 0, a ``cclk`` access ends with ``apb_slverr``), and one decoded at the
fifth edge or later sees it high. A release that falls in the setup window of
a ``pclk`` edge may count from the next edge.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 8 54

   * - Address
     - Name
     - Clock
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - pclk
     - RO
     - 0x5354_4302 (release 1.1: 0x5354_4301)
   * - 0x0004
     - ``STATUS``
     - pclk
     - RO
     - bit 0 ``core_ready``: ``cclk`` logic is out of reset and accepts
       requests. bit 1 ``low_held``: a low half of a weight word is held.
   * - 0x0010
     - ``FRAME_STATUS``
     - cclk
     - RO
     - bit 0 ``missing`` (live), bit 1 ``rephased`` (sticky since ``crst_n``)
   * - 0x0020
     - ``LANE_ALIGNED``
     - cclk
     - RO
     - bit ``n``: lane ``n`` is aligned
   * - 0x0024
     - ``LANE_ERR``
     - cclk
     - RW1C
     - bit ``n``: lane ``n`` failed its alignment check or a measurement since
       the bit was last cleared. A drop caused by ``lrst_n``, ``remeasure`` or
       a cleared offset does not set it. Cleared by ``crst_n``.
   * - 0x0028, 0x002C
     - ``LANE_PHASE0``, ``LANE_PHASE1``
     - cclk
     - RO
     - lanes 0 to 7, then 8 to 15, four bits each (lane ``n`` at bits
       ``4(n%8)+3:4(n%8)``): bit 2 ``measured``, bits 1:0 the measured slot.
       ``crst_n`` and ``lrst_n`` clear the field. A lane that drops alignment
       otherwise reads ``measured`` 0 and keeps its last slot until it has
       measured again.
   * - 0x0030, 0x0034
     - ``KEEP_OFFSET0``, ``KEEP_OFFSET1``
     - cclk
     - RW
     - kept read offsets, same packing: bit 3 ``valid``, bits 2:0 offset (1 to
       7). A written field is valid only if bit 3 is set and the offset is
       not 0; otherwise the write clears ``valid``.
   * - 0x0038
     - ``KEEP_CTRL``
     - cclk
     - RW
     - bits 1:0 ``window_end`` slot, bit 4 ``window_valid``, bit 8 ``no_gap``
       (RO), bit 16 ``remeasure`` (WO, reads 0). A write with ``remeasure``
       set takes ``window_end`` from the same write.
   * - 0x0040
     - ``CAP_CTRL``
     - cclk
     - RW
     - bits ``4p+2:4p``: track of partition ``p`` to capture; bit ``16+p``: write 1
       to arm partition ``p`` (bits 19:16 read 0)
   * - 0x0044
     - ``CAP_STATUS``
     - cclk
     - RO
     - bits 3:0 ``busy``, bits 7:4 ``done``, bits 11:8 ``gap``, one bit per partition
   * - 0x1000 to 0x1FFF
     - capture buffers
     - cclk
     - RO
     - partition ``addr[11:10]``, word ``addr[9:2]``
   * - 0x2000 to 0x3FFF
     - weight banks
     - cclk
     - RW
     - see below

The kept registers (``KEEP_OFFSET*`` and ``KEEP_CTRL``) are cleared only when
``crst_n`` and ``prst_n`` are low together, by ``remeasure`` and by a re-phase
that sets ``FRAME_STATUS.rephased``. Every other
``cclk`` register is cleared by ``crst_n``. ``prst_n`` alone clears only the
``pclk`` side: the request state and the held low half.

Weight banks
~~~~~~~~~~~~

Each partition has an even and an odd bank of 128 words of 64 bits. Word
``16t + k`` of partition ``p`` holds the weight set of track ``8p + t`` for bin ``2k``
in the even bank and bin ``2k+1`` in the odd bank, on bits 62:0 (bit 63 is stored
and unused). The APB address is::

   0x2000 + 0x800 p + 0x400 bank + 8 word + 4 half     (bank 1 = odd, half 1 = bits 63:32)

A write of the low half is held in the ``pclk`` domain and ends at once
(with ``apb_slverr`` and nothing held if ``core_ready`` is low). A write of the
high half commits the held low half and the new high half, in one write, to
the word that the high half's address names, and then releases the held
half. A write of the high half
while no low half is held ends with ``apb_slverr`` and writes nothing. The held
half is released by either reset, so a word is never written with a low half
from before a reset. A read of either half reads the SRAM and leaves a held
half as it is.

The table contents are not reset, and are undefined at power-up.

Capture buffers
~~~~~~~~~~~~~~~

Writing 1 to ``CAP_CTRL`` bit ``16+p`` arms partition ``p``: ``busy`` rises and
``done`` and ``gap`` fall. From the selected track's first valid sample that
leaves after the arm (within two frames while the track is valid), its
samples are written to words 0 to 255 of the partition's buffer, one per
frame, and ``busy`` falls and ``done`` rises after word 255. Only valid
samples are written; if the track is not valid in some frame after word 0,
that frame is skipped and ``gap`` is set. A word holds::

   bits 31:26  zero
   bits 25:20  reader 2 sample       bits 19:14  reader 1 sample
   bits 13:8   reader 0 sample       bits 7:0    output sample

all of the same sample. The output sample is the value that left on
``out_data``, rounded by the rules of the release (Output arithmetic). The track field of a busy partition does not change
when ``CAP_CTRL`` is written, and arming a busy partition restarts its capture
at word 0. The buffer contents are not reset.

Collisions
~~~~~~~~~~

Each SRAM serves one port at a time, and the order is fixed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Reload read and APB access on a weight bank
     - The reload read goes first. The APB access waits for the next free
       cycle, which comes at the latest 9 cycles later.
   * - Capture write and APB read of the same capture buffer
     - The capture write goes first, and the APB read takes the next cycle.
       A read of the word being written returns the new word.
   * - APB write of a weight word and a servo transfer
     - The reload's eight reads of a bank go as one block, and an APB write
       that reaches the bank during them waits until they are done. The
       reload therefore sees the word wholly before or wholly after the
       write, in the order in which the two reached the bank.
   * - Servo transfer during a reload
     - Cannot happen: ``servo_ready`` stays low from a transfer until its
       weights are active.
   * - Weight switch during a capture
     - Each captured word holds the output that left the block for that
       sample, with the weights that sample used.
   * - ``remeasure`` while lanes are aligned
     - Every lane drops alignment, measures again and aligns with new
       offsets. Its tracks are not valid for about 80 frames (the 16-frame
       measurement and the 64-frame wait for the window).
   * - ``remeasure`` while lanes wait for the window, or soon after another
       ``remeasure``
     - The window is searched again from the write. A lane that has
       measured but has no offset yet keeps its measurement, and every
       other lane measures again, so that all lanes align about 80 frames
       after the last write.
   * - ``KEEP_OFFSET`` write for an aligned lane
     - A new offset with ``valid`` set is used at the lane's next alignment,
       and the lane keeps its running offset until then. Writing 0 clears
       ``valid``, and the lane drops alignment, measures again and takes a
       new offset from the kept window. A lane that has drifted across the
       window end can therefore come back one output frame later. A lane
       that was still waiting for its offset takes it from the window.
   * - ``lrst_n`` while lanes wait for the window
     - The wait starts again when the lanes lose their measurement, so the
       window is decided from every lane that the reset released.

Resets alone
------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``lrst_n``
     - Every lane stops writing and drops alignment, and its tracks have
       ``out_valid`` low from the frame after the assertion is seen. The
       frame, the weights and the servo path run on. After release each lane
       measures again, aligns with its kept offset and comes back on the same
       latency.
   * - ``crst_n``
     - All ``cclk`` logic is reset except the kept registers: weights, history,
       the servo path, the capture controllers and the status registers.
       ``servo_ready`` and every ``out_valid`` are low. After release the frame
       takes the same phase from ``frame_ref`` and each lane aligns with its
       kept offset, on the same latency as before. A request that waits in
       the APB crossing is dropped and never runs after the release (APB).
       ``STATUS.core_ready`` reads low from the second ``pclk`` edge after
       the assertion until the fourth ``pclk`` edge after the release.
   * - ``prst_n``
     - The APB side and its request state are reset, and a held low half is
       released. The datapath, every ``cclk`` register and the kept offsets
       stay as they are. ``STATUS.core_ready`` is low from the assertion until
       the fourth ``pclk`` edge after the release, and an access to a ``cclk``
       location in that time ends with ``apb_slverr``.

No port accepts a transfer while the logic behind it is in reset:
``servo_ready`` falls as soon as ``crst_n`` asserts and stays low while it is
in effect, and an APB access to a ``cclk`` location ends with
``apb_slverr``. ``apb_ready`` falls as soon as ``prst_n`` asserts and stays
low while it is low; ``apb_slverr`` and ``apb_rdata`` count only with it and
are cleared at the next ``pclk`` edge. So no transfer completes at an edge
inside either reset, once the assertion has reached the port: the
constraints bound that to one period of the port's clock less its output
delay (400 ps for ``servo_ready`` at 1.12 GHz, 310 ps at 1.25 GHz, and
5 ns for ``apb_ready``). A ``crst_n`` that asserts later than that before an
edge may still let the servo see a transfer, which the reset then drops;
the servo sends its offset again after ``servo_ready`` rises, as it must
anyway because the weights are cleared.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Description
   * - ``test_mode``
     - in
     - 0 in functional use. 1 in scan: every reset synchronizer passes its
       pin straight through. A reset then acts only on an edge of its clock,
       so that clock must run while the reset is held.
   * - ``scan_en``
     - in
     - Shift enable of all chains, 0 in functional use. It also opens every
       clock gate, so that all flops shift.
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - 40 chains. Chains ``8p`` to ``8p+7`` lie in partition ``p`` (four ``cclk``
       chains, then one for each lane clock), chains 32 to 38 in the top's
       ``cclk`` logic and chain 39 in its ``pclk`` logic. In RTL ``scan_out`` is
       0; the chains are stitched in the layout.

Port timing
-----------

Budgets at the top's pins, at the slow corner, counted from the mean clock
arrival at the port registers (the lanes from the lane clock's pin). They are
the same in both speed grades but for the lanes' maximum input delay, which is
half an ``lclk`` period less 400 ps. Pins, latency in cycles and function do
not change with the grade. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Clock
     - Budget
   * - ``lane_d``
     - ``lclk[n]``, both edges
     - input delay 400 ps min, 1386 ps max (1200 ps in the 1.25 GHz
       grade), at the pin
   * - ``out_valid``, ``out_tag``, ``out_data``
     - ``cclk``
     - output delay 360 ps
   * - ``servo_valid``, ``servo_offset``, ``servo_tilt``, ``frame_ref``
     - ``cclk``
     - input delay 490 ps
   * - ``servo_ready``
     - ``cclk``
     - output delay 490 ps
   * - APB inputs and outputs
     - ``pclk``
     - 5 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` (shift mode)
     - every clock at 10 ns
     - 2 ns
   * - ``crst_n``, ``prst_n``, ``lrst_n``
     - none
     - asynchronous, at most one period of the clock they reset

Channel partition ``stc_channel``
---------------------------------

Each copy serves the tracks and lanes of one partition and has no parameter.
Every input except the lane pins is registered on the partition's inner side,
and every output leaves from a register. "Internal slot" is the partition's
own copy of the frame slot.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Description
   * - ``cclk``, ``rst_n``
     - in
     - ``rst_n`` is ``crst_n`` synchronized by the top. The partition pipelines it
       once more.
   * - ``lclk[3:0]``, ``lane_d[71:0]``, ``lrst_n``
     - in
     - The partition's four lanes, packed as at the top. ``lrst_n`` is the raw
       lane reset.
   * - ``frame_slot[1:0]``
     - in
     - The top's slot plus one, so that the registered copy inside equals the
       top's slot. A slot that does not follow the one before by one makes
       every lane drop alignment at once and measure again.
   * - ``lane_offset[11:0]``, ``lane_offset_valid[3:0]``
     - in
     - Kept offset of each lane (3 bits at ``3l+2:3l``, 1 to 7) and whether it
       is set. A lane takes its offset when it aligns. A falling
       ``lane_offset_valid`` bit makes an aligned or waiting lane drop and
       measure again.
   * - ``wl_valid``, ``wl_track[2:0]``, ``wl_data[62:0]``
     - in
     - Writes the shadow weights of track ``wl_track``.
   * - ``w_switch``
     - in
     - Copies every shadow set to the active set. The top raises it in top
       slot 2; the copy takes effect for the next frame's tracks.
   * - ``cap_track[2:0]``, ``cap_en``
     - in
     - Capture tap selection, held static while ``cap_en`` is high.
   * - ``out_valid[1:0]``, ``out_tag[3:0]``, ``out_data[15:0]``
     - out
     - The two combiners' outputs, packed as at the top. The top's output
       registers add one cycle.
   * - ``cap_valid``, ``cap_data[25:0]``
     - out
     - Once per frame while ``cap_en`` is high and the selected track's sample
       is valid: the capture word's bits 25:0.
   * - ``lane_phase[15:0]``
     - out
     - Per lane (4 bits at ``4l+3:4l``): bit 3 the transition came in the
       first half of its cycle (early), bit 2 ``measured``, bits 1:0 the
       measured slot.
   * - ``lane_aligned[3:0]``, ``lane_err[3:0]``
     - out
     - Alignment state, and a one-cycle pulse per error event.
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Chains 0 to 3 on ``cclk``, 4 to 7 on ``lclk[0]`` to ``lclk[3]``.

A write on ``wl_*`` and a ``w_switch`` in the same cycle: the switch copies the
shadow set as it was before the write.

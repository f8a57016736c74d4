Hayle-STC specification
=======================

Hayle-STC combines the readers of a 32-track tape head into 32 synthetic
tracks. Each track is covered by three narrow readers, and each output sample
is a weighted sum of the last three samples of each of its three readers. The
weights follow the head's misregistration: the servo's offset and tilt select
two bins of a weight table held in SRAM for every track, and the block
interpolates between them. The block runs at 1.12 GHz in ASAP7, or at 1.25 GHz
in its faster speed grade (see Speed grades), and is built as four identical
channel partitions (``stc_channel``, instances ``u_chan0`` to ``u_chan3`` from
west to east) under a top (``hayle_stc``) that holds the 12 SRAMs and the
shared control.

The ports and registers are specified in the interface page (Interface of
Hayle-STC). This page explains how the block meets them. It describes
release 1.5, a new RTL revision that mends the lane window, the re-phase and
the resets of the servo and APB ports, with the pins and outline of release
1.3, spare cells in both levels (Spare cells and short core reset) and the
clock gates of the SRAMs and interpolators (Release 1.3 power recovery).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Module
     - Level
     - Function
   * - ``stc_lane_rx``
     - partition, ``lclk``
     - DDR capture flops at the pins, word assembly, 8-entry FIFO, Gray
       write pointer
   * - ``stc_lane_align``
     - partition, ``cclk``
     - pointer synchronizer, slot measurement, alignment, read pointer and
       read register
   * - ``stc_combiner``
     - partition
     - history, registered weight mux, nine products, sum, rounding
   * - ``stc_weights``
     - partition
     - shadow and active weight sets of eight tracks
   * - ``stc_capture_tap``
     - partition
     - selects one track's samples and output for capture
   * - ``stc_channel``
     - partition
     - the partition: four lanes, two combiners, weights, tap, status
   * - ``stc_frame``
     - top
     - frame slot counter locked to ``frame_ref``
   * - ``stc_servo_in``
     - top
     - servo handshake at the west pins and broadcast to the slices
   * - ``stc_slice``
     - top
     - per partition: track offsets, weight bank reads, interpolation,
       reload port, capture buffer control, SRAM arbitration
   * - ``stc_interp``
     - top
     - interpolation of nine weights, each of its three stages behind its
       own clock gate
   * - ``stc_lane_keep``
     - top
     - kept lane offsets and the common read window
   * - ``stc_apb_if``
     - top, ``pclk``
     - APB4 slave, ``pclk`` registers, held low half, request side of the
       crossing
   * - ``stc_core_regs``
     - top, ``cclk``
     - answer side of the crossing, ``cclk`` registers, SRAM requests
   * - ``stc_sync2``, ``stc_reset_sync``, ``stc_icg``, ``stc_sram_128x64``, ``stc_sram_256x32``
     - both
     - wrappers: synchronizer, reset synchronizer, clock gate, SRAMs (each
       with the clock gate of its macro)

Every cell that is not inferred sits inside a wrapper: the SRAM macros, the
clock gate ``ICGx1_ASAP7_75t_R`` and the synchronizer flops.

Frame and datapath timing
-------------------------

A frame is four ``cclk`` cycles, numbered by the slot counter in the top. The
top sends each partition ``frame_slot`` one slot ahead, so that after the
partition's input register the partition's internal slot equals the top's
slot. Every partition event is tied to the internal slot:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Cycle
   * - FIFO read (all lanes)
     - read register loads at the end of slot 3
   * - Combiner track selection
     - slot ``i`` handles the track of tag 0, 2, 1, 3 for ``i`` = 0 to 3; its
       weight-mux register loads at the end of slot ``i``
   * - Weight switch
     - registered ``w_switch`` is high in slot 3; the active sets load at
       the end of slot 3
   * - Output
     - the partition's output register loads 5 edges after the read edge
       for the track in slot 0, the top's output register one edge later

The combiner pipeline is therefore, counted from the read edge (the start of
slot 0) for the track in slot ``i``:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Edge
     - Register
   * - FIFO read
     - 0
     - lane read register, 36 bits
   * - weight mux
     - ``i+1``
     - three current samples, two history samples per reader, 63 weight
       bits (samples and weights held as their complement), valid
   * - products
     - ``i+2``
     - nine 13-bit products
   * - sum 1
     - ``i+3``
     - three 14-bit partial sums, one per reader
   * - sum 2
     - ``i+4``
     - 16-bit total, and the flag ``total_fraction_zero`` (release 1.2)
   * - round
     - ``i+5``
     - partition output register (8-bit sample, tag, valid)
   * - top output
     - ``i+6``
     - top output register at the north pins

The largest product is (-32) * (-64) = 2048, and every other lies above
-2048, so a partial sum of three products fits 14 bits and the total of
nine fits 16. The tag of each stage is the same in both combiners, so the
partition keeps one tag pipeline for both, and each combiner loads its own
output tag register from it. The round stage adds 8 to the total and keeps
bits 15:4, a 12-bit quotient, which it clamps into the 8-bit output
register. In release 1.2 a tie, where
bits 3:0 of the total read 1000, first clears bit 0 of the quotient. The
clamp then acts on that even value and stops at -127, so the output never
carries -128. To see a tie the stage needs bits 2:0 of the total as well,
so the sum-2 stage registers a flag, ``total_fraction_zero``, that is set
when they are zero. Release 1.1 rounded ties upward, clamped to -128 and
127, and never read bits 2:0. The rule and its examples are in the
interface page (Output arithmetic). Release 1.2 made this change as an ECO
on the layouts of release 1.1, and release 1.3 has it in the RTL
(Release 1.2).

Lane alignment
--------------

The lane clocks are locked to the frame but arrive with unknown phase. Each
lane writes one 36-bit word per ``lclk`` period into its FIFO and advances a
3-bit Gray write pointer. In ``cclk`` the pointer is synchronized by three
flops (``stc_sync3``, because two give only about 70 years per lane at SS; see
the synchronizer page) and converted to binary (``wsync``). A cycle in which ``wsync`` differs from the
previous cycle is the lane's transition cycle, and its internal slot is the
lane's write slot ``w``. When the lane's ``lclk`` edge lies within about 40 ps
of a ``cclk`` edge, ``w`` can differ by one slot from one reset to the next.

A second synchronizer (``stc_sync3_fall``) takes the same pointer first on the
falling edge of ``cclk``. When the write came in the first half of the cycle
before its transition cycle, this copy changes one cycle before ``wsync``
does, and the transition is early. A lane's position in half cycles is
``p = 2w - 1`` (mod 8) for an early transition and ``p = 2w`` for a late one.
For example, a lane whose ``lclk`` edge comes 0.3 cycle before the ``cclk``
edge that starts slot 0 (and is seen in slot 2 after the synchronizer) has
``w = 2`` and is late, ``p = 4``, while one 1.2 cycles after that edge has
``w = 0`` and is early, ``p = 7``.

The lane offset ``o`` (1 to 7) is the number of cycles from a word's transition
cycle to the read cycle (slot 3) that reads it. So ``o`` fixes both the lane's
write slot (``w = (3 - o) mod 4``) and which of the frame's words the common
read takes. Samples that leave in the same output frame are those whose
transition cycles lie in one window of four slots ending at slot ``e``, the
window end, which is common to all lanes. The offset of a lane with write slot
``w`` is::

   x = ((2 - e) mod 4) + 1          (cycles from the window end to the read, 1 to 4)
   o = x + ((e - w) mod 4)

Measurement. After the lane's ``cclk`` side leaves reset and ``wsync`` has
changed once, the lane records the slots of the next 16 transitions. Each
transition must follow the one before by 3 to 5 cycles, and the transitions
must fall in one slot or in two adjacent slots; otherwise the lane pulses
``lane_err`` and measures again. Two adjacent slots are taken as the later
one. (Counting transitions per frame would not do: a lane whose write slot
flips between slot 3 and slot 0 sees two transitions in one frame and none
in the next, and would never finish.) The transition counts as early only
if every transition seen in the chosen slot was early, which again takes the
later of two adjacent half-cycle positions. The result goes out on
``lane_phase`` with ``measured`` set.

Window. ``stc_lane_keep`` in the top holds the kept offsets and the window
end. When no window end is kept, it waits 64 frames after the first lane
reports a measurement, so that lanes released together have all reported,
and then marks the half-cycle positions in which measured lanes lie. The
wait goes back to waiting for a first report whenever a lane without a kept
offset loses its measurement (a lane reset or a dropped offset), so the 64
frames count from the first report after the last loss, however long a lane
reset lasts, and the lanes that come back are counted too. After
``remeasure`` or a re-phase the wait starts at once if some lane still holds
a measurement, and otherwise at the next report. No window is decided while
no lane is measured. The window end ``e`` is the slot of the
occupied position just before the widest run of empty positions, so that
the window starts after the gap and lanes that lie close together share a
frame; among equal runs it takes the ``e`` with the smallest ``x``. With the two lanes of the example above, the positions
4 and 7 leave runs of two and four empty positions, so ``e = 0``, and both
lanes leave in one frame, which slots alone (2 and 0, two runs of one slot)
could not tell. Two groups of lanes exactly four positions apart leave two
equal runs, and the block cannot tell which group is earlier.

The half-cycle boundary is the falling edge of ``cclk`` at the
synchronizers, so the positions are exact only at 50% duty and with every
lane's pointer reaching its first stages at the same time. With a high
time of ``D`` periods and a spread ``S`` (in cycles) of the lanes' pointer
arrival against the sampling edges, lanes whose edges lie within
``1 + min(D, 1 - D) - S`` cycles always leave one unique widest run. The
interface assumes a ``cclk`` duty cycle of 45 to 55%. In the layouts of
run 023 the two first stages of a lane see the pointer within 0.1 ps of
each other at 1.12 GHz and within 30 ps at 1.25 GHz, their clock edges lie
within 6 ps, and the lanes' arrivals against the sampling edges spread by
under 60 ps. Together that is under 0.12 cycle at either grade, so lanes
within 1.3 cycles always share a frame, which the interface states
(``scripts/half_cycle_paths.tcl`` and ``scripts/top_pin_delays.tcl`` on the
layouts and sign-off parasitics of run 023).

When all four slots are occupied, the
block keeps the ``window_end`` that firmware wrote (2 after power-up) and
sets ``no_gap``. From then on, every measured lane without a kept offset
gets ``o`` from the formula above. Firmware can write offsets and the window
end; a write wins over the block's own choice in the same cycle.

A write that clears a lane's valid offset (``remeasure``, a re-phase, or a
``KEEP_OFFSET`` field without ``valid``) makes that lane drop and measure
again, and its old report is ignored until its ``measured`` bit has fallen,
which for a lane already measuring again is at once. A lane that is
still waiting for its offset keeps its measurement and takes its offset
from the next window. A lane whose offset falls while it waits, or while it
is aligned, measures again.

Loading. A lane with its offset waits for the cycle with slot ``s = w + 1``
(mod 4), which is the slot farthest from the two slots between which an
uncertain transition can move. There it samples ``Q = wsync``, which is then
stable, and sets its read pointer to ``Q - 1 + k`` for the next read cycle, with
``k = +1`` for ``o = 1``, ``k = -1`` for ``o`` = 6 or 7, and 0 otherwise. The read
pointer then advances by one at every read, with no further reference to the
write pointer, so the latency stays as it was set. The lane is aligned, and
the history of its two tracks is cleared.

Checking. While aligned, the lane samples ``wsync`` again in every cycle with
slot ``s``, and expects it to have advanced by exactly one. If it has not, the
lane drops alignment and pulses ``lane_err``, and the read in that cycle and
all later reads are not valid. The cclk-side copy of ``lrst_n`` drops
alignment at once, because a reset pointer can advance by one by chance
(from 7 to 0). A read is therefore marked valid only if the write of that word
was seen, and a stopped or reset lane never sends a stale word.

Re-phase. Every lane also watches its slot, and a slot that does not follow
the one before by one (a ``frame_ref`` pulse that moves the frame, or the
first pulse after a core reset that disagrees with the counter's reset
phase) makes it drop alignment or its measurement, without ``lane_err``. The
lane's word stops being valid in that very cycle, because the combiner
would otherwise take a track of it twice or skip one. Samples that the
combiners took before the jump still leave as computed, in the old tag
order, in the next five cycles. A counted re-phase (``FRAME_STATUS.rephased``)
also clears the kept offsets and the window, as ``remeasure`` does, because
they were found against the old frame: realigned on them, a lane would read
one or two cycles off and put the worst track at 23.2 to 24.2 cycles. A
first pulse after a core reset that moves only the counter's reset phase
keeps them, and the lanes align again on their kept offsets.

Because the kept offset holds ``w`` and the window, every later alignment after
``crst_n`` or ``lrst_n`` samples the pointer at the same slot and reads the same
word, even where a fresh measurement would come out one slot different. The
kept values survive ``prst_n`` alone and ``crst_n`` alone, and are cleared only
by both resets together, by ``remeasure`` or by a counted re-phase. A lane
whose phase drifts by up to one slot either way after its offset is set keeps its latency in samples,
and its latency in cycles moves with the drift. At ``o = 1`` and
one slot of late drift, the read still comes more than three cycles after the
word was written.

Residence. A word is written between two and three cycles before its
transition cycle, so its FIFO residence is between ``o + 3`` and ``o + 4``
cycles: 4 to 11. With a gap in the measured slots, ``o`` is at most 6.

Latency in cycles. From the lane pin, the even track's sample waits one
``lclk`` period (4 cycles) and the odd track's half a period (1.8 to 2.2 cycles)
before the word is written. The combiner slot adds 0 to 3 cycles, with the
even tracks first, so pin to write plus slot is at most 5.2 cycles. The
worst track therefore takes 5.2 + 10 + 6 = 21.2 cycles when the measured
slots leave a gap, and 22.2 when they do not, within the specification's 23.
The earliest takes 1.8 + 4 + 6 + 2 = 13.8 cycles.

These counts run from the lane pin's edge to the output register's edge,
as the zero-delay testbench counts them. At the pins the layout adds the
output path, from the ``cclk`` pin to the latest output pin, and takes off
the lead with which a lane's pointer reaches its first stages before the
sampling edge of ``cclk`` does, both counted from the pins. At SS in run 023
the output path takes at most 699 ps at 1.12 GHz and 675 ps at 1.25 GHz,
and the lead is at least 137 and 153 ps, so the pins add at most 0.63 cycle
at 1.12 GHz and 0.65 cycle at 1.25 GHz. The worst track then takes 21.85
cycles with a gap and 22.85 without one (1.25 GHz).

These figures hold when the offset is set. The read pointer then runs
freely, so a lane that drifts early by ``d`` cycle keeps each word ``d``
cycles longer in its FIFO, and one that drifts late keeps it ``d`` cycles
less. After one slot of early drift the worst track takes 22.85 cycles with
a gap, and 23.85 without one, over the 23 allowed. Without a gap the bound
therefore holds for an early drift of up to 0.15 cycle at both grades,
which gives 23.0 cycles at 1.25 GHz and 22.98 at 1.12 GHz. For example,
with lanes in all four slots and the window end at slot 3, a lane in slot
0 has offset 7, and 0.15 cycle of early drift takes its residence from at
most 11 cycles to 11.15. After one slot of late drift the earliest track
takes 12.8 cycles from edge to edge.

Servo and weight reload
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Cycles
     - Notes
   * - accept at the west pins
     - 1
     - input registers
   * - broadcast along the north strip
     - 2
     - equal stages to every slice
   * - track offset
     - 2
     - one track per cycle, tracks 0 to 7 of the slice
   * - SRAM read
     - 2
     - address register, then the macro's output
   * - interpolation and reload port
     - 3
     - difference, nine 8 x 7 products, rounded add into the ``wl_*``
       register
   * - eight tracks
     - 7
     - the last track's write
   * - partition input register and shadow write
     - 2
     -
   * - wait for the switch
     - 0 to 4
     - ``w_switch`` in top slot 2
   * - total
     - at most 23
     - the specification allows 24

``servo_ready`` falls at the transfer and rises at the edge where the active
sets load. APB requests for the weight banks wait while a reload reads them.

APB crossing
------------

An APB access to a ``cclk`` location is handed over by a request toggle and
answered by an acknowledge toggle, each crossing through ``stc_sync2``. The
address, data and direction are held in ``pclk`` registers from the request
until the acknowledge, and the read data is held in a ``cclk`` register from
the acknowledge until the ``pclk`` side takes it. ``core_up`` crosses into
``pclk`` through ``core_ready`` and ``core_seen``. The handshake reset, the
AND of ``crst_n`` and ``prst_n`` synchronized in each domain, acts on these
flops:

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Flop
     - On a handshake reset
     - Why
   * - ``core_ready`` (``pclk``)
     - cleared at once
     - only ``core_seen`` samples it
   * - ``core_seen`` (``pclk``)
     - falls at the next edge
     - every decision of the ``pclk`` side reads it, so they all take the
       fall at the same edge
   * - ``req_toggle`` (``pclk``)
     - kept (cleared only by ``prst_n``, at an edge)
     - a toggle cleared between edges could match the acknowledge
   * - ``low_held`` (``pclk``)
     - cleared at an edge where ``core_seen`` is low
     - the decode reads it
   * - acknowledge synchronizer (``pclk``)
     - kept (cleared only by ``prst_n``, at once)
     - a core reset must not make it match ``req_toggle``
   * - ``busy``, ``core_up`` (``cclk``)
     - cleared at the next ``cclk`` edge
     - ``core_up`` low blocks ``start`` from that edge on
   * - ``ack_toggle`` (``cclk``)
     - takes the synchronized request at every edge of the reset and of the
       cycle after it
     - a request that the reset dropped then matches and never starts
   * - request synchronizer (``cclk``)
     - never
     - clearing it at once could make it differ from ``ack_toggle`` and start
       a command

A reset can therefore only block the comparison at either end, never
satisfy it. Nothing that the ``pclk`` decisions read changes between edges.
A waiting access whose ``cclk`` side goes down is answered with
``apb_slverr`` in the cycle after ``core_seen`` falls (``lost``), and an
acknowledge taken at that same edge is answered with ``apb_slverr`` and
zero read data too (``dropped``), because the access was still pending when
the reset asserted. A taken ``ack_toggle`` needs two synchronizer edges, so
``core_seen`` always falls first or together with it, and the error wins.

The ``cclk`` side's handshake reset synchronizer takes
``crst_n && prst_n && apb_handshake_rst_n`` and releases four ``cclk``
edges after its input. A ``pclk`` edge can launch a request while
``core_seen`` still reads high, up to the edge at which the ``pclk`` side's
own handshake reset ends, if the reset fell in the sampling window of the
edge before. That toggle needs three ``cclk`` edges to cross, or four with a
late first stage, so it arrives while the ``cclk`` side still takes the
toggle as it stands, and it never runs (Short core reset). The ``cclk`` side
sets ``core_up`` within five ``cclk`` periods of that ``pclk`` edge (4.5 ns,
or 4 ns at 1.25 GHz), before the ``pclk`` side samples it at the next edge,
so ``STATUS.core_ready`` keeps its timing (Interface of Hayle-STC, APB).

Resets
------

``crst_n`` is synchronized by ``stc_reset_sync`` in the top and sent to each
partition as ``rst_n``, where it passes one more reset stage. ``prst_n`` has its
own synchronizer in ``pclk``. The kept registers have a reset synchronizer in
``cclk`` whose input is low only when both ``crst_n`` and ``prst_n`` are low.
``lrst_n`` has a synchronizer in each lane's ``lclk`` and one in ``cclk`` in each
partition, shared by its four lanes' alignment logic. With ``test_mode`` high every reset synchronizer passes
its input straight through, so that scan controls the resets.

Clock gates
-----------

Every clock gate is an ``stc_icg``. Gates stand where many flops load
together and rarely, and in front of every SRAM macro.

.. list-table::
   :header-rows: 1
   :widths: 12 36 40 12

   * - Level
     - Gated group
     - Enable
     - Gates
   * - partition
     - each FIFO entry of each lane (``lclk``)
     - the write pointer on that entry
     - 32
   * - partition
     - shadow weight set of each track
     - a reload write of that track, or reset
     - 8
   * - partition
     - active weight set of each track
     - the switch, or reset
     - 8
   * - partition
     - sample history of each track
     - a new valid sample of that track, its clearing, or reset
     - 8
   * - top
     - clock pin of each SRAM macro, inside its wrapper
     - the registered ``ce`` that the macro samples at the same edge
     - 12
   * - top
     - each of the three stages of each slice's interpolator
     - the stage's next load: ``read_valid[1]``, ``read_valid[2]`` and
       ``read_valid[3]`` of the slice
     - 12

``scan_en`` drives every gate's test enable, so every flop shifts and every
macro is clocked in scan shift. The SRAM and interpolator gates are new in
release 1.3 (Release 1.3 power recovery).

Size
----

The first synthesis of each level (run 001) gave 9,428 cells for a
partition, of which 3,681 are registers, and 13,477 for the top, so the
block holds about 51,000 cells in all. The requirements estimated 22,000
for a partition, 15,000 for the top and 103,000 in all. ``TAPS`` is already
at 3, the largest value that the 64-bit banks and the 24-cycle reload allow,
so the planned size is corrected to the synthesized one: about 9,500 cells
for a partition and 13,500 for the top. Nothing was added to reach the
estimate and no function was cut.

Floorplan
---------

The outline is frozen with the RTL (see RTL freeze below): the die is
355.968 x 95.04 um (3.75 to 1) and a partition 77.328 x 44.28 um. The four
partitions stand in a row along the south edge, west to east, 1.08 um above
the die edge, with channels of 11.664 um. The north strip is 176 rows (47.52 um) tall and
holds all 12 SRAMs and the shared logic.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Derivation
   * - Partition outline, 77.328 x 44.28 um
     - 1,975 um2 of cells (flops at their scan twins' area) at 58%, as a
       wide rectangle on the site and M5 track grids, widened by one grid
       step for the 240 nm lane pins that the top's router can reach.
       Since the freeze the flow takes this size as a setting and no longer
       derives it, because the 1.25 GHz netlist (2,007 um2, 58.6%) would
       have grown it by two rows (run 009)
   * - Channel, 11.664 um
     - the widest multiple of the 0.432 um grid under the specification's
       12 um
   * - Strip, 47.52 um
     - two stacked 128x64 banks (43.2 um) with their 2 um halos, on whole
       rows
   * - Die width, 355.968 um
     - four partitions, three channels, and one channel width past
       ``u_chan3`` so that the last slice is as wide as the others

Above each partition sits its SRAM group: the even and the odd bank stacked
in FN with their pins facing east (0.48 um apart, because M4 spacing fails
where they abut and a wider gap takes the lower bank's pins off the M4
tracks), 16 rows in from the group's west edge
(room for the output registers of the partition's first combiner), and the
capture buffer in N with its pins facing west at the group's east end. The
slice logic lies between them, about 41 um wide. Macros are flush with the
north edge, with 2 um halos. Lane pins are on the south edge under their
receivers, output pins on the north edge in track order above the combiner
that drives them, and the clock, APB, servo, reset, frame and scan pins on
the strip's part of the west edge.

Each SRAM's clock gate stands beside the macro's clock pin, just outside the
halo on the side of the macro's pins, and a ``BUFx4_ASAP7_75t_L`` (the flow
setting ``SRAM_CLOCK_BUFFER``) after it drives the macro's 25 fF clock pin.
The gate alone would give about 330 ps of slew there at SS, against the
macro's limit of 227 ps (design review, P2). The clock script places both
before the tree is built, and the legalizer moves them to free sites nearby.
The interpolator gates stay where the placer put them, among their slice's
logic.

Inside a partition, each lane's 18 data pins sit on the south edge around
its ``lclk`` pin, a quarter of the edge per lane. The ``cclk`` pin is in the
middle of the north edge, the weight reload and capture pins east of it
(facing the banks and the buffer of the slice above), and the status,
control and scan pins west of it.

Routing layers: the partitions route signals on M1 to M5, the top on M1 to
M7. M8 and M9 carry the top's power mesh, which drops to the partitions'
power pins and to the SRAMs.

Power
-----

The static IR-drop limit of 3% per rail is split between the levels,
because their drops add: 1% inside a partition and 2% in the top, at both
speed grades. Sign-off judges each level against its share.

The IR-drop limit assumes 3 mW per SRAM. In release 1.1 and 1.2 that was
taken as the SRAM Liberty's own power, with nothing added: 2.69 pJ a cycle
on the clock pin and 0.13 mW of leakage, about 3.1 mW at 1.12 GHz and
3.5 mW at 1.25 GHz, because every macro was clocked in every cycle (design
review, G1). Up to release 1.0 the limits added another 3 mW a macro, so
the top's runs up to run 007 counted about 6.1 mW for each SRAM, and their
power and IR drop are high. Run 008 is the sign-off of the 1.12 GHz grade
with the Liberty power alone.

Release 1.3 gates the macros' clocks. On the workload a weight bank then
draws about 0.31 mW by its Liberty (run 018) and an idle capture buffer 0.13 mW, so
the Liberty power no longer stands for the 3 mW that the IR limit assumes,
and the top's drop would fall for the wrong reason. The top's limits
therefore add 3 mW to every SRAM instance (3.35 mW at 1.25 GHz, scaled
with the clock) for sign-off's power and IR checks, so that each macro
counts at 3 mW or more (design review, P4). The sign-off figure
``power_mw`` of the top then holds 36.0 mW (40.2 mW) that the block does
not draw, and the power goal takes it out again::

   block_power_mw = power_mw - 36.0     at most 36.0 mW at 1.12 GHz
   block_power_mw = power_mw - 40.2     at most 40.0 mW at 1.25 GHz

The power check's table of instances leaves the allowance out, and
``scripts/power_breakdown.py`` states it apart.

In the top, the supplies enter on M9 straps 1.6 um wide at a 21.6 um pitch,
and an M8 mesh at half that pitch spreads them. From there M7 straps at a
10.8 um pitch reach down to M6 pairs (0.416 um each) at a 5.4 um pitch, and
those feed the partitions' M5 pins and the M5 straps over the strip. Each
SRAM draws its power through its own M4 pins and the M5 straps that cross
them. The SRAMs set the drop, because each draws its power through a few
pins. With M7 at 21.6 um and M6 at 0.288 um the drop at the first SRAM was
3.27% (run 004), of which M6 and M7 gave 1.3 and 1.1 points. Halving their
path and widening M6 took it to 1.82% (run 005). Both figures count the
SRAM power twice.

Clocks
------

``cclk`` enters at the west pin of the strip. A hand-built trunk of
``BUFx16f`` buffers runs in the strip's bottom rows, just above the
partitions' clock pins, from the pin to the middle of the die, and splits
there twice, evenly, into one tap for each slice. Every ``cclk`` sink of the
top other than a clock gate, and the ``cclk`` pin of the partition below
each slice, hang on that slice's tap, and the tree builder grows the leaves
from the four taps with a skew bound of 30 ps, out of ``BUFx8`` and
``BUFx12f`` buffers. The tree builder balances each tap's tree on its own,
not the four against each other; with ``BUFx4`` also in its list it had put
that buffer on the second and third levels below taps 0 and 1, whose
registers then came about 60 ps after those of taps 2 and 3 (run 019).
Because the trunk nets reach no register, the router keeps them on the
clock layers, M6 and M7.

The clock inputs of the top's 24 clock gates stay off the tree while it is
built. The tree builder would otherwise give the macros a tree of their own,
clocked apart from the registers that feed them, and hang each interpolator
gate on a leaf, so that the flops behind it came late by the gate and the
tree behind it. Instead it is given each interpolator gate's output net and
grows a tree behind it. After the tree, each gate is tapped where its sinks
arrive with the registers around them. For each gate the clock script
takes the register nearest the gate (nearest the macro for an SRAM gate)
among those on the gate's own slice's tap. With the gate hung on that
register's leaf net, it measures the gate's delay to its sinks, through the
pin buffer to the macro's pin for an SRAM gate and to the mean of its flops
for an interpolator gate. It then moves the gate to the net on the path
from that register up to the tap whose arrival plus that delay comes
nearest the register's own arrival. A tree level is 20 to 40 ps at SS, so
where that net leaves the gate's sinks more than 8 ps after the register
(``GATE_TAP_TOLERANCE``), the script also tries the latest net that brings
them early, with one to three ``BUFx2`` delay buffers in front of the gate
(``GATE_DELAY_BUFFERS``), each measured in turn, and keeps whichever brings
the sinks nearest the register. An SRAM is thus clocked with the
registers that launch into it and capture from it, and an interpolator
stage with the rest of its slice. This replaces release 1.2's step after
the tree, which hung each macro clock pin on a copy of the nearest
register's leaf buffer. The macros' clock pins count with the registers
against the ``cclk`` limits of 600 ps insertion and 100 ps skew.

Inside a partition ``cclk`` comes from the middle of the north edge, and each
``lclk`` from its south pin drives only its lane's capture flops and FIFO
entries, close to the lane's data pins, so the lane data and clock paths stay
short and matched. After the tree the constraints are read again with the
tree built, so that port budgets count from the real mean arrival. In the
top this comes before the gates are tapped, because the router's timer
does not take the SRAMs for macros at that point and could pick an SRAM
clock pin as a budget's reference register, which sign-off never does.

Timing is then repaired after the tree, and again on the routed database
with extracted parasitics. The repair aims 40 ps past the setup target in
the top, because the interpolators' paths into ``product_held`` lose slack
between the repair after the tree and the routed layout, and 50 ps in the
partition, which gets it from threshold voltage without area and keeps
margin for flat timing at the top. Hold repair aims 10 ps past its target
in the top and 15 ps in the partition, where flat timing reads hold a few
ps worse than the partition alone. On the routed database the top's hold
repair runs once more after the main repair and may then take setup slack
down to 10 ps (``ECO_SETUP_SLACK_MARGIN``), because at 1.25 GHz a servo
input's hold at FF needed more delay than the 40 ps margin let it take.

``pclk`` has an ordinary tree in the west end of the strip. Every flop that
shifts in scan sits on one chain of its own clock, and the falling-edge
capture flops come first in a lane's chain. The chains are stitched by
location after the first global placement, so their lengths follow the
layout (integration notes, Release 1.3).

Speed grades
------------

The block is built in two speed grades from the same RTL, pins and outline.
The 1.12 GHz grade is the one of release 1.0. The 1.25 GHz grade is built by
adding ``GRADE=1250`` to a make command, which puts its layouts in
``build/1250/`` and signs them off with ``signoff/stc_channel_1250.toml`` and
``signoff/hayle_stc_1250.toml``. Its mode files
(``constraints/stc_channel_1250_func.sdc``,
``constraints/hayle_stc_1250_func.sdc`` and the two shift files) set the
grade's periods, the lane window and the partition's port budget, and are
read ahead of each level's shared constraints, as the 1.12 GHz mode files
are. The function and the latency in cycles and in samples are the same in
both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - 1.12 GHz grade
     - 1.25 GHz grade
   * - ``cclk``
     - 892.857 ps
     - 800 ps
   * - ``lclk[15:0]``, DDR at ``cclk``/4
     - 3571.43 ps (280 MHz)
     - 3200 ps (312.5 MHz)
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
   * - every clock in shift mode
     - 10 ns
     - 10 ns
   * - samples per track
     - 280 MS/s
     - 312.5 MS/s

The block takes 8 track-samples per ``cclk`` cycle at both grades, which is
one sample of every track per frame, so each track runs at a quarter of
``cclk`` (10 GS/s for the 32 tracks at 1.25 GHz). The clock uncertainties
and the top's output, servo and APB budgets do not change with the grade
(Interface of Hayle-STC, Port timing).

Lane window
~~~~~~~~~~~

Each lane bit is valid from 400 ps before to 400 ps after every ``lclk``
edge at both grades. Timed against one edge, the next value settles half a
period less 400 ps after it, and the present one holds for 400 ps. These
are the lane inputs' maximum and minimum input delays, set against both
edges at the ``lclk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - 1.12 GHz
     - 1.25 GHz
   * - ``lclk`` half period
     - 1785.7 ps
     - 1600 ps
   * - input delay, minimum
     - 400 ps
     - 400 ps
   * - input delay, maximum
     - 1386 ps
     - 1200 ps
   * - transition time between two valid windows
     - 986 ps
     - 800 ps
   * - falling capture flop to FIFO entry, at 55% duty
     - 1607 ps
     - 1440 ps

Because the window is fixed around the edge, a capture flop sees the same
window at both grades: 400 ps ahead of its edge less 100 ps of setup
uncertainty, and 400 ps after it less 10 ps of hold uncertainty. The flop's
own setup and hold times and the difference between the lane clock's
insertion and the data path come off these as before, so the lane clock
trees and the data paths to the capture flops need nothing new. What
shrinks is the half-cycle path from the falling capture flops to the FIFO
entries, which at 55% duty has 1440 ps instead of 1607 ps. The partition
constraints add 5% of the ``lclk`` period to the entries' setup
uncertainty for it (160 ps at this grade), so it is timed at its worst.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port other than the lanes is registered beside its pin, and
the top's end of each transfer is a register too. A transfer has one
``cclk`` cycle, less 27 ps of setup uncertainty and up to 100 ps of skew
between the top's tree and the partition's. The partition keeps enough for
its port register, which takes under 150 ps at SS with an input buffer and
the setup time, and the top gets the rest. The top's share is the input
delay of every partition input and the output delay of every partition
output.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - 1.12 GHz
     - 1.25 GHz
   * - ``cclk`` period
     - 893 ps
     - 800 ps
   * - less uncertainty and skew between the levels
     - 766 ps
     - 673 ps
   * - kept by the partition
     - 216 ps
     - 193 ps
   * - given to the top, each way
     - 550 ps
     - 480 ps

At 1.12 GHz the top's 550 ps carries ``frame_slot`` across the 385 um strip
from the west end to ``u_chan3``. At 1.25 GHz the port register still needs
its 150 ps, so we take only 23 ps from the partition, which keeps 43 ps over
its register, and the other 70 ps from the top. The top's longest
crossings fit in 480 ps: at 1.25 GHz the top passes sign-off with +51.4 ps
of setup slack and the flat timing of the whole block with +51.3 ps (run
012).

Latency at each grade
~~~~~~~~~~~~~~~~~~~~~

The latency is derived in ``cclk`` cycles. At both grades ``lclk`` is ``cclk``/4
with the same duty range, the pointer synchronizers have three stages, and
the pointer and FIFO-entry crossings are bounded by one cycle of the
grade's ``cclk``, so the derivations in Lane alignment (Latency in cycles)
and in Servo and weight reload hold unchanged. Only the times shrink.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Path
     - Cycles, edge to edge
     - 1.12 GHz, at the pins
     - 1.25 GHz, at the pins
   * - lane pin to output, worst track, gap in the measured slots
     - 21.2
     - 19.5 ns
     - 17.5 ns
   * - lane pin to output, worst track, no gap
     - 22.2
     - 20.4 ns
     - 18.3 ns
   * - lane pin to output, worst track, gap, one slot of early drift
     - 22.2
     - 20.4 ns
     - 18.3 ns
   * - lane pin to output, worst track, no gap, 0.15 cycle of early drift
     - 22.35
     - 20.5 ns
     - 18.4 ns
   * - lane pin to output, earliest track (edge to edge)
     - 13.8
     - 12.3 ns
     - 11.0 ns
   * - lane pin to output, allowed
     - 23
     - 20.5 ns
     - 18.4 ns
   * - servo offset to new weights, worst
     - 23
     - 20.5 ns
     - 18.4 ns
   * - servo offset to new weights, allowed
     - 24
     - 21.4 ns
     - 19.2 ns

When the measured slots leave no gap, the worst track has 0.15 cycle to
spare at the pins before any drift, and that spare is all the early drift
that the bound allows. No register can therefore be added anywhere between
the lane pins and the outputs. One more stage, for example after the
combiners' products, would make 23.85 cycles at the pins before any
drift. The grade's paths must
close inside the present stages. The servo reload has one cycle to spare.

RTL freeze
----------

The RTL is frozen at the commit "Capture tap: cap_valid stays known while
the capture selection is unknown" (6f9ae7d), with the outline above. From
then on coverage runs in CI, and a change of the RTL needs a reason from a
report, a review finding or a failing test.

Verification
------------

The testbench ``hayle_stc_tb`` drives the top's pins and checks every output
against the reference model in ``stc_model_pkg``. Each of the 16 lanes runs on
its own phase, set in sixteenths of a ``cclk`` cycle with an optional offset in
picoseconds and edge jitter, and the testbench has its own APB master and
servo source. A run is selected with ``+test=NAME`` and starts with all three
resets low together. The channel partition is tested where it stands, in all
four copies, by every run except ``acceptance``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - All 16 lanes with back-to-back servo transfers and weights from
       APB-loaded tables. Prints the throughput and the servo latency, and
       marks the window for power. Every run prints its worst lane latency
       in cycles, and sign-off judges the worst over all runs.
   * - ``phases``
     - 16 lane placements over every sixteenth of a cycle, with exact
       coincidence on ``cclk`` edges and 4 ps of jitter, each followed by two
       pulses of ``crst_n`` and two of ``lrst_n``. The frame and the latency
       in samples must not move.
   * - ``resets``
     - Each domain's reset alone in mid-traffic, with an access in the first
       ``pclk`` cycle after it. Requests pending at ``crst_n`` for both toggle
       parities and at ``prst_n``, a held low half across both resets, and
       lanes that drift by 0.6 cycle between resets. ``lrst_n`` swept over
       the window wait after a ``remeasure``.
   * - ``lane_stop``
     - A lane clock started late, ``lclk[0]`` stopped and restarted while the
       other 30 tracks and the servo run on, ``crst_n`` without it, and
       ``frame_ref`` missing and back in phase. Then lane clocks that start
       2.2 cycles after ``lrst_n`` ends, and lane clocks that stop while they
       measure after ``crst_n``. ``frame_ref`` re-phased by +1, +2 and -1
       cycles: every track drops, samples taken before the jump are right,
       and the lanes realign in one frame on new offsets.
   * - ``servo_edges``
     - Positions in bins 29 to 31, offset 4095 and tilts of +511 and -512 on
       tracks 0 and 31, then random positions in the upper bins.
       ``crst_n`` falling at 20 points of the cycle after ``servo_valid``
       rises.
   * - ``apb_collide``
     - Weight-bank reads and writes while reloads read the same banks,
       refused accesses, kept-offset writes and ``remeasure`` on aligned
       lanes, and capture writes against reads of the same buffer.
       ``prst_n`` falling at 10 points between a read's answering edge and
       the next.
   * - ``capture``
     - Captures in all four partitions at once, the track field of a busy
       partition, a restart of a busy partition and gaps from a lane reset.
   * - ``slot_edges``
     - Lanes in the middle of slot 3 and on the edges between slots 0 and 1
       and between slots 3 and 0 with per-edge jitter. Measured slots, window
       end and kept offsets before and after ``crst_n`` and ``lrst_n``.
       Lane groups 1.5 cycles apart whose slots lie two apart, and lanes at
       fixed half-cycle positions that decide a tie once early and once
       late.
   * - ``keep_rules``
     - Firmware writes to the kept offsets and the window end, a lane that
       drifts a whole cycle and keeps its offset, and lanes in all four slots
       (``no_gap``). A second ``remeasure`` and a cleared ``KEEP_OFFSET``
       field while lanes wait for the window, and a ``remeasure`` soon after
       both resets.
   * - ``test_mode``
     - ``test_mode`` high with the shift off, so that every reset comes
       straight from its pin.
   * - ``worst_latency``
     - Lanes in all four slots, window end 3 so that the latest lane has
       offset 7, then the early drift that the specification allows, slowly,
       and resets of each domain. Its lane latency is the worst that the
       block allows (Latency in cycles).
   * - ``acceptance``
     - Six lane placements, each through resets of each domain alone. One
       latency in samples on all 32 tracks, and every weight switch on all
       tracks in one frame. Top only.

In every cycle of every run the testbench checks the output tags, each valid
sample against the model with the weights in use, that ``out_data`` is 0 while
``out_valid`` is low, each track's latency in cycles and in samples, the servo
latency and the frame in which ``servo_ready`` rises, and every APB answer. It
also holds the design to the rules below, which follow from the lane
alignment described above.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Reason
   * - ``out_valid`` stays low for 48 cycles after ``crst_n`` or ``lrst_n``
       ends.
     - A measurement takes 16 write transitions at least 3 cycles apart.
   * - ``lrst_n`` alone leaves ``LANE_ERR`` clear.
     - The lane reset drops alignment at once, before a check can fail.
   * - A lane that has not finished a measurement since ``crst_n`` reads 0 in
       its ``LANE_PHASE`` field.
     - ``crst_n`` clears the status registers, and only a finished
       measurement writes the field.
   * - After ``crst_n`` alone, lanes whose rising edges fall in one ``cclk``
       cycle and that keep one offset send their first samples in one output
       frame.
     - They see the same transitions, measure alike and load in the same
       slot.
   * - A lane clock that starts before the third ``cclk`` edge after
       ``lrst_n`` ends aligns without a lane error.
     - The pointer synchronizer first samples the pointer at that edge, and
       the lane's first edge has cleared it by then.

At the last run of the bench and mutant checks, the partition's runs catch
all 30 mutants of its draw over all modules and all 20 in control logic. The
rules above were added for seven that had survived: the first stage of a
pointer synchronizer without its reset, a lane's ``cclk`` reset released one
cycle early or not clearing the alignment logic, ``read_valid`` inverted, a
measurement that ended after 12 transitions, a measured slot taken before the
last transition, and a lane state that passed through an unused code after
reset. At the top, on the release 1.3 RTL, 28 of 30 and 19 of 20 are
caught. Two of the three survivors are release 1.0's. One keeps a track's
shadow weights through ``crst_n`` (``stc_weights``, partition 1, track 2).
The top raises ``w_switch`` only after the reload has rewritten all eight
shadow sets of the partition, so the stale set never reaches an active set,
and only a bench of the partition alone could see it. The other loads
``sram_wdata`` in ``stc_core_regs`` in every cycle except the first cycle of
a command. The APB side holds ``req_wdata`` from the request until the
acknowledge, and both uses of ``sram_wdata`` fall in that time (a register
write in the cycle after the start, and a bank write at its grant), so the
value used is the same. The third is new: the capture buffer's SRAM model
writing whenever ``we_in`` is high, ``ce_in`` or not, which the clock gate
makes unreachable, since it passes no edge while ``ce`` is low.

``make mutant-proofs`` asks the model checker about each survivor, under the
interface page's rules for clocks and resets, with a planted change beside
each that must show a difference (``tests/cases/mutant_proofs`` gives the
cases and what each compares). In run 019 the shadow-weight mutant and the
SRAM-model mutant are proved equal at the top's pins, and every planted
change differs. The ``sram_wdata`` mutant is not decided: on the whole top
the search finds no difference up to step 168 and the unbounded proof gives
no answer, each in an hour, and on the register crossing alone, with the slices cut, it differs
only through a cut slice that holds a request for 44 cycles, which a real
slice does not. That trace also shows weakness R13-1 (design review): a
``crst_n`` pulse that falls between two ``pclk`` edges lets the ``cclk`` side
run a dropped SRAM command after its reset.

We found two weaknesses on the way. A stopped lane keeps its write pointer
until its next edge, because a lane reset without a clock cannot clear it. If
the clock comes back later than the third ``cclk`` edge after ``lrst_n`` ends,
the synchronizer passes the old pointer once, the lane fails one measurement
and sets ``LANE_ERR``, and then it aligns as usual without marking a stale
sample valid. Firmware that brings up a late lane should clear ``LANE_ERR``
once the lane is aligned, and the testbench checks only the clean case.
Second, three of the rules catch their mutants only in narrow timing. The
missing first-stage reset and the early release show only when a lane's first
edge falls between the second and third ``cclk`` edges after ``lrst_n`` ends,
which ``lane_stop`` sets up on purpose. The inverted ``read_valid`` and the
unused state code show only when ``crst_n`` ends in one slot of four, which
the runs with repeated core resets reach.

The checks that release 1.3 added, for its clock gates and for release 1.2's
function, are listed under Release 1.3 power recovery (Checks).

Spare cells and short core reset
--------------------------------

Both levels hold spare cells beside the control logic, so that a later fix
can be made in metal only. A weakness of the APB request crossing (design
review, R13-1) is fixed in the RTL. Release 1.4 made that fix as a
metal-only ECO that connected two spares of its top (Metal-only ECO below),
and since release 1.5 it is part of ``rtl/``, laid out with the rest.

Short core reset
~~~~~~~~~~~~~~~~

A core reset drops any APB request that is pending or in flight. After
``crst_n`` ends, the ``cclk`` side runs no request that was launched before
it, and no request runs more than once. A request that the ``cclk`` side
already ran before the reset may have taken effect, and the ``pclk`` side
ends that access with ``apb_slverr``.

Release 1.3 met that rule only for core resets that span a ``pclk`` edge.
The ``pclk`` side clears its request toggle with a synchronous reset, while
the ``cclk`` side's handshake reset synchronizer releases two ``cclk`` edges
after ``crst_n`` rises. A ``crst_n`` pulse of four ``cclk`` cycles that falls
between two ``pclk`` edges while a request waits therefore lets the ``cclk``
side leave reset with ``ack_toggle`` at 0 and the toggle still at 1, so it
runs the dropped command. At the next ``pclk`` edge the toggle clears to 0,
which the ``cclk`` side takes as a new request and runs the command again.

Two fixes fit the spare mix:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fix
     - Cells and wiring
     - New timing paths
   * - A spare flop with an asynchronous reset takes over ``req_toggle``,
       with ``apb_handshake_rst_n`` on its reset pin, so the toggle reads 0
       before any ``pclk`` edge
     - ``DFFASRHQNx1``, an inverter for its ``QN`` output, and a new sink on
       the ``pclk`` tree, joined to the nearest leaf by metal
     - a new launch flop into the ``cclk`` synchronizer, a recovery check
       and hold at FF on the flop's own ``pclk`` paths, and a new clock sink
       in the own clock check
   * - A NAND2 and an inverter hold the ``cclk`` side's handshake reset
       until the ``pclk`` side has left its own
     - ``NAND2x1`` and ``INVx1``, no clock pin
     - one reset path from ``u_apb_handshake_reset`` into the ``cclk``
       reset synchronizer, which already resynchronizes its release

We take the second. It uses two combinational spares, adds no register
and no clock sink, and leaves the scan chains and the clock trees as they
are. Its only new path ends on the asynchronous reset pins of a reset
synchronizer, whose release is resynchronized to ``cclk`` in any case, so
no setup or hold margin of either grade is spent on it. The ``cclk`` side's
handshake synchronizer now takes ``crst_n && prst_n && apb_handshake_rst_n``.
The ``pclk`` side's handshake reset is asserted at once by the same pins and
is released two ``pclk`` edges after they rise. Release 1.4 cleared
``req_toggle`` at the first of those edges. Release 1.5 keeps the toggle
and lets the ``cclk`` side take it as it stands until it leaves reset (APB
crossing). Either way the ``cclk`` side leaves reset with nothing to run. With ``test_mode`` high the pclk side's
synchronizer passes its input straight through, so the ``cclk`` side again
takes the pins alone.

The ``cclk`` side now waits for the ``pclk`` side's release, two ``pclk``
edges after the pins rise, but ``core_ready`` still rises at the fourth
``pclk`` edge after the release, as in release 1.3. The ``cclk`` side sets
``core_up`` within five ``cclk`` periods of the second edge, well before the
``pclk`` synchronizer samples it at the third (Interface of Hayle-STC, APB).
The locked testbench gives the same figures and lines on the patched RTL as
on release 1.3's. A reset of ``prst_n`` alone already reset both ends of the
handshake, and behaves as before.

Spare cells
~~~~~~~~~~~

Every spare cluster holds one fixed mix, chosen so that the usual small
fixes (an inverted or gated enable, a mux, a compare bit, a held or reset
register) can be built from one or two clusters:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Count
     - Input ties
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - low
   * - ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``,
       ``XOR2x1`` (RVT)
     - 1 each
     - low
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 1
     - ``D`` and ``CLK`` low
   * - ``DFFASRHQNx1_ASAP7_75t_R``
     - 1
     - ``D`` and ``CLK`` low, ``SETN`` and ``RESETN`` high
   * - ``TIELOx1``, ``TIEHIx1`` (RVT)
     - 1 each
     - the cluster's ties

The flow places the clusters after global placement
(``flow/scripts/spare_cells.tcl``), after the scan chains are stitched, so
no spare is in a chain. A cluster goes first to the mean place of each group
of control registers that the level names (``SPARE_ANCHORS``), and then to
the register group farthest from every cluster, until the level has its
count. A register group is every flop of one module instance. In the
partition the clusters sit beside each lane's alignment and each combiner's
control, and every register group must have a cluster within 15 um
(``SPARE_REACH``). Placement aims at 14 um (``SPARE_PLACE_REACH``), because
legalization, the tree and repair move the registers after the clusters
stand; that takes five more clusters at either grade. In the top they sit beside
the handshake reset synchronizers (two clusters, at the west edge), the
request crossing, the APB interface, the servo input and each slice's
reload control, and three go to the groups left farthest away. Detailed
placement then legalizes them beside the logic that they serve. The
combinational spares and the ties are ``dont_touch``, so that repair never
takes them. The flops are not, because the tree builder stops on a
``dont_touch`` flop, and their tied clock pins keep them off every tree.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (run 020)
     - Partition
     - Top
     - Block
   * - Clusters
     - 10
     - 12
     - 52
   * - Spares and ties
     - 100 and 20
     - 120 and 24
     - 520 and 104
   * - Share of the level's synthesized cells
     - 1.2%
     - 1.0%
     -
   * - Area
     - 15.6 um2
     - 18.7 um2
     - 81.1 um2
   * - Leakage
     - 0.014 uW (TT)
     - 0.19 uW (SS)
     - under 0.3 uW
   * - Cell area of the routed level, with and without spares (1.12 GHz)
     - 2,304 and 2,288 um2 (67.3% and 66.8% of the outline)
     - 3,130 and 3,112 um2
     -

The partition's utilization target of 58% is measured as before, on the
synthesized netlist at the floorplan against the frozen outline, so the
spares do not change it (Floorplan). The pictures of both levels with
every spare framed are in ``runs/pictures`` (``*_spares.png``), made by
``make spare-pictures``.

Metal-only ECO
~~~~~~~~~~~~~~

In release 1.4 (commit d65ecc7, whose ``make eco`` still builds it) the fix
was made on the routed base top of each grade by a scripted stage
(``make eco``), which changes wires and vias only:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Changed net
     - Change
   * - ``handshake_in_n``
     - loses the ``RESETN`` pins of both stages of
       ``u_core_handshake_reset`` and its ``u_pin_gate`` input, and gains
       the spare NAND2's ``A``
   * - ``apb_handshake_rst_n``
     - gains the spare NAND2's ``B``
   * - ``core_handshake_in``
     - new, from the NAND2 to the spare inverter
   * - ``core_handshake_in_n``
     - new, from the inverter to the three pins that ``handshake_in_n``
       lost
   * - the cluster's low tie net
     - loses the inputs of the two spares

The NAND2 and the inverter are the free pair of the cluster nearest
``u_core_handshake_reset`` (``spare_00_handshake`` at both grades). So the
ECO adds, moves and removes no cell and reroutes exactly these five nets,
which are the goals of the ECO configurations. The changed nets are routed
in a session of their own from the patched DEF, with every other net held
as special wiring and M5 as their top layer, and their wiring is spliced
into the patched DEF, because the router on the routed database moves
neighbours and the ``cclk`` trunk (design review, S1). The ECO
configurations (``hayle_stc_eco``, ``hayle_stc_1250_eco``) hold the base's
ports, pins, pin order, outline, cells and fill, and V5 and every layer
above it.

The new path runs from ``u_apb_handshake_reset.stage2`` in ``pclk`` through
the two spares into the reset pins of the ``cclk`` synchronizer. The ECO's
own mode constraints bound it to one ``cclk`` period with
``set_max_delay -ignore_clock_latency`` and cut its removal check, both
found by a query on the spares (design review, S2). The equivalence
reference is the base's synthesized netlist with the same edit and the two
spares, and the ``rtl`` check holds the ECO netlist to the patched RTL
(design review, S3).

Release 1.3 power recovery
--------------------------

Release 1.3 keeps release 1.2's function, pins, pin order, outline, port
budgets, latency and throughput at both grades, and lowers the block's
power. Release 1.2's rounding and ``ID`` are part of ``rtl/`` and
``model/``, so release 1.3 applies no patch. Both levels are laid out again
at both grades from the new RTL, with the same floorplan, pin and
power-grid scripts. Release 1.2 itself is built from its own commit
(Release 1.2).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The table splits the power of the release 1.2 layouts on the workload at SS
by group, as the sign-off command counts it. It was made by
``scripts/power_breakdown.py`` from the power check's figures and its table
of instances, in a power-only sign-off run of the release 1.2 layouts of
both levels rebuilt from commit 9f42137 (run 016). A partition counts four
times. Figures are in mW.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Group
     - 1.12 GHz
     - 1.25 GHz
   * - 8 weight banks, clock pin and inputs (internal)
     - 24.10
     - 26.90
   * - 4 capture buffers, clock pin and inputs (internal)
     - 12.05
     - 13.45
   * - 12 SRAMs, leakage
     - 1.55
     - 1.55
   * - Top clock network (trunk, tree and SRAM clock buffers)
     - 2.28
     - 2.48
   * - Top registers: interpolators (1,360 flops)
     - 1.52
     - 1.69
   * - Top registers: the rest of the slices (1,128 flops)
     - 1.21
     - 1.35
   * - Top registers: APB, servo, frame, outputs (705 flops)
     - 0.63
     - 0.70
   * - Top combinational logic and repair buffers
     - 0.70
     - 0.87
   * - Partitions: clock network
     - 3.02
     - 3.22
   * - Partitions: registers (including their clock pins)
     - 7.04
     - 7.88
   * - Partitions: combinational logic and clock gates
     - 2.16
     - 2.36
   * - Block
     - 56.27
     - 62.46

Of the block's power 3.3% is leakage, 9.4% switching of nets and the rest
internal power of cells. Two thirds of the block is the SRAMs' clock pins:
the SRAM Liberty charges 1.345 pJ on each clock edge, 2.69 pJ a cycle,
whether ``ce_in`` is high or not, and every macro is clocked in every cycle.
Yet the capture buffers are never accessed in the workload, and the banks
only while a reload walks its slice: eight cycles of every servo transfer,
one transfer every 19 to 24 cycles with back-to-back updates. Among the
rest, the interpolators' 1,360 flops are the largest register group of the
top, and they load nothing but reload words. Release 1.3 gates these two
groups.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper clocks its macro through its own ``stc_icg``. The gate's
enable is the registered ``ce`` that the macro samples at the same edge.
``ce`` changes right after a rising edge, the gate's latch takes it while
the clock is low, and the next rising edge passes only when it is high. No
cycle is added, and every access finds its gate open. ``test_en`` is
``scan_en``, as at the other gates, so every macro is clocked in scan
shift. Placement and tapping are described under Floorplan and Clocks.

Two assertions in the wrapper check the gate at each falling edge of the
clock:

- If ``ce`` was high at the last rising edge, the macro's clock rose there.
- If ``ce`` was low and ``test_en`` was low at both falling edges around
  that rising edge, the macro's clock stayed low.

``test_en`` comes from a port that may change at either edge, and the
gate's latch sees it while the clock is low, which is why the second
assertion looks at both falling edges. Both assertions are off while the
core reset is asserted (the wrapper's ``rst_n`` port is read by them
alone), because from a random start state, as in sign-off's gate-level
runs, a gate and its enable hold no access until the reset has acted. They
are checked in every bench run in which the wrappers are RTL.

Read data of an idle macro. In release 1.2 the macro was clocked with
``ce_in`` low, and the SRAM model drives unknown read data after such an
edge. Now an idle macro sees no edge and keeps the word of its last access
on ``rd_out``. Nothing reads a macro's output outside the cycle after its
access. The interpolator's first stage loads the banks' outputs only with
``read_valid[1]``, in the cycle after a reload read (in release 1.2 it
loaded them in every cycle, but its results reached the reload port only
with ``wl_valid``), and ``sram_rdata`` loads only two edges after a
firmware grant. The rule is therefore that read data is valid only in the
cycle after an access, in both releases, and the outputs at the pins do
not change.

Interpolator gates
~~~~~~~~~~~~~~~~~~

Each slice's interpolator has three register stages: the difference and the
lower weight right behind the SRAM outputs, the product with the fraction,
and the rounded result that drives ``wl_data``. Their 1,360 flops drew
1.52 mW at 1.12 GHz and 1.69 mW at 1.25 GHz in release 1.2 (run 016). In
release 1.3 each stage is clocked through its own ``stc_icg``, enabled by
the stage's own next load: ``read_valid[1]`` for the first stage,
``read_valid[2]`` for the second and ``read_valid[3]`` for the result.
Between reloads the stages hold their last word. The partition takes
``wl_data`` only with ``wl_valid``, so it sees no difference.

The bank address, ``ce`` and ``we`` registers, every valid bit and
everything that APB uses stay on their present enables. Firmware loads the
banks through them before the first servo transfer, and a gated address or
``ce`` would lose those writes or leave an SRAM gate open for good (design
review, P1). No other group is gated.

Expected power
~~~~~~~~~~~~~~

A bank is clocked in the cycles that it is read or written. In the workload
each transfer reads both banks of every slice for eight cycles, and the
transfers follow every 19 to 24 cycles, so a bank is clocked in about 40%
of the cycles (33 to 42%). The capture buffers are not clocked at all.
At 1.12 GHz a bank then draws 0.40 x 3.01 + 0.13 = 1.33 mW and a capture
buffer its leakage, 0.13 mW, so the 12 macros draw about 11.2 mW instead
of 37.7 mW. The gates and their pin buffers replace the copies of leaf
buffers that clocked the macros before (0.17 mW), at about the same cost.
With the top's other cells (6.3 mW) and the partitions (12.2 mW) unchanged,
the block is expected near 29.8 mW at 1.12 GHz. At 1.25 GHz the same
count gives 8 x (0.40 x 3.36 + 0.13) + 4 x 0.13 + 7.1 + 13.5 = 32.9 mW.
The targets are 36.0 and 40.0 mW of ``block_power_mw`` (Power).

These figures were derived before the interpolator gates were added and
leave them out. The interpolators' stages are loaded in as many cycles as
the banks are clocked, so their gates can save at most about 60% of the
group's power, 0.9 mW at 1.12 GHz and 1.0 mW at 1.25 GHz, less the cost of
the 12 gates.

On the release 1.3 layouts the block draws 19.5 mW at 1.12 GHz and
21.1 mW at 1.25 GHz in run 018, and 19.5 and 21.3 mW in run 019, whose
clock tree has stronger leaf buffers (``block_power_mw``). Each run's
record gives the table by group again, and ``make power-breakdown`` makes it
from any pair of sign-off runs.

Checks
~~~~~~

Release 1.3 adds these checks. Planted faults are named by their folder
under ``tests/cases``, whose README describes them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 38 22

   * - Check
     - Run by
     - What it holds
     - Planted faults
   * - SRAM gate assertions
     - every bench run with the wrappers in RTL: sign-off's bench, the
       partition's gate-level runs and the directed case on ``rtl/``
     - the two properties of each SRAM wrapper (SRAM clock gates)
     - ``sram_gate_faults``, as ``[[fault]]`` entries of both top
       configurations: a gate that closes on odd-word accesses, and a
       capture buffer's gate left open. The bench must fail on each.
   * - SRAM gate proof
     - ``make sram-gate-proof`` (CI)
     - both properties of both wrappers, proved unbounded by SymbiYosys,
       and the gate's simulation model proved equal to the library cell by
       the equivalence tool
     - ``sram_gate_proof``: a bank gate that opens a cycle late, a buffer
       gate tied open, a gate model whose latch is open while the clock is
       high (``make test-sram-gate-proof``)
   * - RTL equivalence
     - ``make rtl-equivalence`` (CI)
     - the release 1.3 RTL with every clock gate held open (the gate
       wrapper's test enable tied high) equal to release 1.2's patched RTL
       at the top's outputs and the pins of the macros and partitions. Only
       a complete proof passes. With the SRAM gates alone it compared 1,643
       points. The partitions are boxes, and the job stops unless their RTL
       is release 1.2's text.
     - ``rtl_equivalence``: gates that follow their enables, and two bank
       address bits swapped (``make test-rtl-equivalence``)
   * - Directed rounding case
     - ``make directed`` on ``rtl/`` (CI), ``make directed-netlist`` on the
       routed netlists of both levels (``make signoff``)
     - ties, saturation and ``ID`` of release 1.2, with the top's bench
       driving and checking all four partitions
     - ``round_saturate``: release 1.1's rounding and ``ID`` in the RTL, a
       lost carry in the partition netlist, and swapped output bits in the
       partition and top netlists
   * - Views against release 1.2
     - ``make check-views``
     - outline, every pin's direction, layer and shapes, and the pin order
       of each level, against ``release_1_2_views`` (written by
       ``make pin-reference`` from release 1.2's views of both grades)
     - ``views_faults``: six faults of the reference and a missing
       reference
   * - Scan shift of the top
     - ``make check-scan``
     - the top's chains shifted through the partitions' routed netlists in
       all four places, with the partition's traced chains joined into the
       top's trace
     - ``scan_faults``: a partition flop skipped, which the earlier fixed
       stand-in of the partition could not show
   * - Clock figures
     - ``make check-clocks``
     - ``cclk`` insertion and skew over the registers and the 12 SRAM clock
       pins together. The top fails unless it finds 12 such pins.
     -
   * - Flat timing
     - ``make check-flat-timing``
     - also prints the SRAM clock arrivals and the worst setup and hold
       over the SRAM input pins, and fails unless it finds 12 clock pins
       and some inputs
     -
   * - Power by group
     - ``make power-breakdown`` (``make signoff``)
     - the table of Where the power goes, from the sign-off runs of both
       levels. It fails when the top's instances and the allowance do not
       add up to sign-off's figure.
     -
   * - Mutant proofs
     - ``make mutant-proofs``; CI runs the six cases with an answer
     - each surviving mutant of the top equal to the design at the top's
       pins (or at the registers that read the mutated one) under the
       interface page's clock and reset rules, by register
       correspondence, a bounded search and PDR; no answer passes neither
       way
     - ``mutant_proofs``: a planted change beside each mutant that must
       differ

The clock figures, flat timing and power table have no planted fault for
what release 1.3 added to them.
The clock figures and flat timing keep the planted faults that they had
before.

Release 1.2
-----------

Release 1.2 changed the output samples in two ways that the detectors asked
for. Ties round to even, because rounding them upward gives every output a
mean bias of +1/32 LSB when the dropped bits are evenly spread, and the
detectors' DC restore loop reads that as a baseline shift. The clamp stops
at -127, because the detectors take -128 as their erasure mark. ``ID``
moved from 0x5354_4301 to 0x5354_4302, so that firmware can tell a part
that never sends -128 from one that can. Pins, outline, latency and
throughput stayed as in release 1.1 at both speed grades.

The change was made as an ECO on the routed layouts of release 1.1 at both
grades, with release 1.1's RTL, model and layout scripts left as they were.
A patch changed the combiner, the APB slave's ``ID`` and the reference
model in a copy. A script on the released final databases added 22 cells to
each combiner (the flag register ``total_fraction_zero``, the adders that
form it and the new next value of ``out_data[0]``) and 12 cells at the top
for the ``ID`` read, without moving a start cell. Each flag joined the
chain of the nearest scan flop, so partition chains 1 and 2 grew to 586
flops. The ECO had sign-off configurations of its own, with a ``[frozen]``
table and goals for the cells and nets that it changed, which gave SIGNOFF
PASS at both levels and grades (run 014).

Release 1.3 has release 1.2's function in its RTL (``stc_combiner``,
``stc_apb_if``) and its model, so the ECO's patch, scripts and
configurations are not part of it. Release 1.2 is built from its own
commit, c67f427. In a checkout of that commit ``make signoff`` and
``make signoff GRADE=1250`` rebuild release 1.1, apply the ECO and sign off
both, as run 015 did with every sign-off figure of run 014. The ECO's edit,
layouts and checks are recorded in runs 014 and 015 and in the design
review (Release 1.2 ECO).

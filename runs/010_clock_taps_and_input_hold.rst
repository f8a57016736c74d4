Run 010: slice taps and the inputs' hold
========================================

Two findings on the release 1.0 hand-off concerned the top's clock and its hold repair.
We put the fix of each into one run of both grades, built from global
placement on with the same netlists as run 009.

Slice taps
----------

The trunk hung every ``cclk`` sink on the tap of the slice under which it
was placed. A slice's logic that the placer spreads past a tap boundary then
has its registers on two taps. In release 1.0 the worst path of the top,
``g_slice[2].u_slice.term[1]`` to ``term[15]``, was launched from
``cclk_tap_1`` (425 ps) and captured from ``cclk_tap_2`` (383 ps), so 42 ps
of skew fell against it. Now every sink of ``g_slice[N]`` hangs on tap N,
wherever it lies, and only the common logic, the output registers and the
partitions' clock pins go by position. The launch and capture clocks of that
path now agree within 2 ps.

The design review of the change (Design review, C1) found that
each SRAM was still clocked beside the nearest register of any slice, which
put slice 2's capture buffer on tap 3. That is fixed in run 011.

Hold on the cclk inputs
-----------------------

``frame_ref`` carried six hold buffers (about 220 ps at SS) into
``u_frame.ref_seen``, and the servo inputs were alike. The finding supposed
that the capture flop clocks before the mean arrival that sign-off counts the
budgets from. It clocks after it: 249.9 against 244.9 ps at FF and 406.7
against 395.5 ps at SS on the release layout, so the path needs about 41 ps
of hold delay at FF and three of the six buffers were needed. We timed the
release layout again one corner at a time, the way sign-off does, and found
two causes for the other three.

- The flow reads its constraints again after the tree, and picked the
  register nearest the mean arrival as each budget's reference pin. The
  router's timer there does not take the SRAMs for macros, so it picked the
  SRAM clock pin ``g_slice[3].u_slice.u_buffer.u_macro/clk``, which sign-off
  never does. That cost 3.9 ps of hold on ``frame_ref`` at FF. The
  constraints are now read before the SRAM clock pins rejoin the tree.
- Hold repair padded ends that already met its 10 ps margin: at global route
  it found 21 ends under the margin (worst +4.1 ps) and still inserted 398
  buffers, two of them (28 ps at FF) on ``frame_ref``, which read +14.9 ps
  without them. Every repair of the flow now keeps nothing in hand past the
  margin (``tools/flow_hooks.tcl``).

Results
-------

Sign-off's slack check (``--only slack,electrical,clocks``) on the routed
top of each grade, with its partition rebuilt under the same changes:

.. list-table::
   :header-rows: 1

   * - Top
     - Run 009 setup (SS)
     - Run 009 hold (FF)
     - Run 010 setup (SS)
     - Run 010 hold (FF)
   * - 1.25 GHz
     - +32.5 ps (``term``)
     - +3.8 ps (``servo_offset[9]``)
     - +16.9 ps (``product_held``)
     - +8.9 ps (SRAM write data)
   * - 1.12 GHz
     - +42.6 ps (run 007)
     - +12.4 ps (run 007)
     - +50.9 ps (``product_held``)
     - +8.7 ps (SRAM write data)

The inputs' hold now reads alike in the flow and at sign-off, and no servo
input or ``frame_ref`` is among the worst hold paths. The ``term`` paths
left the top of the list. The flow's own figure after the ECO was +13.2 ps
at 1.25 GHz against sign-off's +16.9, and +46.2 against +50.9 at 1.12 GHz.

What got worse is the setup of the 1.25 GHz top, whose worst paths are now
the interpolators' multiplies into ``product_held``. They had met the repair
target after the tree (+25.1 ps) and lost it in routing. With no setup
margin the repair stops at zero, so run 011 gives it one.

The partition of the 1.25 GHz grade ended hold repair at 13.1 ps against its
15 ps margin once padding stopped, after the ECO's incremental route. Flat
timing reads hold inside a partition 4 to 6 ps worse, which still leaves
about 7 ps.

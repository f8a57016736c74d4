Run 023: release 1.5 layouts
============================

Both levels were laid out again at both grades from the release 1.5 RTL,
with four threads a layout and ``--only`` sign-off runs between layouts. The
partition closed on the first layout at both grades and did not change
after it. The top took four more layouts, each for one cause below.

First top layout
----------------

Synthesis of the top stopped (exit 2) on two constraint lines that named
nothing: the read data crossing ended on ``*u_apb_if*apb_rdata*/D``, and
the APB outputs are no longer registers of that name, because ``apb_ready``
is now gated by the reset after its register ``ready``. The crossing now
ends on ``read_data``, and the reset's assertion gets a bound of one
``pclk`` period to ``apb_ready`` (its output delay takes half).

Second top layout: removal check of the handshake reset
-------------------------------------------------------

The flow's report of the routed 1.12 GHz top showed hold at FF of
-73.2 ps::

   u_core_handshake_reset.stage1$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  294.1  220.9  -73.2 (VIOLATED)
   u_core_handshake_reset.stage2$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  294.1  221.0  -73.1 (VIOLATED)

With release 1.4's fix in the RTL, the ``pclk`` handshake reset synchronizer
holds the ``cclk`` one in reset, and its release is a removal check from
``pclk`` into ``cclk``. Release 1.4 bounded that path in its ECO's own
constraints. The top's constraints now bound it like the reset pins (one
``cclk`` cycle) and cut its removal check, because the ``cclk`` synchronizer
takes the release anyway, and the sign-off configurations list it as a
reset crossing. After that the top met setup and hold in the flow at both
grades.

Third top layout: a re-phase clears the kept offsets
----------------------------------------------------

The design review of release 1.5 (R15-2, R15-4) led to two RTL changes of
the top: a re-phase clears the kept offsets and window, and only
``apb_ready`` is gated by the APB reset. The partition did not change. The
top's sign-off slack and electrical checks then passed at both grades, but
the clock check failed at 1.25 GHz::

   FAIL  clocks       15 of 16 items passed, 653 s
           fail port_skew/func/SS/cclk: 0.042064 ns (at most 0.04), g_slice[0].u_slice.u_interp.g_weight[6].difference[3]$_DFF_P_/CLK at 0.3793, mean 0.4214; 7 of 124 port registers over

The register heads a scan chain, so ``scan_in`` makes it a port register,
and it sits behind an interpolator's clock gate whose branch arrives early.

Fourth and fifth top layouts: clock buffers of early port registers
-------------------------------------------------------------------

The routed-database repair now puts up to two ``BUFx2`` before the clock pin
of any ``cclk`` port register more than 3.5% of the period before the mean
(``flow/scripts/port_register_skew.tcl``). The first try put the buffers in
after the hold repair and found port registers from every input, the free
``scan_en`` among them, so it counted 3,094 registers, added 290 and 427
buffers and left hold at -20.8 ps (SS) and -15.1 ps (FF) at 1.12 GHz. The
script now leaves out the scan enable, test mode and resets, as sign-off
holds them, and runs before the repairs: 126 and 124 port registers, 6 and
7 buffers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Top, flow's report
     - setup SS
     - hold FF
     - port registers
     - clock buffers
   * - 1.12 GHz, before
     - +55.1 ps
     - +10.3 ps
     - 126
     - 0
   * - 1.12 GHz, after
     - +68.4 ps
     - +8.8 ps
     - 126
     - 6
   * - 1.25 GHz, before
     - +40.5 ps
     - +3.1 ps
     - 124
     - 0
   * - 1.25 GHz, after
     - +30.0 ps
     - -3.4 ps (servo input)
     - 124
     - 7

Sign-off's slack, clock and electrical checks passed on the last layouts at
both grades: setup +74.4 and +40.4 ps, hold at FF +6.7 and +2.5 ps, port
register skew 39.4 ps (at most 44.6) and 34.1 ps (at most 40.0). The hold
miss of 3.4 ps that the flow reports for a servo input at 1.25 GHz is not
seen by sign-off, whose worst hold at FF is +2.5 ps.

Half-cycle measurement and latency at the pins
----------------------------------------------

``scripts/half_cycle_paths.tcl`` on the partition's layouts (1.12 GHz with
its sign-off parasitics, 1.25 GHz with the flow's extraction) and
``scripts/top_pin_delays.tcl`` on the tops' sign-off runs gave at SS:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 1.12 GHz
     - 1.25 GHz
   * - pointer at the rising and falling first stage, largest difference
     - 0.1 ps
     - 29.1 ps
   * - clock edges at the two first stages, largest difference
     - 5.5 ps
     - 4.5 ps
   * - pointer arrival at the first stages from the partition's lane clock pin
     - 224.4 to 249.3 ps
     - 198.0 to 238.5 ps
   * - first stages' clock from the partition's ``cclk`` pin
     - 155.6 to 158.8 ps
     - 157.2 to 162.2 ps
   * - ``cclk`` at the partitions' pins from the top's pin
     - 240.3 to 290.4 ps
     - 242.5 to 291.9 ps
   * - latest output pin after a ``cclk`` edge at the pin
     - 698.9 ps
     - 675.1 ps

The lane clocks reach the partitions' pins within 10 ps of the top's pins.
The least lead of a pointer over its sampling edge is therefore 137 ps and
153 ps, and the pins add at most 562 ps (0.63 cycle) and 522 ps
(0.65 cycle) to the edge-to-edge latency. The specification (Latency in
cycles) takes the allowed early drift without a gap, 0.15 cycle, from
these. The lanes' pointer arrival against their sampling edges spreads by
43 ps and 59 ps.

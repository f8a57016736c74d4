Run 025: APB crossing mend, partition area, and a clean-checkout run
====================================================================

The top's APB crossing was changed so that only ``core_seen`` samples the
asynchronous fall of ``core_ready`` and no reset changes the request toggle
between edges (design review, R15-12 and R15-13). The reset bounds of
``servo_ready`` and ``apb_ready`` now keep the clock latency. The partition
lost 40 registers to five changes proved equal at its pins (``make
partition-area-proof``, PDR in 280 s). Both levels were laid out again at
both grades in the working build, then from a clean checkout of 68ca766
with ``make signoff SIGNOFF_ARGS=--record`` and ``make signoff GRADE=1250
SIGNOFF_ARGS=--record`` side by side.

Standalone SDC of the top
-------------------------

Run 024's miss came from the bound ``set_max_delay -ignore_clock_latency``
from the reset pins to ``apb_ready``. Sign-off dropped the latency of the
port's reference register from the output delay under that option, while the
standalone SDC carries the budget already resolved, so the shift mode's
path delay group read 127 ps apart at SS::

   path delay     shift SS     setup     4483.1     4610.2    127.1   (run 024)
   path delay     shift SS     setup     9106.3     9106.3      0.0   (this run)

Both bounds to the gated outputs now keep the latency, which is what their
output delays count from.

Partition utilization at the floorplan
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - 1.12 GHz
     - 1.25 GHz
   * - release 1.5, first commit (run 024)
     - 59.1% (2,024.9 um2)
     - 59.7% (2,044.9 um2)
   * - with the five changes (attempt 1)
     - 58.5% (2,001.6 um2)
     - 59.4% (2,032.5 um2)

The limit of the own bar is 2,020.2 um2. At 1.25 GHz the synthesis sizes
the same RTL about 28 um2 larger, most of it in the multipliers. A second
attempt, measured by synthesis only and not laid out, merges the lanes'
``cclk`` reset synchronizers and holds the weight and sample mux registers
as their complement; it projects to 58.7% at 1.25 GHz and was proved equal
to release 1.5 at the partition's pins, but its proof took 3,516 s of PDR
against the 1,500 s that the target allows.

Results of the clean checkout
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``stc_channel``
     - ``hayle_stc``
     - ``stc_channel_1250``
     - ``hayle_stc_1250``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS
     - +78.6 ps
     - +70.2 ps
     - +67.0 ps
     - +21.8 ps
   * - Hold at FF
     - +14.0 ps
     - +8.9 ps
     - +14.1 ps
     - +8.3 ps
   * - Synthesized cells
     - 9,628
     - 13,777
     - 9,948
     - 14,101
   * - Block power
     -
     - 19.66 mW
     -
     - 21.54 mW

Own checks: 23 of 23 passed at 1.12 GHz. At 1.25 GHz the floorplan check
of the partition failed::

   FAIL 4 register groups farther than 15 um from every spare cluster:
   g_lane[0].u_rx.g_entry[0] 15.0 um, g_lane[0].u_rx.g_entry[4] 15.7 um,
   g_lane[0].u_rx.g_entry[5] 15.6 um, g_lane[0].u_rx.g_entry[7] 15.4 um

The clusters are placed after global placement so that every register
group has one within 15 um, and legalization, the tree and repair then moved
lane 0's FIFO entries up to 0.7 um further. Placement now aims at 14 um
(``SPARE_PLACE_REACH``), inside the plan's 15 um that the check holds, and
both levels were laid out again (run 026).

The mutant checks of these runs left survivors that earlier runs had also
left unanswered. The testbench gained cases for them, and the rest are
proved equal or listed (run 026).

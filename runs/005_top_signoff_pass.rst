Run 005: top grid rebuilt, sign-off passes at the top
=====================================================

The top was rebuilt from the floorplan with the grid that run 004 called
for (M6 straps 0.416 um wide, M7 and M8 at a 10.8 um pitch), on the
partition views of run 004. The extra M7 straps took about 7% more of M7's
tracks. Global routing ended with one overflowing track on one gcell edge,
and detailed routing was clean. Setup at SS came out better than in run 004,
because the rebuild placed and repaired afresh.

The whole ``signoff run signoff/hayle_stc.toml --record`` gave SIGNOFF PASS
(29 checks), and wrote the top's row of ``runs/signoff.csv``. Its excerpt is
``runs/signoff/hayle_stc_run005.txt``::

   PASS  ir           2 of 2 items passed, 482 s
   PASS  mutants      2 of 2 items passed, 1045 s
   SIGNOFF PASS hayle_stc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 004
     - Run 005
     - Limit
   * - setup slack, functional mode, SS
     - +28.3 ps
     - +42.6 ps
     - 0
   * - hold slack, FF
     - +13.1 ps
     - +12.4 ps
     - 0
   * - static IR drop, VDD and VSS
     - 3.27%, 2.78%
     - 1.82%, 1.64%
     - 2%
   * - power (workload, TT)
     - 92.0 mW
     - 92.0 mW
     -
   * - cell area (top level only)
     - 3,196 um2
     - 3,118 um2
     -
   * - signal wire length
     - 245.6 mm
     - 240.3 mm
     -
   * - flat timing, functional mode (own script)
     - +26.3 ps SS setup, +13.1 ps FF hold
     - +42.4 ps SS setup, +12.4 ps FF hold
     - 0
   * - ``cclk`` insertion and skew (own script)
     - 325 ps, 36 ps
     - 320 ps, 43 ps
     - 600 ps, 100 ps
   * - SLVT share of the top's cells (own script)
     - 5.2%
     - 6.8%
     - 35%

The own checks all passed on this layout: reset X, scan shift through the
8 and 40 chains, SLVT share, clock insertion and skew, and flat timing in
both modes at SS and FF. The hand-off views (``make views``) were written from
it, and their Liberty views give distinct clock-to-output delays per corner
(``out_data[0]`` at the smallest load: 551, 401 and 316 ps at SS, TT and FF).

Two mutants survived at the top and seven in the partition, within the
check's bars. They are being answered with better tests, after which both
levels are run again. The IR drop figure is an estimate: the SRAMs' power is
the 3 mW a macro that the requirements assume, and the supplies are taken as
ideal on the M9 straps.

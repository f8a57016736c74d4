Run 009: the 1.25 GHz grade laid out as the flow stood
======================================================

Before changing anything for speed we built both levels of the 1.25 GHz
grade (``make ... GRADE=1250``) with the RTL, scripts and settings of release
1.0, only the constraints being the grade's: 800 ps on ``cclk``, the lane
window's maximum at 1200 ps and the partition's port budgets at 480 ps. The
figures below are the flow's own reports at SS in the functional mode, then
sign-off's slack and clock checks (``--only slack,electrical,clocks``).

Timing against 800 ps, taken from the release's sign-off figures, had put
the partition near -34 ps and the top near -50 ps. Synthesis at 800 ps made
up most of that by itself. The partition's netlist grew by 1.7% (9,786
cells, 1,741 um2 against 9,468 and 1,713 um2) with a synthesis estimate of
-62 ps before any repair, against -58 ps for the released netlist at its own
period, and placement and the repair after the tree did the rest.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition setup
     - Top setup
     - Top hold (FF)
   * - placement
     - +65.9 ps
     - +13.9 ps
     - -11.7 ps (ideal clocks)
   * - clock tree
     - +26.5 ps
     - +19.9 ps
     - +10.1 ps
   * - global route
     - +28.6 ps
     - +20.3 ps
     - +8.9 ps
   * - routed, after the ECO
     - +39.6 ps
     - +28.1 ps
     - +7.9 ps
   * - sign-off slack check
     - +42.4 ps, hold +13.3 ps
     - +32.5 ps
     - +3.8 ps

Both levels closed, with no failing endpoint at any stage, no overflow and
no routing violation. Two things were wrong all the same.

The partition outline grew to 77.328 x 44.82 um. The floorplan script still
sized the outline from the synthesized area at 58%, as it had before the
RTL freeze, so the larger 800 ps netlist got two more rows. That breaks the
frozen die area that both grades' limits hold, and it moved every SRAM of
the top 0.54 um north, off the M4 tracks of its pins: global routing of the
top stopped with DRT-0073 on 1,404 SRAM pins. The outline is now a setting
(``CHANNEL_OUTLINE``), and the script reports the utilization in it instead
(58.6% at 800 ps, 57.8% at 1.12 GHz; the floorplan check allows 57 to 59%).
The table above is of the partition in the grown outline and the top built
on the frozen one.

In the top, sign-off's worst paths were the slice's ``term`` adder chain,
split between two clock taps in release 1.0 (``g_slice[1].u_slice.term[1]`` to ``term[14]``, +32.5 ps),
and its worst hold was on the servo inputs (``servo_offset[9]`` into
``u_servo_in.pin_offset[9]``, +3.8 ps), where the flow's own report after
the ECO read +7.9 ps. Those two views of the inputs' hold did not agree,
which is the release's surplus hold buffers on those inputs seen from the
other side. Run 010 takes both up.

Not run: the rest of sign-off on these layouts, the own checks and the
views. The partition's slack check ran on its grown outline.

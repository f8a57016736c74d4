Run 001: first placement of both levels
=======================================

The first full-size netlists were placed on the designed floorplan with
scan flops swapped in and the RTL's clock gates, at SS in the functional
mode (``make place``, commit of the layout flow).

The partition synthesized to 9,428 cells (3,681 registers), far below the
22,000 of the requirements' estimate. At 58% utilization, with the flops
counted at the area of their scan twins, its outline is 76.896 x 44.28 um
rather than the planned 94 x 54 um. The top synthesized to 13,477 cells. The
die came out at 354.24 x 95.04 um (3.73 to 1) with 11.664 um channels and a
47.52 um strip.

The first top layout missed by 117.7 ps. Two paths failed::

   scan_out[38]                          -117.7 ps   chain ended about 300 um from its pin
   u_even rd_out -> ... -> difference     -51.1 ps   six buffers across a 15 um slice

We changed the scan stitch to bands that run east and come back west, so
that each chain starts and ends near its pin, and widened every SRAM group
to a full partition pitch (the strip runs one channel past ``u_chan3``), so
that each slice has about 41 um of logic between its banks and its buffer.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - WNS (ps)
     - Cells
   * - hayle_stc
     - before
     - -117.7
     - n/a
   * - hayle_stc
     - after
     - +50.9
     - 19,732
   * - stc_channel
     - after
     - +116.7
     - 9,988

With the flow's constraints, which leave ``scan_en`` and ``test_mode`` free,
the top still showed -564 ps in its pclk and asynchronous groups: the test
pins had a budget against cclk only, so their launches into pclk flops and
into the reset bypass were timed across unrelated clocks with a 178.6 ps
window. The flow constraints now keep the reset bypass off and give
``scan_en`` a pclk budget with the cross-clock launches cut. That change has
not been laid out yet.

Not run: clock tree, routing, any sign-off check on these layouts.

.. image:: pictures/hayle_stc_place.png
   :width: 100%

Integration notes
=================

Hayle-STC is delivered as one hardened top, ``hayle_stc``, that contains four
copies of the hardened partition ``stc_channel``. The chip sees only the top.

Hand-off views
--------------

``make views`` builds the views below from a clean checkout, under
``build/hayle_stc/views`` (and ``build/stc_channel/views`` for the partition).
None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - Contents
   * - GDS
     - ``hayle_stc`` with the partitions and the SRAM abstracts merged
   * - LEF
     - abstract of ``hayle_stc`` (and of ``stc_channel`` for reference)
   * - Liberty
     - slow, typical and fast timing models, each written in its own
       session from the functional constraints without driving cells
   * - Netlist
     - the routed Verilog netlist of each level
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - ``func.sdc``, the functional constraints as the router wrote them from
       the routed top, with every port budget resolved to a number; and the
       source constraints ``hayle_stc_func.sdc`` and ``hayle_stc_shift.sdc``,
       each read ahead of ``hayle_stc.sdc``. The source files count port
       budgets from the mean clock arrival at the port registers through the
       sign-off command's SDC helper, so they need that command installed.

Pins
----

The pin order is fixed by the layout scripts and checked in CI:

- South edge: ``lclk[n]`` and ``lane_d[18n+17:18n]`` for lanes 0 to 15 from west
  to east, each lane under its receiver in partition ``n/4``, with the clock
  in the middle of its 18 data pins.
- North edge: ``out_valid``, ``out_tag`` and ``out_data`` of combiner 0 to 7 from
  west to east (tracks in order), each above the partition that drives it.
- West edge, in the strip: clocks, resets, ``frame_ref``, the servo, APB and
  test pins.

Power enters on the M8 and M9 mesh. M1 to M7 carry signals.

Clocks and resets
-----------------

``cclk`` and ``frame_ref`` come from the chip PLL, and ``frame_ref`` must be the
same divide-by-4 that locks the ADC lanes' clocks, because the frame phase is
taken from it. The lanes of a drive should arrive within two ``cclk`` cycles
of each other at the pins; the block then sends samples of one instant in
one output frame on every track (Interface of Hayle-STC, Latency). The three
resets are asynchronous and must be low together at power-up.

Bring-up
--------

Firmware loads the weight tables over APB before the first servo transfer,
because the tables are not reset. After power-up each lane measures its write
slot and the block picks a common read window; ``LANE_ALIGNED`` shows when
all lanes are aligned, about 100 frames after reset. The kept offsets then
survive core, lane and APB resets alone, so the latency stays the same until
both ``crst_n`` and ``prst_n`` are asserted together or firmware writes
``remeasure``. Where ``KEEP_CTRL.no_gap`` is set, the lanes are spread over the
whole frame, and firmware should write the window end that suits the drive.

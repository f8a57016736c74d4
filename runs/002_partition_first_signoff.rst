Run 002: first whole sign-off of the routed partition
=====================================================

The partition was taken through the clock tree, routing and the final
stage, and the whole ``signoff run signoff/stc_channel.toml`` was run on it
(about 7 minutes). Every check that judges the design itself passed: slack in
both modes at SS, TT and FF, clocks, electrical rules, crossings, structure,
equivalence with the RTL, routing, antennas, the grid, IR drop, DRC and LVS.
The run still ended FAIL, for three reasons that are not faults of the
layout::

   fail pending/*: nothing fails under the pending row stc_channel:antenna: remove the row
   fail synth/test=resets: ... word after a dropped write is 53eb1b7eeedb0d9e, neither ... nor ...
   fail final/test=test_mode: ... scan_out 004d9fc59b in RTL

The pending rows were written before the first layout and are now removed.
The two gate-level failures are faults of the testbench: the ``resets`` run
took the old value of a weight word from the simulator's start state (the
tables are undefined at power-up, and gate-level runs start from random
memories), and the ``test_mode`` run expected ``scan_out`` to be 0, which holds
only before the chains are stitched. Both are being fixed in the testbench.
``record`` waits for a run on the final layout with ``--record``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (sign-off command, SS unless named)
     - Value
     - Limit
   * - setup slack, functional mode
     - +52.7 ps
     - 0
   * - hold slack, FF
     - +14.5 ps
     - 0
   * - cclk latency at the registers, skew
     - 146 ps, 16.7 ps
     -
   * - lclk latency at the registers (lanes 0 to 3)
     - 116 to 121 ps
     -
   * - clock slew at TT
     - 29.7 ps
     - 60 ps
   * - static IR drop
     - 0.156% (1.09 mV)
     - 1%
   * - power (workload, TT)
     - 3.05 mW
     -
   * - cells (synthesized, placed)
     - 9,468, 12,877
     - 66,000 (1.5 x 44,000)
   * - utilization after routing
     - 67.5%
     -
   * - coverage, lines and branches
     - 98.1%, 97.4%
     - 90%
   * - DRC and router markers
     - 0 (14,007 stock markers)
     - 0

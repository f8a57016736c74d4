Run 011: setup margin in the repair, SRAMs on their slice's tap
===============================================================

Run 010 left the 1.25 GHz top at +16.9 ps of setup at sign-off. Its worst
paths, the interpolators' multiplies into ``product_held``, had met the
repair's target after the tree (+25.1 ps in the flow) and lost it in
routing, because the repair stops at zero slack. The partition had more
slack (+24.6 ps in the flow at 1.25 GHz), but it too was given back as
leakage by a repair that aims at zero.

Changes:

- The repair aims 40 ps past the setup target in the top and 50 ps in the
  partition (``SETUP_SLACK_MARGIN``). In the partition it reaches that by
  threshold voltage on the combiners' product paths, without adding area
  or a pipeline stage: the outline and its utilization do not change.
- Each SRAM is clocked beside the nearest register on its own slice's tap
  (finding C1 of the clock change's review). The tree log of both grades now
  puts every SRAM beside such a register.

Sign-off's slack, electrical and clocks checks on the routed layouts:

.. list-table::
   :header-rows: 1

   * - Level and grade
     - Setup (SS), run 010
     - Setup (SS), run 011
     - Hold (FF), run 011
     - Worst setup path, run 011
   * - partition, 1.25 GHz
     - +24.6 ps (flow)
     - +69.0 ps
     - +14.0 ps
     - combiner products
   * - partition, 1.12 GHz
     - +55.3 ps (flow)
     - +92.3 ps
     - +14.2 ps
     - combiner products
   * - top, 1.25 GHz
     - +16.9 ps
     - +51.4 ps
     - +6.5 ps
     - ``servo_tilt[4]`` into ``u_servo_in``
   * - top, 1.12 GHz
     - +50.9 ps
     - +73.3 ps
     - +8.4 ps
     - ``u_servo_in.reload_tilt[20]`` to ``g_slice[2].u_slice.term[15]``

Threshold voltage
-----------------

The mix of threshold voltages is set by slack after the clock tree.
Synthesis mixes all three by area, global placement swaps cells back to the
higher threshold where the ideal-clock slack allows, and the repair after the
tree swaps the cells of the paths under its target to LVT or SLVT. A swap
after placement alone would be undone, since the tree moves the product paths
by 15 to 40 ps. The cost was measured on the 1.25 GHz partition in two trial
builds with the frozen outline, at SS on their final databases:

.. list-table::
   :header-rows: 1

   * - Repair target
     - Setup
     - SLVT share
     - Leakage (SS)
   * - zero slack
     - +27.9 ps (sign-off)
     - 1.3%
     - 75.9 uW
   * - 50 ps past it
     - +64.6 ps (flow)
     - 2.8%
     - 88.9 uW

Per logic cell the leakage at SS is about 2 nW in RVT, 17 nW in LVT and 74 nW
in SLVT, so the margin costs about 13 uW a partition, 52 uW for the four,
against a block of about 56 mW. The SLVT shares of the signed-off layouts are
in run 012 and stay far under the specification's 35%.

Not run here: the rest of sign-off, the own checks and the views, which run
012 covers from a clean checkout.

Run 027: release 1.6 from a clean checkout, with the partition inside its utilization bar
==========================================================================================

A clean checkout of commit 3da7a7c, beside the locked limits, was built with
``make signoff SIGNOFF_ARGS=--record`` and ``make signoff GRADE=1250
SIGNOFF_ARGS=--record`` side by side (four threads a layout stage, eight a
sign-off run), in about 105 minutes. It carries the partition's second area
change: one ``cclk`` lane reset synchronizer a partition in place of one a
lane, and the combiners' mux registers held as their complement. The top's
RTL is release 1.5's. Every routed DEF equals the working build's, whose
pictures are in ``runs/pictures``. The runs wrote their figures to
``runs/signoff.csv``, so their ``record`` check was not applicable; every
other check applied, the lock among them.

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
     - +71.2 ps
     - +74.9 ps
     - +81.3 ps
     - +26.8 ps
   * - Hold at FF
     - +14.1 ps
     - +8.1 ps
     - +14.0 ps
     - +3.5 ps
   * - Synthesized cells
     - 9,322
     - 13,777
     - 9,542
     - 14,101
   * - Utilization at the floorplan
     - 58.0%
     -
     - 58.6%
     -
   * - Routed cell area
     - 2,313.1 um2
     - 3,137.1 um2
     - 2,328.3 um2
     - 3,134.4 um2
   * - Block power
     -
     - 19.63 mW
     -
     - 21.44 mW
   * - IR drop
     - 0.17%
     - 0.99%
     - 0.24%
     - 1.09%
   * - Port register skew (``cclk``, SS)
     - 7.0 ps
     - 28.6 ps
     - 5.7 ps
     - 23.3 ps
   * - Mutants (all, control)
     - 29 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Line coverage
     - 99.1%
     - 99.1%
     - 99.1%
     - 99.1%
   * - Worst lane latency in the bench
     - 22.34 cycles
     - 22.34 cycles
     - 22.34 cycles
     - 22.34 cycles

The utilization figures are the floorplan check's on this build's
floorplan DEFs (``scripts/check_floorplan.tcl`` with ``PART=utilization``),
run by hand after the build, because ``make signoff`` checks the final
layouts only; CI runs the same check on its own 1.12 GHz floorplan. Release
1.5 read 58.5% and 59.4%.

Own checks: 23 of 23 passed at each grade. The top's standalone SDC
correlates with sign-off in all 228 path groups to 0.0 ps at 1.12 GHz and
0.1 ps at 1.25 GHz. The partition holds 11 spare clusters at each grade,
and every register group has one within 12.5 um (1.12 GHz) and 12.3 um
(1.25 GHz). The directed rounding case gave 0 wrong outputs on both
grades' routed netlists (9,426 partition outputs; 29,000 and 29,048 top
outputs), and the short reset case passed on both grades' routed netlists.
The flat timing of the top with its four partitions gave functional setup
+71.2 ps and +26.7 ps at SS and hold +8.5 ps and +3.4 ps at FF. The
``cclk`` tree reaches 12,754 registers (24 fewer than release 1.5: two
flops of each of three removed synchronizers in each of four partitions)
with 471 ps and 61 ps of insertion and skew at 1.12 GHz, and 465 ps and
54 ps at 1.25 GHz with the SRAM clock pins counted.

The top's hold margin at FF at 1.25 GHz fell from +8.4 ps to +3.5 ps. The
worst path is the ``servo_offset[7]`` input into ``u_servo_in``, which
repair holds with three buffers; the top's RTL, constraints and scripts are
release 1.5's, so the change comes from the top's new layout on the new
partition views.

Surviving mutants. The partition's draw on the new RTL catches 29 of 30
and 19 of 20 at both grades. Its survivors are 5 (as before) and 101, the
same change of lane 1's ``measured_early`` load that release 1.5's draw
numbered 100; release 1.5's survivor 106 was in a per-lane alignment reset
synchronizer that no longer exists. ``make partition-mutant-proofs`` proves
both equal at the pins, and its planted faults differ. The top's draw and
survivors (4, 14, 19 and 96) are release 1.5's.

``make partition-area-proof`` proves the partition's RTL equal to release
1.5's first commit at the partition's pins in 362 s of PDR, and its planted
fault differs in frame 153 (``tests/cases/partition_area_proof``).

``make test-checks`` and ``make -k test-checks GRADE=1250`` were run on this
build afterwards. Every planted fault was caught at 1.12 GHz. At 1.25 GHz
every one was caught but ``spare_out_of_reach``: with the last spare
cluster removed, every register group of the placed partition still lies
within 14.0 um of another cluster, so the reach check rightly passes and the
target fails. A stronger fault, ``spare_clusters_removed`` (every cluster
but the first removed), added afterwards, leaves 67 and 66 register groups
out of reach on the placed partitions of the two grades and is caught at
both, by ``scripts/test_check_floorplan.sh`` run on this build's DEFs.

``signoff/make_signoff_run027.txt`` holds the excerpt.

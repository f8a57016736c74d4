Run 016: power of the release 1.2 layouts by group
==================================================

Before any change for release 1.3, a clean checkout of commit 9f42137 was
built with ``make eco`` and ``make eco GRADE=1250`` on this build machine, four
threads a stage, in about 15 minutes a grade. The final DEFs of all eight
layouts (release 1.1 and the release 1.2 ECO of both levels and grades) came
out with the SHA-256 sums that run 015 recorded, so these are release 1.2's
layouts.

The sign-off command's power check was then run alone on the ECO
configurations (``--only power``, and ``power,ir`` at the top), partition
first. ``scripts/power_breakdown.py`` split each result by group from the
check's table of instances. The whole tables are in ``power/`` beside this
file; the specification (Release 1.3 power recovery) gives the summary.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group (mW)
     - 1.12 GHz
     - 1.25 GHz
   * - 12 SRAMs
     - 37.72
     - 41.91
   * - of that, clock pins and inputs (internal)
     - 36.15
     - 40.34
   * - top clock network
     - 2.28
     - 2.48
   * - top registers (2,488 in the slices, 705 common)
     - 3.36
     - 3.74
   * - top combinational logic
     - 0.70
     - 0.87
   * - four partitions
     - 12.22
     - 13.46
   * - block
     - 56.27
     - 62.46

The block figures equal the 56.3 and 62.5 mW of run 014. The SRAMs' clock
pins are two thirds of the block, and each macro draws the same 3.01 mW
(3.36 mW) of internal power whether it is accessed or not: the capture
buffers, which the workload never touches, draw as much as the banks. Among
the rest, the interpolators' 1,360 flops are the largest group that only a
reload loads (1.52 and 1.69 mW). These two groups are what release 1.3
gates.

A power-only run of the top counts each partition copy as zero, because the
copies' power comes from the partition's own run only in a whole run; the
block figures above add the partition's run four times. The top's IR drop in
the same runs was 1.15% at 1.12 GHz and 1.04% at 1.25 GHz, with each SRAM at
its Liberty power alone.

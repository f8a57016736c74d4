Run 026: release 1.5 from a clean checkout, with every survivor answered
========================================================================

A clean checkout of commit 18185f8, beside the locked limits, was built with
``make signoff SIGNOFF_ARGS=--record`` and ``make signoff GRADE=1250
SIGNOFF_ARGS=--record`` side by side (four threads a layout stage, eight a
sign-off run), in about 100 minutes. It carries run 025's RTL, the
testbench cases for the surviving mutants, and the spare clusters placed to
reach every register group within 14 um. Every routed DEF equals the
working build's, whose pictures are in ``runs/pictures``. The runs wrote
their figures to ``runs/signoff.csv``, so their ``record`` check was not
applicable; every other check applied, the lock among them.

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
     - +66.1 ps
     - +17.8 ps
   * - Hold at FF
     - +14.0 ps
     - +8.9 ps
     - +14.0 ps
     - +8.4 ps
   * - Synthesized cells
     - 9,628
     - 13,777
     - 9,948
     - 14,101
   * - Block power
     -
     - 19.66 mW
     -
     - 21.57 mW
   * - IR drop
     - 0.20%
     - 0.99%
     - 0.18%
     - 1.09%
   * - Port register skew
     -
     - 31.6 ps
     -
     - 24.6 ps
   * - Mutants (all, control)
     - 29 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 29 of 30, 18 of 20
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

Own checks: 23 of 23 passed at each grade. The top's standalone SDC
correlates with sign-off in all 228 path groups to 0.0 ps, and the
partition's spare clusters reach every register group (farthest 14.3 um and
13.9 um).

Surviving mutants. Run 024 had left six survivors of each draw, of which
only three of the top's were proved equal. On this RTL the testbench gained
four ``keep_rules`` cases, which catch the partition's mutants 94, 99 and
108 and the top's 93 and 99. Every survivor left is proved equal at the
pins: the partition's 5 and 106 by eight frames of register correspondence,
its 100 at the pins as the top reads them (``make partition-mutant-proofs``),
and the top's 4, 14, 19 and 96 (``tests/cases/mutant_proofs``).

CI (``.ci/run`` in a fresh clone of 6e05d58, which adds the mutant proof
cases of the partition to 18185f8, run beside this one) passed 9 of 9 steps,
the floorplan step with the partition at 58.5%. The partition's utilization
at 1.25 GHz, 59.4% at the floorplan, stands in ``signoff/pending``.

``signoff/make_signoff_run026.txt`` holds the excerpt.

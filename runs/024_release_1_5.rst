Run 024: release 1.5 from a clean checkout
==========================================

A clean checkout of commit 1791b4a, beside the locked limits, was built with
``make signoff SIGNOFF_ARGS=--record`` and ``make signoff GRADE=1250
SIGNOFF_ARGS=--record`` side by side (four threads a layout stage, eight a
sign-off run), in 97 and 99 minutes. Every routed DEF equals run 023's. The
runs wrote their figures to ``runs/signoff.csv``, which is committed after
the release commit, so their ``record`` check was not applicable; every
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
     - +70.3 ps
     - +74.4 ps
     - +64.8 ps
     - +40.4 ps
   * - Hold at FF
     - +14.0 ps
     - +6.7 ps
     - +14.0 ps
     - +2.5 ps
   * - Synthesized cells
     - 9,714
     - 13,748
     - 9,920
     - 14,107
   * - Block power
     -
     - 20.09 mW
     -
     - 21.81 mW
   * - IR drop
     - 0.22%
     - 0.99%
     - 0.26%
     - 1.09%
   * - Mutants (all, control)
     - 29 of 30, 15 of 20
     - 27 of 30, 17 of 20
     - 29 of 30, 15 of 20
     - 27 of 30, 17 of 20
   * - Worst lane latency in the bench
     - 22.34 cycles
     - 22.34 cycles
     - 22.34 cycles
     - 22.34 cycles

Own checks: 22 of 23 passed at each grade. ``check-standalone-sdc-hayle_stc``
failed because ``make views`` wrote no standalone SDC of the top: its
correlation found the shift mode's path delay group 127 ps (SS), 81 ps (FF)
and 97 ps (TT) longer with the standalone SDC than in sign-off at 1.12 GHz.
The cause is not found; the likeliest is release 1.5's bound from the
reset pins to ``apb_ready``, a combinational path from ``prst_n`` in shift.
It stands in ``signoff/pending``.

CI (``.ci/run`` in a fresh clone of 3289128, which adds the floorplan
check's open item, run beside this one) passed 9 of 9 steps. An earlier CI
run on 1791b4a had failed its floorplan step on the partition's
utilization at the floorplan, 59.1% against 57 to 59%; that miss stands in
``signoff/pending`` (``partition-utilization``, 59.7% at 1.25 GHz).

``signoff/make_signoff_run024.txt`` holds the excerpt.

Run 008: the 1.12 GHz top under the corrected SRAM power
========================================================

The top's locked limits no longer add 3 mW to each SRAM. Sign-off adds
``macro_mw`` on top of the power that a macro's Liberty gives, and the SRAM
Liberty's clock pin already draws 2.69 pJ a cycle, about 3.1 mW a macro at
1.12 GHz with its leakage. Release 1.0 therefore counted about 6.1 mW for
each of the 12 SRAMs, and its power and IR-drop figures were high by 36 mW
and by the drop that 36 mW makes. The partition holds no SRAM, and its
limits did not change.

We ran the whole sign-off of the top again on the layouts of run 007, with
nothing rebuilt, from a second checkout of commit dd8aca8 so that work in
the main checkout could not change the files it reads. Every check passed
but ``record``, which holds the main figures to ``runs/signoff.csv`` and
failed on the power, as it must once the figure moves::

   PASS  power        20 of 20 items passed, 368 s
   PASS  ir           2 of 2 items passed, 459 s
   FAIL  record       24 of 25 items passed, 0 s
           fail power_mw: 56.012, recorded as 92.012 (within 1.84)
   SIGNOFF FAIL hayle_stc (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (top, SS, workload)
     - Run 007 (3 mW added)
     - Run 008 (Liberty alone)
   * - Power of the block
     - 92.0 mW
     - 56.0 mW
   * - Static IR drop, VDD
     - 1.82%
     - 0.94%
   * - Static IR drop, VSS
     - 1.64%
     - 0.85%
   * - Worst drop at
     - ``g_slice[2].u_slice.u_even.u_macro``
     - ``g_slice[2].u_slice.u_even.u_macro`` (5.93 mV)

The difference in power is the 36 mW of 12 times 3 mW. The worst drop is
still at the second weight bank of slice 2, at half of the earlier figure,
because that bank's current now is half of what was counted before. Timing,
the bench figures and every other check gave the figures of run 007.

The run was not recorded with ``--record``: the 1.12 GHz layouts are built
again for release 1.1 (runs 010 and later), whose sign-off writes the new
rows. The lock check could not compare from the second checkout and is left
out of the excerpt (``runs/signoff/hayle_stc_run008.txt``); the lock itself
passed in the main checkout with the same files.

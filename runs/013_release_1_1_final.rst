Run 013: the release commit from a clean checkout
=================================================

Run 012 mended three own checks after its clean checkout had been built
(the floorplan check's chain trace, and the grade's constraints in flat
timing and the model-arc check). To show the release commit as it stands, a
fresh clone of commit 4f1fc67 was built again with ``make signoff`` and
``make signoff GRADE=1250``, side by side, in 44 and 46 minutes. Every final
DEF is byte for byte that of runs 011 and 012, and the sign-off figures are
those of run 012::

   SIGNOFF PASS stc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayle_stc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS stc_channel_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayle_stc_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At 1.25 GHz ``make signoff`` ended with no error: the views were written and
every own check passed. At 1.12 GHz it stopped at the listed miss, the top's
slow Liberty view, whose rising ``apb_wdata[0]`` setup arc is 16.2 ps off the
layout. The checks after it in ``make checks`` (the top's fast view and the
standalone SDCs against sign-off) were therefore not run in this clone; they
passed in run 012 on the same layouts, and the standalone SDCs were correlated
as ``make views`` wrote them here (72 and 228 path groups, 0.0 ps). The
checks' lines are in ``runs/signoff/make_signoff_run013.txt``.

The test command, ``.ci/run`` in a fresh clone of the same commit with an
empty HOME, passed its seven steps in 22 minutes while both builds ran beside
it.

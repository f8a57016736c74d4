Run 007: release 1.0 from a clean checkout
==========================================

The specification's locked limits were completed at the RTL freeze: the
cell ceilings are now twice the planned 9,500 cells a partition and 13,500
for the top, the frozen outlines are goals on the die area, and the top holds
the acceptance run's latency spread, switch spread and switch count. The
copies in ``signoff/`` were replaced with these, and the planned-size item
left the pending list. No RTL and no layout script changed.

Sign-off from a clean checkout
------------------------------

A fresh clone of commit 8267829 was built with ``make signoff`` in a folder
of its own. It synthesized and laid out both levels, ran the sign-off command
on each, wrote the hand-off views and ran the own checks. Both final DEFs are
byte for byte those of runs 004 and 005, and the GDS files differ from them
only in their time stamps (KLayout's layout compare finds no difference).
It took 37 minutes on 15 cores, and gave::

   SIGNOFF PASS stc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayle_stc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ok   sdc correlation stc_channel: 24 path groups within 5 ps of sign-off, largest difference 0.0 ps
   ok   sdc correlation hayle_stc: 76 path groups within 5 ps of sign-off, largest difference 0.0 ps
   reset X check passed: 719 samples, none unknown
   floorplan check of stc_channel: 25 passed, 0 failed
   floorplan check of hayle_stc: 78 passed, 0 failed
   scan shift passed: 8 chains
   scan shift passed: 40 chains
   ok   SLVT 1610 of 23525 cells (6.8%; LVT 3147, RVT 18768; 16 macros and blocks left out), limit 35%
   ok   cclk insertion over 12575 registers 320 ps, limit 600 ps
   ok   cclk skew over 12575 registers 43 ps, limit 100 ps
   ok   flat timing func slow: setup 42.4 ps, hold 32.7 ps
   ok   flat timing func fast: setup 217.1 ps, hold 12.4 ps
   ok   views check hayle_stc: 596 signal pins, supply on M9, obstructions to M7, 1118 pin shapes in order
   ok   model arcs hayle_stc slow: 48 arcs within 15 ps of the layout
   ok   model arcs hayle_stc fast: 48 arcs within 15 ps of the layout

Every other own check passed too (the partition's SLVT share 4.2%, lane
clocks 118 to 142 ps with 3 to 11 ps of skew, shift-mode flat timing with
over 2 ns). ``make test-checks`` then saw each own check fail on every one of
its 37 planted faults. The lines are in ``runs/signoff/make_signoff_run007.txt``.

The command's release bars were then applied to the same layouts with
``signoff run --release`` (in an earlier clean clone, of commit e6a2f30, which
differs from 8267829 only in the views scripts and checks, and built the same
DEFs):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - IR drop
     - Cells (ceiling)
     - Die area
   * - ``stc_channel``
     - SIGNOFF PASS, 28 checks
     - +59.4 ps
     - +14.5 ps
     - 0.15%
     - 9,458 (19,000)
     - 3,424.1 um2
   * - ``hayle_stc``
     - SIGNOFF PASS, 30 checks
     - +42.6 ps
     - +12.4 ps
     - 1.82%
     - 13,339 (27,000)
     - 33,831.2 um2

The top's goals held: acceptance latency spread 0, switch spread 0 and 156
switches. Excerpts are ``runs/signoff/stc_channel_run007_release.txt`` and
``runs/signoff/hayle_stc_run007_release.txt``. ``runs/signoff.csv`` was not
written again, because the record check compared this run's figures with it
and passed (21 and 25 items), so its values stand.

DRC on further windows
----------------------

The sign-off DRC runs the deck on a sample of windows: 36 of the
partition's 40 and 72 of the top's 360. We ran the ``drc`` group again with
further seeds of the command (``--seed``, each run with its own ``--out``) on
the same layouts, and counted the windows covered with
``scripts/drc_windows.py``, which tells the windows apart by the extent of
their clipped shapes. Every run passed with no violation.

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds
     - New windows per seed
     - Windows covered
   * - ``stc_channel``
     - default, 1, 2
     - 36, 3, 1
     - 40 of 40
   * - ``hayle_stc``
     - default, 1 to 10
     - 72, 37, 28, 20, 15, 13, 7, 3, 9, 7, 6
     - 217 of 360 (60%)

The command draws the top's windows unevenly. Of the 180 windows over the
SRAM strip, 143 were checked, and of the 180 over the partitions' band, 74.
New windows came ever more slowly, so we stopped after ten seeds. The
partitions' own layout was checked in all of its windows at its own level,
so what the top's unchecked windows hold beyond that is the top's wiring over
the partitions (M6 and M7) and its grid (M8 and M9). Those windows are not
checked. Excerpts of each seed's run are in
``runs/signoff/drc_seeds_run007.txt``.

Hand-off views
--------------

``make views`` now writes, beside the GDS, LEF, Liberty, netlist and SPEF of
each level, a standalone SDC of each mode and a pin order file. The SDCs carry
every port budget as a number, resolved on the routed layout, and every
exception with its reason. Read alone with the routed netlist and the
sign-off run's parasitics, they give the sign-off run's worst setup slack at
SS and hold slack at FF for every path group, with no difference at all
(24 groups in the partition, 76 in the top).

The views check found that the router's abstract of the top overhangs its
outline by 9 to 23 nm, so that its 392 south and north pins on M5 had no way
in, because M6 above them is obstructed too. ``make views`` now clips the
top's obstructions to the outline, and the check passes on both levels. The
Liberty views agree with the routed timing within 12.2 ps on 184 arcs of
every interface at SS and FF. Most of that difference comes from the flow's
own extraction, from which the views are timed. The figures and method are in
the integration notes.

Not run or not checked
----------------------

- The standalone SDCs are correlated with sign-off for setup at SS and hold
  at FF only. At the other corners their budgets are off by the change in
  clock arrival (integration notes, Constraints).
- 143 of the top's 360 DRC windows were never drawn by the command's seeds.
- The timing-model check holds each arc to 15 ps, a bar set from the
  residuals seen, and the top's lane arcs rest on the partition's view. One
  difference is not explained: the rising ``apb_wdata[0]`` setup arc is 9 ps
  off even against a timing of the top made the way its views are written.
- The clipped abstract was tried only on three of the top's pins, routed
  into a small test layout outside the repository. No chip has used it.
- The standalone SDCs were read only by OpenSTA.
- Runs 002 and 005 label the power figure as TT. The sign-off power check
  reads the SS libraries, as the locked limits set it, so those figures and
  the README's 92.0 mW and 3.05 mW are at SS.
- ``make views`` needs a sign-off run of the same layouts, whose clock
  arrivals and parasitics the standalone SDCs take.

The test command (``.ci/run`` with an empty HOME, on the working build of
commit 8267829) passed all six steps in 17 minutes.

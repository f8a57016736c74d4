Run 019: release 1.3 with the top's clock tree balanced between its taps
=======================================================================

Run 018's layouts were first built again on another machine from commit
091ca35, four threads a stage: every DEF, the sign-off verdicts and the
figures of both 1.25 GHz configurations came out as run 018's, and the own
clock check read the same 104 ps. The cause was found in that layout, one
trial layout was made with the fix, and both levels of both grades were then
laid out from commit abe2f56 (the trial's scripts, same DEFs as the trial)
and each configuration run whole with ``--record``, partition first, with
``make views``, ``make checks`` on the routed layouts, the directed case on
both levels' netlists and ``make power-breakdown`` after it. ``make
test-checks`` then planted every own check's faults on these layouts.

Verdicts::

   SIGNOFF PASS stc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hayle_stc: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS stc_channel_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hayle_stc_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record
   own checks at 1.12 GHz: 21 of 21 passed
   own checks at 1.25 GHz: 20 of 21 passed (the top's slow timing view, one arc 1.3 ps over)
   after the top's views were written on sign-off's parasitics:
   own checks at 1.12 GHz: 21 of 21 passed
   own checks at 1.25 GHz: 21 of 21 passed

The partitions' layouts are those of run 018's commit built again here
(same DEFs at both grades), since the changed clock step does nothing in a
partition. ``signoff/``
beside this file holds the excerpt (``make_signoff_run019.txt``).

Why the skew was 104 ps
-----------------------

Timed with the 1.25 GHz top's own extraction at SS, the registers and SRAM
pins on each of the four taps arrived at:

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Tap
     - Sinks
     - Run 018 (min, median, max ps)
     - Run 019
   * - ``cclk_tap_0``
     - 731
     - 456, 470, 495
     - 403, 422, 434
   * - ``cclk_tap_1``
     - 953
     - 444, 461, 480
     - 422, 433, 439
   * - ``cclk_tap_2``
     - 720
     - 386, 403, 411
     - 422, 452, 460
   * - ``cclk_tap_3``
     - 647
     - 390, 413, 436
     - 391, 412, 424

The partitions' clock pins arrive at 265 to 273 ps and their registers
138 to 161 ps later, so in the middle. The trunk brought all four taps
within 5 ps of each other (207 to 212 ps at the tap buffers). Below taps 0
and 1 the tree builder had put ``BUFx4`` on the second and third levels
(``clkbuf_2_0_0`` and ``clkbuf_3_0_0`` of each); below tap 0 the second of
them drove a 59 um wire to the next level, whose output came 67 ps after
its own. Below taps 2 and 3 those levels were ``BUFx12f``. The
tree builder balances each tap's tree on its own (a skew bound of 30 ps
each), so the two western slices came about 60 ps after the two eastern
ones. Each SRAM gate had then been tapped a whole tree level from its
register, 16 to 29 ps late on slices 0, 1 and 3 at the estimate after
the tree.

Two changes, both in the top's clock step:

* the leaves are grown from ``BUFx8`` and ``BUFx12f`` only
  (``CTS_ARGS``), and
* a clock gate whose nearest tree level leaves its sinks more than 8 ps
  after its register is also tried a level earlier with one to three
  ``BUFx2`` delay buffers in front of it, each measured in turn, and the
  best of all is kept. At 1.25 GHz four gates of slice 3 took one buffer
  (the SRAM gates of its two banks and its buffer, and its first
  interpolator gate), at 1.12 GHz two (slice 3's buffer and second
  interpolator gate).

At the trial's placement estimate after the tree, the top's registers
spread over 63 ps instead of 101 ps at 1.25 GHz, and over 43 ps instead of
88 ps at 1.12 GHz; at global routing over 72 ps against 112 ps, with setup
+38.7 ps against +18.7 ps in the flow's report. The trial went on to
routing, and sign-off's slack and electrical checks on it read +14.4 ps
setup and +8.3 ps hold with the own clock check at 62 ps, which made it the
release layout.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Own clock check at SS (ps)
     - run 018, 1.12 GHz
     - run 019, 1.12 GHz
     - run 018, 1.25 GHz
     - run 019, 1.25 GHz
   * - ``cclk`` insertion, registers
     - 479
     - 462
     - 485
     - 468
   * - ``cclk`` skew, registers
     - 57
     - 49
     - 85
     - 61
   * - SRAM clock pins
     - 394 to 500
     - 388 to 454
     - 378 to 505
     - 403 to 468
   * - insertion and skew with the SRAM pins (limits 600, 100)
     - 500, 77
     - 462, 49
     - 505, 104 (over)
     - 468, 62
   * - worst hold over the 752 SRAM inputs at FF (flat timing)
     - +8.4
     - +9.5
     - +7.5
     - +9.1

Timing and power
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Sign-off
     - run 018, 1.12 GHz
     - run 019, 1.12 GHz
     - run 018, 1.25 GHz
     - run 019, 1.25 GHz
   * - top setup at SS, hold at FF (ps)
     - +55.3, +7.7
     - +76.7, +8.3
     - +3.4, +7.5
     - +14.4, +8.3
   * - partition setup at SS, hold at FF (ps)
     - +81.6, +13.7
     - +81.6, +13.7
     - +75.9, +14.5
     - +75.9, +14.5
   * - flat timing, functional setup at SS, hold at FF (ps)
     - +54.9, +7.6
     - +76.1, +8.3
     - +3.4, +7.5
     - +14.4, +9.1
   * - block power on the workload (mW; goals 36.0 and 40.0)
     - 19.47
     - 19.50
     - 21.12
     - 21.28
   * - top clock network (mW)
     - 1.55
     - 1.60
     - 1.63
     - 1.78
   * - top cell area (um2)
     - 3,096
     - 3,053
     - 3,061
     - 3,051
   * - static IR drop, top (limit 2%)
     - 0.99%
     - 0.99%
     - 1.09%
     - 1.09%

The 1.25 GHz top's setup is still set by the servo input registers, now
with 14.4 ps. The stronger leaf buffers cost 0.05 and 0.15 mW of clock
power; the power tables are in ``power/`` beside this file
(``release_1_3_*_run019.txt``). The delay buffers count there with the top's
clock network, not with the gates; the table's script learned their name in
this run and was run again on the same sign-off runs.

The top's timing views
----------------------

The view check compares each level's Liberty views with the routed layout
timed with sign-off's parasitics, 15 ps allowed. In the release run, with
the views written on the flow's extraction, the 1.25 GHz top's slow view
gave ``apb_rdata[0]``'s ``pclk`` clock-to-output 16.3 ps (late rise) and
15.3 ps (early rise) above the layout::

   FAIL model arc apb_rdata[0] pclk clock to output, late rise at slow: model 454.5 ps, layout 438.3 ps
   FAIL model arc apb_rdata[0] pclk clock to output, early rise at slow: model 441.0 ps, layout 425.7 ps

The path leaves ``u_apb_if.apb_rdata[0]`` through the port buffer and four
repair buffers to the west pin. Timed on the same netlist, the flow's
extraction makes the path 8.3 ps longer than sign-off's (497.4 against
489.1 ps at the pin), and the view's table adds about 8 ps more; at
1.12 GHz the same arc was within 3.4 ps, and every other arc of both grades
within 15 ps.

``make views`` now writes the top's three Liberty views a second time, on
the parasitics that the top's sign-off run extracted at each corner, after
checking that the run judged the same DEF (commit a57a990). The
partition's views keep the flow's extraction, since the top is laid out
against them before any sign-off run. ``make views`` and ``make checks`` were
then run again at both grades on the same layouts and sign-off runs: the
1.25 GHz top's arcs agree with the layout within 8.0 ps at SS and 7.3 ps at
FF (``apb_rdata[0]`` in both), and the ``cclk`` arcs within about 1 ps.
At 1.12 GHz the top's arcs agree within 3.5 ps at SS and 3.3 ps at FF.
The planted faults of the view check (``make test-checks``) plant their
faults in the partition's views, which did not change.

Mutant proofs
-------------

``make mutant-proofs`` ran on commit 091ca35 with the cases of
``tests/cases/mutant_proofs``, one thread each, beside the layouts. Mutants
14 and 19 are proved equal at the pins (201 s and 134 s), and the four
planted changes differ (steps 63, 127, 119 and 119). Mutant 94 stays
undecided on the whole top: no difference up to step 168, where the
search reached its 3,600 s, and PDR undecided at its own 3,600 s. Its case
on the register crossing alone differs in step 241 through a cut slice that
holds a request for 44 cycles, which a real slice does not; that case fails
and is kept as a miss. The case's notes give the trace, which also shows
weakness R13-1 of the design review.

Planted faults
--------------

``make test-checks`` on these layouts, at each grade: every one of the 39
planted faults was caught at both grades (reset, floorplan, scan, SLVT,
clocks, acceptance, flat timing, views, model arcs and standalone
constraints).

Clean checkout
--------------

A clean checkout of commit 1685ec3 in a new folder, four threads a stage,
laid out both levels of both grades again: all four routed DEFs came out
with the SHA-256 sums of the release run, and the partition's Liberty views
of every corner were the same files. ``make signoff`` then ran in that
checkout at each grade, where the lock check has nothing to compare: SIGNOFF
PASS for all four configurations (lock not applicable), every figure within
the record check's 2% of ``runs/signoff.csv``, own checks 21 of 21 at both
grades (the top's views written on sign-off's parasitics by the target
itself), the directed case on both levels' netlists with none wrong, and
block power 19.50 and 21.28 mW. The sums::

   e69f0d3e6088061aeb450cae0ac6313e98fc9aa7bcfd647867d914d4f5796795  1120 MHz stc_channel.def
   c3494d118840df2ef6ca627b6c1211be488f3113848c862757996e8e89a84d7e  1120 MHz hayle_stc.def
   51aef24b4fe500900d5664ad61fd80526f1baf91f031e1726c5e179e6d864480  1250 MHz stc_channel.def
   de018ebc485e127568030db2c0fd5d70f21293e03ef1d9805bb93b0efe600f5a  1250 MHz hayle_stc.def

CI
--

``.ci/run`` in a fresh clone of commit 1685ec3 with an empty environment:
9 passed, 0 failed, 0 skipped in 18 min 34 s, with the function checks, the
partition's and the mutant proofs side by side (744 s for that step). The
same CI on commit 7712db6, with the mutant proofs as a step of their own,
took 24 min 20 s.

What was not run
----------------

DRC beyond the command's sample of windows; ``survivor_94`` with longer time
limits. The partitions were laid out again by the flow, because a script
that they share changed, and came out with the DEFs of the run 018 layouts
built again here.

Run 014: the release 1.2 ECO on the release 1.1 layouts
========================================================

The ECO was built on the release 1.1 databases of both grades, which a clean
checkout of commit 4f1fc67 had made in run 013 (``make`` found every released
stage up to date, so the start layouts are those of run 013). The edit script
went through five versions before it met its goals. Each failure below was
read from the logs or the sign-off report, and the next version carried the
fix.

Attempts
--------

1. The edit named every new net after its gate. The frozen check reads the
   final netlist through Yosys, which refused it::

      ERROR: Cannot add cell `\g_combiner[0].u_combiner.eco_above' because a
      signal with the same name was already created

   Gates now carry ``_gate`` after their signal's name.

2. The ``[frozen]`` start was the released final ``.odb``. The sign-off
   command reads it with its own OpenROAD, which stopped with
   ``incompatible database schema revision 0.139 > 0.129``. The start is now
   the released final DEF, which is a different file from the ECO's DEF, so
   E2 still holds.

3. At 1.25 GHz the top's edit stopped in ``check_placement`` with two cells
   outside any row (DPL-0033). The free-site search kept one row piece for
   each y, and the top's rows are split by the SRAMs and their halos. Rows
   are now kept as pieces.

4. Each new cell was aimed at the mean of every placed pin on its nets, and
   the repair ran on the start's extraction with estimates for the new wires.
   At the top that put the address decode between the west input buffers
   and the read data registers 60 to 80 um away, and the repair buffered the
   long new nets and some address nets that the estimates made look long:
   16, 27 and 36 buffers in three tries at 1.25 GHz, against the goal's room
   of 12. In one try the repair's own legalization also shifted 48 start
   cells. The repair now runs on the extraction of the routed edit, with the
   start cells locked and ``dont_touch``, and with ``dont_touch`` on every
   net that the edit left alone.

5. Each new cell now goes beside the start cells that the edit names for it:
   the low-bit adders at the partial-sum registers, the flag logic and flag
   at ``total[3]``, the output logic at ``out_data[0]``, the top's decode at
   the west input buffers and the rest at the read data registers. Only one
   new net crosses the top's strip. Aiming every patch at the register it
   feeds instead (tried once) lengthened the partial-sum wires and left the
   1.25 GHz partition at +32.4 ps in the flow.

Results
-------

The figures of the ECO logs (flow extraction at SS), before the edit and
after the refill:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells, edit and repair
     - Fillers and decaps removed
     - Nets routed again
     - Setup (ps)
     - Hold (ps)
   * - partition, 1.12 GHz
     - 44 + 0
     - 51
     - 102
     - +85.8 to +85.7
     - +15.1 to +15.1
   * - partition, 1.25 GHz
     - 44 + 0
     - 51
     - 102
     - +64.9 to +47.0
     - +15.1 to +15.1
   * - top, 1.12 GHz
     - 12 + 0
     - 17
     - 32
     - +71.4 to +71.4
     - +10.2 to +10.2
   * - top, 1.25 GHz
     - 12 + 1
     - 12
     - 33
     - +42.7 to +42.7
     - +10.1 to +10.1

No start cell moved, was resized or was removed at either level or grade.
The fillers and decaps that the new cells displaced, and those that the
refill put into the gaps left beside them, are (count and area):

.. list-table::
   :header-rows: 1

   * - Layout
     - Released
     - Removed
     - Added by the refill
     - ECO
   * - partition, 1.12 GHz
     - 12,193 (1,122.62 um2)
     - 51 (8.41 um2)
     - 59 (2.67 um2)
     - 12,201 (1,116.87 um2)
   * - partition, 1.25 GHz
     - 12,299 (1,095.44 um2)
     - 51 (8.81 um2)
     - 52 (3.06 um2)
     - 12,300 (1,089.69 um2)
   * - top, 1.12 GHz
     - 43,160 (7,752.99 um2)
     - 17 (2.61 um2)
     - 20 (1.59 um2)
     - 43,163 (7,751.97 um2)
   * - top, 1.25 GHz
     - 43,638 (7,663.93 um2)
     - 12 (3.24 um2)
     - 29 (2.11 um2)
     - 43,655 (7,662.81 um2)

The 1.25 GHz partition loses 18 ps in the flow on ``partial[15]`` to
``total[15]`` in combiner 0. The flag's full adder is a third load on
``partial[15]``'s ``QN``, an ``SDFHx1``, which now drives 3.7 fF with a
64 ps slew and takes 116 ps. The repair may not resize a start cell, and
swapping the adder's threshold voltage gained 0.8 ps. The path meets at
sign-off (design review, E9)::

   Startpoint: g_combiner[0].u_combiner.partial[15]$_DFF_P_
   Endpoint: g_combiner[0].u_combiner.total[15]$_DFF_P_
        3    3.7   64.2  116.4  280.0 v g_combiner[0].u_combiner.partial[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                              47.0   slack (MET)

Sign-off
--------

The ECO configurations were run one at a time, with ``--record`` so that
``runs/signoff.csv`` holds their figures. Before that, two runs side by side
lost their coverage builds to the kernel's out-of-memory killer (about 20 GB
each, while a version of the directed case under work unrolled a nested loop
in Verilator). The run of each configuration that is kept passed whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.12 GHz partition
     - 1.12 GHz top
     - 1.25 GHz partition
     - 1.25 GHz top
   * - Verdict
     - PASS, 28 checks
     - PASS, 30 checks
     - PASS, 28 checks
     - PASS, 30 checks
   * - Setup (SS), release 1.1 and ECO
     - +92.3, +92.1 ps
     - +73.3, +73.3 ps
     - +69.0, +52.1 ps
     - +51.4, +51.4 ps
   * - Hold (FF), release 1.1 and ECO
     - +14.2, +14.2 ps
     - +8.4, +8.4 ps
     - +14.0, +14.0 ps
     - +6.5, +6.5 ps
   * - Cells added, moved, removed, resized
     - 44, 0, 0, 0
     - 12, 0, 0, 0
     - 44, 0, 0, 0
     - 13, 0, 0, 0
   * - Nets rerouted (goal)
     - 106 (130)
     - 32 (48)
     - 109 (130)
     - 33 (48)
   * - Power (workload, SS)
     - 3.05 mW
     - 56.3 mW
     - 3.36 mW
     - 62.5 mW
   * - IR drop
     - 0.15%
     - 1.15%
     - 0.21%
     - 1.04%

The sign-off's ``nets_rerouted`` counts a few more nets than the edit
touched (106 and 109 against 102): the router moved the wires of some
neighbours. The ``rtl`` check leaves 43 of 11,175 partition compare points
(the combiners' ``product``) and 288 of 11,182 top points (the
interpolators' ``product_held``) to 20,000 random cycles, as release 1.1
did; ``equiv`` proves the ECO netlists against the released synthesized
netlists with the same edit in full. Coverage and mutants on the patched
RTL: partition 99.1% of lines and 98.7% of branches, 30 of 30 and 20 of 20
mutants; top 99.4% and 98.9%, 29 of 30 and 19 of 20, whose two survivors are
release 1.0's.

Own checks
----------

``make checks`` on the ECO layouts (``CHECK_BUILD=build/eco`` and
``build/1250/eco``, ``CHECK_CONFIG_SUFFIX=_eco``) passed all 21 checks at
both grades, after ``make eco-views`` had written the ECO's standalone SDCs
(72 and 228 path groups within 0.0 ps of sign-off) and pin orders. The
directed case passed on the ECO netlists of both grades (9,426 partition and
7,250 or 7,238 top outputs, none wrong, ``ID`` 0x5354_4302)::

   own checks: 21 of 21 passed, results in build/eco/checks/results.txt
   ok   flat timing func slow: setup 73.1 ps, hold 31.0 ps
   ok   flat timing func fast: setup 224.0 ps, hold 8.4 ps
   ok   cclk insertion over 12583 registers 454 ps, limit 600 ps
   ok   model arcs hayle_stc slow: 48 arcs within 15 ps of the layout
   chain 1: 200 bits after 586 cycles, not inverted

The release 1.2 views are written with every gate input timed alone
(finding F13). In the 1.12 GHz top's slow view the rising ``apb_wdata[0]``
setup arc reads 226.2 ps against the layout's 219.7 ps (+6.5 ps; release
1.1's view read 235.9 ps, +16.2 ps). The rest of the gap is the views'
reading of the flow's extraction rather than sign-off's (6.4 ps on this
arc); reading sign-off's parasitics too would take it to 0.1 ps but would
make the views wait for the sign-off run and move the partition's views by
up to 34 ps at table edges, so it was not taken. The largest difference of
any view is now 12.1 ps at 1.12 GHz (the top's ``scan_in[32]`` hold) and
13.6 ps at 1.25 GHz (the top's ``apb_rdata[0]`` clock to output), where the
driving cell of a heavily loaded ``pclk`` port sharpens the edge in the
layout in a way that a Liberty view cannot follow.

What was not run: DRC beyond the sign-off's own sample of windows (36 of
the partition's 40 and 72 of the top's 360 each run), and the released
layouts' own checks, which ``make signoff`` no longer runs because release
1.2's hand-off is the ECO's.

Findings on release 1.1
-----------------------

- F13, the model-arc miss. Three attempts of different kinds on the release
  1.1 layout: the input slew and driving cell (1.1 ps on the layout and the
  same in the view's table, so not the cause at 1.12 GHz); the delay
  calculation (the router's joint-input timing added 5.0 and 4.5 ps on two
  ``AO32x1`` whose A2 and A3 share a net, 9.7 ps in all, which sign-off does
  not); and the extraction (6.4 ps between the flow's SPEF and sign-off's).
  The release 1.2 views take every input alone and pass at +6.5 ps. The row
  leaves ``signoff/pending``.
- F14. The integration notes (Clocks and resets, Reset release rate) give
  the release rate behind the MTBF and the MTBF at lower rates.
- F15. ``make checks`` now runs every own check, prints one line for each
  and fails at the end, and ``make signoff`` runs every step before it
  fails. Shown on the release 1.1 layouts at 1.12 GHz: 20 of 21 passed, the
  model-arc check failed, and the standalone SDC correlation ran and passed
  (72 and 228 path groups, 0.0 ps).

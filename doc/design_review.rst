Design review
=============

These are the faults found in the architecture plan before design work, and
in a later reading of it. Each was checked against the plan and held. The
fixes are part of the specification and the interface page. The last column
names what covers each finding and where it ran: a testbench run
(``+test=...``, every one of them passing in the sign-off runs 006 of both
levels), a check on a layout run, or an analysis.

Findings G1 to G4 come from a later review of the 1.25 GHz speed grade, in
which the grade's budgets were recomputed from the requirements, the plan
and the locked limits of both grades. The grade's periods, its lane window,
the output and servo budgets and the clock uncertainties held. Run 012
covered G1 to G3: the 1.12 GHz top's power fell to 56.2 mW, the grade's
bench measured 17 cycles from lane pin to output, and the partition filled
58.6% of its outline at the floorplan.

Findings C1 to C3 come from the review of the change to the top's clock
structure in release 1.1 (sinks on their slice's tap, the budgets read again
before the SRAM clocks rejoin the tree, and hold repair without padding past
its margin). The reviewer had no part in the change and got the
requirements, the plan and the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane's pointer change within about 40 ps of the ``cclk`` edge that
       alignment samples reads as pointer N after one reset and N-1 after the
       next, so that lane moves by one sample.
     - serious
     - The frame takes its phase from ``frame_ref``. Each lane's write slot is
       measured over 16 frames, two adjacent slots count as the later one, and
       the offset is kept through ``crst_n`` and ``lrst_n``.
     - ``phases``
   * - R2
     - ``lrst_n`` in mid-traffic stops the writes while the reads go on, so
       stale FIFO words go out as valid, and the read point after release is
       arbitrary.
     - serious
     - The lane drops alignment at once on its ``cclk`` copy of ``lrst_n``, a
       read is valid only if the lane's pointer advanced for that word, and
       the lane realigns alone with its kept offset.
     - ``resets``, ``lane_stop``
   * - R3
     - ``crst_n`` during a pending weight write clears one side of the
       request handshake, so the toggles match by parity and the access ends
       without error although nothing was written.
     - serious
     - Both ends of the toggle pair are reset by either reset, and
       ``core_ready`` falls at once and answers the pending access with
       ``apb_slverr``.
     - ``resets``
   * - R4
     - Odd bins read the pair below the position, and bin 31 interpolates
       towards bin 0.
     - serious
     - The even bank reads ``(b+1)>>1`` and the odd bank ``b>>1``; positions are
       clamped to 3968.
     - ``servo_edges``
   * - R5
     - With ``lclk[0]`` absent no frame starts and ``servo_ready`` never rises.
     - moderate
     - No lane clock takes part in the frame, the switch or ``servo_ready``.
     - ``lane_stop``
   * - R6
     - Per-cycle latency cannot be equal on every track, and the plan's stage
       count gave a range of 14 to 21 cycles.
     - serious
     - Latency is fixed in samples, with a common read window. The slot
       order even, even, odd, odd keeps a combiner's tracks within one
       cycle. Worst track 21.2 cycles with a gap in the measured slots and
       22.2 without (specification, Lane alignment).
     - ``phases``, ``workload``
   * - R7
     - A default clock tree along the 385 um strip costs about 450 ps of the
       600 ps insertion budget. (The reported output-delay shortfall does not
       hold, because port budgets count from the mean arrival.)
     - moderate
     - A hand-built trunk on M6 and M7 budgeted at 250 ps, and port
       registers near the mean arrival.
     - clock figures (``make check-clocks``) on the routed layouts of run 006:
       ``cclk`` insertion 320 ps and skew 43 ps over 12,575 registers,
       against 600 ps and 100 ps
   * - R8
     - Two stacked 128x64 banks are 43.2 um, taller than the 42 um strip, and
       all SRAM pins are on one side edge.
     - moderate
     - A 48 um strip, the 128x64 stack in FN with pins east, the 256x32 in N
       with pins west, slice logic between them.
     - floorplan check (``make check-floorplan``): SRAM orientations, the
       strip and the west pins pass on the routed top of run 006 (78
       items), and a turned SRAM fails it
   * - C1
     - Lanes 180 ps apart straddle a per-lane read point, so samples that
       arrived together leave one frame apart.
     - serious
     - One window end for all lanes, placed before the widest gap between
       the measured slots, or set by firmware when there is none.
     - ``phases``
   * - C2
     - A kept entry distance does not say when the pointer is safe to
       sample, so a lane near the sampling edge moves by one sample after a
       reset.
     - serious
     - The kept offset fixes the write slot, and the pointer is sampled once,
       one slot after it, opposite the uncertain edge. The read pointer then
       runs freely.
     - ``phases``, ``resets``
   * - C3
     - ``prst_n`` alone cleared the kept offsets, so the next lane or core
       reset measured a drifted lane afresh and moved it by one sample.
     - serious
     - The kept registers are cleared only when ``crst_n`` and ``prst_n`` are low
       together, by ``remeasure`` or by a counted re-phase.
     - ``resets``
   * - C4
     - A reset between the two halves of a weight write committed a word with
       a zero low half and no error.
     - serious
     - The held low half has a valid bit that either reset clears. A high
       half without it writes nothing and ends with ``apb_slverr``.
     - ``resets``
   * - O1
     - Counting one pointer change per frame never completes the measurement
       of a lane whose write slot flips between slot 3 and slot 0, so that lane
       never aligns (about 1% of phases per lane).
     - serious
     - The measurement requires each change to follow the one before by 3
       to 5 cycles, and accepts one slot or two adjacent slots.
     - ``phases``
   * - O2
     - Two-stage synchronizers on the lane pointers and the APB request give
       70 years per lane at SS and 4 years for the block.
     - serious
     - Three stages on those crossings (about 1e6 years for the block, and
       9.4e3 years at 1.25 GHz), one
       cycle more latency (worst track 22.2 cycles, or 21.2 with a gap in
       the measured slots).
     - Synchronizers, Results and The 1.25 GHz grade (tau fitted from a
       simulation at SS)
   * - O3
     - Synthesis merged the reset synchronizers' scan bypass into one complex
       gate with a consensus term, so the raw reset pins reached functional
       logic with ``test_mode`` at 0.
     - moderate
     - The bypass is built from instantiated gates whose reset path is cut by
       a constant when ``test_mode`` is 0.
     - sign-off crossings check, runs 004 to 006: passes on both levels
       (7 and 9 items), and ``crst_n`` and ``prst_n`` reach registers
       straight from the pins only in shift mode, where ``test_mode`` is 1
   * - G1
     - The limits added 3 mW to each SRAM on top of its Liberty power, whose
       clock pin already draws 2.69 pJ a cycle (about 3.1 mW at 1.12 GHz
       with leakage). Release 1.0 thus counted about 6.1 mW a macro, so its
       92.0 mW and 1.82% IR drop are high, and an added 3.35 mW scaled to
       1.25 GHz would have doubled the SRAM power again.
     - moderate
     - Neither grade adds power to the SRAMs. Their Liberty power stands for
       the specification's 3 mW and scales with the clock (about 3.5 mW at
       1.25 GHz). The IR-drop shares stay 1% and 2% at both grades.
       Release 1.3 adds 3 mW a macro again for sign-off's power and IR,
       because gating takes the Liberty power below 3 mW (P4).
     - run 008: the 1.12 GHz grade signed off again under the corrected
       limits, with its power and IR drop measured afresh
   * - G2
     - The worst track takes 22.2 cycles from lane pin to output when the
       measured slots leave no gap. One more register, for example after
       the combiners' products, makes 23.2 cycles, over the 23 allowed,
       while the testbench's worst of 17 cycles would still pass.
     - serious
     - No register is added between the lane pins and the outputs, so the
       product paths must close inside their present stages. The servo
       reload keeps its one spare cycle (23 of 24).
     - latency of the grade derived in the specification (Speed grades),
       and the bench figures of the grade's sign-off, run 012
   * - G3
     - The partition fills 57.8% of its frozen outline at the floorplan
       against the 58% target, so about 2% more synthesized area breaks
       utilization. One more register on the nine 13-bit products of both
       combiners alone takes it to about 60%.
     - moderate
     - The grade gets its speed from what costs no area: threshold voltage,
       the clock tree and repair during layout.
     - floorplan check (``make check-floorplan``) at the grade, run 012
   * - G4
     - With the testbench's locked list of open items (``tb/pending``)
       beside ``signoff/pending``, every sign-off run and the lock check
       stop on two lists of open items.
     - serious
     - The project keeps its open items in ``signoff/pending`` alone. The
       locked ``tb/pending`` only bounds what that list may hold.
     - lock check of the grade's first landing
   * - C1
     - Each SRAM is clocked from a copy of the leaf buffer of the nearest
       register, which may belong to another slice. In run 010 slice 2's
       capture buffer was clocked beside ``g_slice[3].u_slice.buffer_addr[7]``
       on tap 3, while the registers that drive it hang on tap 2, so its
       clock arrived 388 to 444 ps against 372 to 426 ps at the same
       slice's bank.
     - moderate
     - The nearest register is taken among those on the tap of the SRAM's
       own slice.
     - run 011, whose tree log puts every SRAM beside a register on its own
       slice's tap
   * - C2
     - The change names a hook file (``tools/flow_hooks.tcl``) and needs a
       line in the ECO script and the file in the stage keys. Landed
       without them, a clean checkout stops at the floorplan, the ECO pads
       hold as before and an edit of the hook reruns no stage.
     - serious
     - The three land together.
     - the clean-checkout build of release 1.1 (run 012)
   * - C3
     - The trunk's comment implied that a slice's logic stays near its own
       tap. It does not: ``g_slice[3].sram_done`` lies 160 um from tap 3 at
       1.12 GHz and 208 um at 1.25 GHz. No path fails after repair. Slice
       3's ``term[15]`` read -10.5 ps before the repair after the tree, and
       sizing mended it.
     - minor
     - The comment says that the placer may spread a slice past its tap.
     - sign-off clocks check and the own clock figures of run 012

Release 1.2 ECO
---------------

Findings E1 to E5 come from the review of the ECO plan for release 1.2. One
reviewer, who had no part in the plan, got the requirements, the plan with
its ECO section, the released combiner, model and pages, and the sign-off
command's notes on frozen layouts. The output function was worked over every
reachable sum (-18,432 to +18,432) and the ECO's sign-off items by hand. The
eight examples of the plan, the claim that only bit 0 of a valid output
changes, the latency and the partition's keep list held. Two points were
left to the designers without a failing case: hold on the new scan hops and
the ``nets_rerouted`` goal. In run 014 the partition's hold slack stayed at
15.1 ps at both grades, and the ECO layouts routed 102 and 32 or 33 nets
again against goals of 130 and 48.

Findings E6 to E10 come from the review of the ECO change itself. Every
run in the last column was made in run 014: the ECO layouts, the cone
comparison, the four ECO sign-off runs (SIGNOFF PASS at both levels and
grades), the directed case on the patched RTL and the ECO netlists, and the
own checks on the ECO layouts, the scan trace and shift and the views checks
among them. The ECO's scripts, configurations and cone comparison are part
of release 1.2's commit (c67f427), not of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The frozen check compares only cells with signal pins, so a filler
       removed under a new flop is never a change. Each filler listed under
       ``except`` is an exception that matches nothing, ``frozen`` fails in
       both partition ECO runs, and the top's runs then fail ``levels``.
     - serious
     - No filler is listed under ``except``. The ECO log counts the
       fillers and decaps removed (51, 51, 17 and 12 in run 014).
     - ``frozen`` in the partition ECO sign-off at both grades (passes at
       1.12 GHz)
   * - E2
     - A start equal to ``files.def`` stops the frozen check as the final
       layout itself, and a start taken from the route stage shows the
       released timing repair's resized and moved cells as changes.
     - moderate
     - The start is the released final layout, as DEF because the sign-off
       command cannot read the router's database, and the ECO's own DEF is
       ``files.def``. The top has a layout change of its own (E5).
     - ``frozen`` in the top ECO sign-off at both grades
   * - E3
     - Release 1.1's ``rtl`` check left 46 (1.12 GHz) and 54 (1.25 GHz)
       combiner product points to random runs. ``equiv`` has no such
       fallback, so a resynthesis that maps a product cone differently
       fails it.
     - moderate
     - The product cones of a resynthesis are compared first. They differ
       (18 of 234 partition cones alike at 1.12 GHz, none at 1.25 GHz, none
       of the top's 288), so the released synthesized netlist with the same
       edit stands as ``files.synth`` and ``rtl`` holds it to the patched
       RTL.
     - ``scripts/compare_cones.py``, ``equiv`` and ``rtl`` in the ECO
       sign-off at both grades (both pass in the partition at 1.12 GHz,
       with 43 product points on random cycles), and the equivalence
       tool's proof of the edited netlists of both levels at 1.12 GHz
   * - E4
     - Clearing bit 0 of the released saturated output on a tie passes the
       plan's first eight examples, but 2056 gives 126 instead of 127, and
       512 reachable sums fail alike. An RTL patch written the same way
       passes equivalence too.
     - moderate
     - The clamp acts on the even value. 2056, 2072, 2088 and -2072 join the
       examples and the directed case.
     - directed case (``tests/cases/round_saturate``) on the ECO RTL and
       the ECO netlists of both grades
   * - E5
     - With the top frozen, ``ID`` reads 0x5354_4301 in both releases, so
       firmware cannot tell whether a valid -128 can occur. The new scan
       flops lengthen partition chains, so tester patterns made from
       release 1.1 fail.
     - moderate
     - ``ID`` moves to 0x5354_4302 by the top's part of the ECO. The new
       chain lengths and inversions are handed off in the integration
       notes.
     - the directed case reads ``ID``; scan trace and shift on the run 014
       layouts; the views check
   * - E6
     - The top's layout edit at 1.25 GHz placed new cells outside rows,
       because it kept only one piece of each row that the macros split.
       Each new cell aimed at the mean of every pin on its nets, which put
       the address decode 60 to 80 um from the read data registers, and
       the repair added 16 to 36 buffers, over the goal of 24 cells.
     - serious
     - Rows are kept as pieces. Each new cell is placed beside the start
       cells that the edit names for it: the decode at the west input
       buffers and the rest at the read data registers, with one new net
       between them.
     - run 014: the repair adds one buffer to the top at 1.25 GHz and none
       at 1.12 GHz
   * - E7
     - The new scan chain lengths and inversions were handed off nowhere.
     - moderate
     - The integration notes (Release 1.2) list every chain of both levels
       at both grades, before and after. The reviewer also proposed
       stitching both flags into one chain, so that no chain passes 585
       flops and no inversion changes. This was not taken, because the plan
       asks for the nearest chain and that chain would need a hop across
       the partition, and a release 1.1 pattern set must be made again for
       the changed chains either way.
     - scan trace and shift on the four run 014 layouts
   * - E8
     - The interface page and the specification still described release
       1.1's output rounding and ``ID``.
     - moderate
     - The interface page gives the rule of both releases, their examples
       and both ``ID`` values. The specification describes the round stage
       and the ECO (Release 1.2).
     - directed case, whose checks follow the interface page's rule
   * - E9
     - At 1.25 GHz the partition's worst setup path (``partial[15]`` to
       ``total[15]`` in combiner 0) loses about 18 ps in the flow, from
       +64.9 to +47.0 ps at SS, because the flag's full adder adds a third
       load (3.7 fF) on a weak SDFHx1 output, and the repair may not resize
       a start cell.
     - minor
     - None. The path meets with margin.
     - run 014: +47.0 ps in the flow and +52.1 ps at sign-off (release
       1.1: +69.0 ps)
   * - E10
     - The directed case's weight sets gave partial sums whose low three
       bits never carry into each other, so a netlist whose low-bit adder
       ignored a carry would pass it.
     - minor
     - The directed case adds ties built from three readers whose low bits
       carry (for example partial sums 4 + 4 + 0 and 3 + 3 + 2).
     - directed case; equivalence (``rtl`` and ``equiv``) and the random
       workload also cover it

Release 1.3
-----------

Findings P1 to P4 come from the review of the plan for release 1.3's power
recovery. One reviewer, who had no part in the plan, got the requirements,
the plan with its power section, the released slice, clock gate, SRAM
models and Liberty, the locked testbench and the sign-off command's notes
on power, IR, logic and the lock, and worked the plan's power arithmetic
and the SRAM paths through by hand. The arithmetic held within 2 mW (a
saving of about 26.5 mW at 1.12 GHz and 29.6 mW at 1.25 GHz, so expected
figures near 30 and 33 mW). Sign-off's power check does count gated clock
edges, because it takes the activity of every pin, clock pins included,
from the workload on the final netlist. Three points were left to the
designers without a failing case: the setup of the gate enables at
1.25 GHz, which sign-off's slack check times as gating checks, the
scan-shift activity of the gated macros, whose gates are all open in
shift, and the size of the buffer after each SRAM gate, which the
electrical check judges.

Findings R12-1 to R12-4 are weaknesses of release 1.2's checks, taken up in
release 1.3. Run 018, the first release run of release 1.3 at both grades,
covers every row but R12-4, which run 019 covers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Gating the reload path by the reload's valid freezes registers that
       APB shares. ``even_addr`` and ``odd_addr`` load ``sram_addr`` in
       every cycle without ``bin_valid``, so an APB bank write would never
       load its address, and firmware's table loads before the first servo
       transfer would all land on the registers' power-up value. A ``ce``
       or valid register gated the same way stays at 1 after the first
       reload, and its SRAM gate never closes.
     - serious
     - Only the interpolators' three stages are gated, each by its own
       next load (``read_valid[1]`` to ``read_valid[3]``). The bank
       address, ``ce`` and ``we`` registers, every valid bit and all that
       APB uses keep their enables.
     - ``workload`` and ``apb_collide`` on the release 1.3 RTL and
       netlists in the top's sign-off (bench and gatesim) at both grades;
       the directed case, which loads the tables of all four partitions
       over APB; run 018
   * - P2
     - A bare ``ICGx1`` cannot drive a macro clock pin. Into the 25 fF pin
       its slew is about 330 ps at SS, over the macro's 227 ps limit, on
       all 12 pins. Its delay (about 70 ps at FF and 164 ps at SS) clocks
       each macro late against its registers, so the about 750 macro input
       pins lose about 70 ps of hold at FF, where the top had 6.5 ps at
       1.25 GHz. Release 1.2's step after the tree set aside only macro
       pins on the ``cclk`` net, which the gate now hides.
     - serious
     - A ``BUFx4_ASAP7_75t_L`` after each gate drives the pin. Each gate
       stands beside its macro and is tapped on the tree where gate and
       buffer bring the macro's edge to the arrival of the nearest register
       on its own slice's tap, with up to three delay buffers in front of
       the gate where a whole tree level is too coarse (run 019). The step
       after the tree works on the gates (specification, Clocks).
     - ``electrical`` and ``slack`` (hold at FF) in the top's sign-off at
       both grades; ``make check-clocks`` with the 12 SRAM clock pins
       counted; ``make check-flat-timing``, which gives the SRAM clock
       arrivals and the worst setup and hold at the SRAM inputs; runs 018
       and 019 (the skew with the SRAM pins 104 ps at 1.25 GHz in run 018,
       62 ps in run 019)
   * - P3
     - The lock held release 1.1's RTL and model. Release 1.2 existed only
       as a patch on a copy, so release 1.3 built from ``rtl/`` would lose
       its function (8 gives 1, -2056 gives -128, ``ID`` 0x5354_4301)
       while the locked bench still passed against the release 1.1 model,
       and folding the patch into ``rtl/`` would fail the lock check at
       every landing.
     - serious
     - The lock holds release 1.2's model and no RTL. Release 1.2's patch
       is folded into ``rtl/`` and ``model/``, and release 1.3 applies
       none. The equivalence tool proves the release 1.3 RTL, with every
       gate held open, equal to release 1.2's patched RTL, and the directed
       case runs on the release 1.3 RTL and netlists.
     - lock check at every landing; ``make rtl-equivalence`` (complete,
       1,643 compare points with the SRAM gates alone) and its planted
       faults; the directed case on ``rtl/`` and on both levels' netlists
       at both grades; run 018
   * - P4
     - Gated SRAMs no longer stand for the 3 mW that the IR limit assumes.
       After gating a bank draws about 1.3 mW and an idle buffer 0.13 mW by
       Liberty, about 11 mW for the 12 macros against 36 mW at 3 mW each,
       so the top's IR drop would fall for the wrong reason, and the basis
       of G1 no longer holds.
     - moderate
     - The top's limits add 3 mW to every SRAM (3.35 mW at 1.25 GHz) for
       sign-off's power and IR, and the goal ``block_power_mw`` takes the
       allowance out again: ``power_mw - 36.0`` at most 36.0 mW, and
       ``power_mw - 40.2`` at most 40.0 mW.
     - ``ir`` and ``goals`` in the top's sign-off at both grades;
       ``make power-breakdown``, which states the allowance apart; run 018
   * - R12-1
     - The directed rounding case drove partition 0 of the top only, so a
       fault in partitions 1 to 3, or in the top's paths to and from them,
       was left to the random workload, which seldom saturates.
     - minor
     - The top's bench drives and checks all four partitions, each with
       the weight sets one track further on than the last, and counts the
       outputs of each partition.
     - ``make directed`` and ``make directed-netlist`` at both grades; a
       top netlist with two of ``u_chan3``'s output nets swapped fails in
       partition 3 alone (``make directed-netlist-fault``); run 018
   * - R12-2
     - The top's scan shift check stood in a fixed model for each
       partition, so the top's chain lengths were derived by adding the
       partition's, and a fault in the partition's chains as the top uses
       them (a flop skipped) could not show at the top.
     - moderate
     - The partition's trace writes its chains, the top's trace joins
       them where a top chain enters a partition, and the top's shift runs
       through the partition's routed netlist in all four places.
     - ``make check-scan`` at both grades, and the planted fault
       ``partition_flop_skipped`` (``make test-check-scan``); run 018
   * - R12-3
     - Release 1.2's directed case ran on the patched copy and the ECO
       netlists. With the patch folded into ``rtl/`` and the gates added,
       nothing would show that release 1.3 still rounds as release 1.2
       does.
     - moderate
     - The directed case runs on ``rtl/`` in CI and on both levels' routed
       netlists in ``make signoff`` at both grades, with release 1.1's
       rounding and ``ID`` as planted faults.
     - ``make directed`` (CI), ``make directed-netlist`` at both grades,
       ``make directed-fault`` and ``make directed-netlist-fault``;
       run 018
   * - R12-4
     - Two mutants of the top survive from release 1.0: a track's shadow
       weights kept through ``crst_n`` (``stc_weights``, partition 1,
       track 2), and ``sram_wdata`` in ``stc_core_regs`` loaded in every
       cycle except the first of a command. Both are argued to change
       nothing at the top's pins, without a proof or a test.
     - minor
     - None in the design. ``make mutant-proofs`` states each mutant as a
       patch on a copy of the RTL and asks the model checker whether the
       top's pins (or, where named, the registers that read the mutated
       one) ever differ, under the interface page's clock and reset rules;
       each has a planted change beside it that must differ. Mutant 14 is
       proved equal, and so is the new survivor 19 (the capture-buffer
       model writing with ``ce_in`` low, stated at the macro's pins).
       Mutant 94 is not decided: no answer on the whole top, and a
       difference on the register crossing alone that needs its cut
       slices to hold a request for 44 cycles (specification,
       Verification; the case's notes).
     - ``make mutant-proofs``; CI runs the six cases with an answer; run
       019. Open for mutant 94 in ``signoff/pending``

Findings on release 1.3
-----------------------

R13-1 was found while the mutant proofs of R12-4 were written. It is a
weakness of the function since release 1.0 and is not fixed in release 1.3,
whose function is release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - A ``crst_n`` pulse of four ``cclk`` cycles, which the interface
       allows, falls between two ``pclk`` edges while an APB access to an
       SRAM waits. The ``cclk`` side leaves its reset before the next
       ``pclk`` edge clears ``req_toggle``, sees the toggle, runs the
       dropped command, and runs it a second time when the toggle clears,
       while APB answers ``apb_slverr``. R3's rule that a pending request is
       dropped holds only for core resets that span a ``pclk`` edge.
     - moderate
     - None in release 1.3. Holding the ``cclk`` side's request state in
       reset until the APB side has seen the reset would change the
       function, so it is left to a release of its own.
     - The trace of the crossing case in ``tests/cases/mutant_proofs``
       (run 019) and a simulation of the RTL described there; open in
       release 1.3, fixed in release 1.4 (below)

Release 1.4
-----------

Findings S1 to S3 come from the review of the plan for release 1.4. One
reviewer, who had no part in the plan, got the requirements, the whole plan
with its release 1.4 section, release 1.3's README, interface page and
design review, the RTL of the APB request crossing and its reset
synchronizers, and the sign-off command's notes on ``[frozen]``, ECOs and
the lock, and worked the four-cycle ``crst_n`` pulse through the crossing.
Both fixes that the plan names can be built from the spare mix.
Utilization, the cell ceilings, the own clock and scan checks and the run
time held. Three points were left to the designers without a failing case:
which fix is taken, the hold of a spare flop's new path at FF, and the
placement of the clusters. The specification (Short core reset) takes the
NAND2 and inverter, which has no flop and so no such path, and places the
clusters from the control logic (Spare cells).

Findings R13-2 and R13-3 are weaknesses of release 1.3's hand-off and
documents, taken up with R13-1 and R12-4 in release 1.4. Runs 020 and 021
cover every row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The ``cclk`` trunk runs on M6 and M7 over the west end, where the
       APB crossing and its spares sit. Rewiring a spare and running the
       detailed router on the routed database also moves neighbouring
       wires and the trunk, so V5 to M7 differ from the base, and the count
       of rerouted nets exceeds any count derived from the touched nets
       (run 014 counted 106 and 109 against 102 edited).
     - serious
     - The five changed nets are routed in a session of their own from
       the patched DEF, every other net held as special wiring with
       exactly its shapes and M5 as the top layer, and their wiring is
       spliced into the patched DEF. ``[frozen]`` holds V5 to M9, and the
       goal for rerouted nets is the five that the edit lists.
     - ``frozen`` and ``goals`` in ``hayle_stc_eco`` and
       ``hayle_stc_1250_eco`` (5 nets rerouted, no cell added, moved or
       removed); the route check on the spliced DEF and its planted fault
       (``make test-eco``); run 021
   * - S2
     - The SDC bounds the request crossing by name. A spare that takes
       over a crossing or reset path matches none of those names, so the
       new path is timed as a plain ``pclk`` to ``cclk`` path or not at
       all, and a held reset from a ``pclk`` flop into ``cclk`` reset pins
       is covered by neither the port reset exceptions nor the crossing
       list.
     - serious
     - The ECO configurations read their own mode constraints
       (``eco/hayle_stc_eco.sdc``), which bound the path from
       ``u_apb_handshake_reset.stage2`` through the spares into
       ``u_core_handshake_reset`` to one ``cclk`` period and cut its
       removal check, found by a query on the spares, each with its
       reason, and a crossing entry of scheme ``reset`` for the new
       source.
     - ``constrained``, ``exceptions``, ``sdc`` and ``crossings`` in both
       ECO configurations; run 021
   * - S3
     - A new synthesis of the patched RTL maps the interpolators' and
       combiners' product cones differently from the base, as in release
       1.2 (E3), and ``equiv`` fails on every undecided point.
     - moderate
     - The ECO's reference netlist is the base's synthesized netlist with
       the same edit and the two spares under their layout names
       (``flow/scripts/eco_handshake_netlist.tcl``). The ``rtl`` check
       holds the ECO netlist to the patched RTL.
     - ``equiv`` and ``rtl`` in both ECO configurations; run 021
   * - R13-1
     - As above (Findings on release 1.3): a ``crst_n`` pulse of four
       ``cclk`` cycles between two ``pclk`` edges runs a dropped command
       after the reset, twice.
     - moderate
     - The ``cclk`` side's handshake reset synchronizer takes
       ``crst_n && prst_n && apb_handshake_rst_n``, so it leaves reset only
       after the ``pclk`` side has cleared the toggle (specification,
       Short core reset). A patch in ``eco/`` on a copy of the RTL, and a
       metal-only ECO on the top with a spare NAND2 and inverter.
     - ``make short-reset`` and ``make short-reset-fault`` (CI), the same
       case on the ECO netlists and on the base's in ``make signoff``;
       ``make crossing-proof`` (CI); run 021
   * - R13-2
     - The partition's Liberty views were timed on the flow's extraction,
       while the top's are on sign-off's parasitics since run 019. The
       flow's extraction read the top's ``apb_rdata[0]`` 8 ps longer than
       sign-off's.
     - minor
     - ``make partition-liberty`` writes the partition's views at each
       corner on its sign-off run's parasitics, after checking that the
       run judged the same DEF, and ``make signoff`` does so before the
       tops are signed off, so that they are judged against the views
       handed off.
     - the own views check and the standalone SDC check in ``make checks``
       at both grades; run 021
   * - R13-3
     - Release 1.3's README table of targets lost rows that release 1.2's
       had: ``lclk`` insertion and capture skew, partition utilization,
       channels, the four-state reset check, coverage and the
       synchronizers' MTBF.
     - minor
     - The README's table gives every target of the specification against
       its figure and run at both grades, port budgets and clock
       uncertainties among them.
     - README, Release 1.4
   * - R12-4
     - As above: mutant 94 of the top neither proved nor killed after two
       attempts.
     - minor
     - Third attempt: from the slice's RTL a bank request is answered
       within 12 cycles, which is proved on ``stc_slice`` alone (11
       cycles fails), with the slice's own input assumptions proved on
       the servo path and the crossing. With every cut slice held to that
       bound, mutant 94's crossing case on the release 1.4 RTL is proved
       equal by PDR (418 s), and without the bound too (133 s), because
       the fix removes the only way to launch while a command is held.
       Settled for release 1.4. On release 1.3's RTL it stays undecided,
       since its differences pass through R13-1.
     - ``make mutant-proofs-r14`` (CI), each case with a planted fault
       that fails; run 021

Release 1.5
-----------

Findings R15-1 to R15-11 come from the review of the plan for release 1.5,
by a reviewer who had no part in it and got the requirements, the plan and
its original review, the specification's lane alignment, latency and servo
sections, the interface page and the synchronizer page as changed for the
release, and the faults that the release mends. The reviewer checked the
measurement, window and loading rules with small models of the documented
rules. At 50% duty and equal pointer arrival, lanes within 1.5 cycles
always shared a frame, the worked example held, and the latency sums held
apart from R15-6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15-1
     - ``cclk`` high for 45% of the period, lanes at 2.99 and 4.46 cycles
       (1.47 apart): the later group reads as late, the two positions leave
       equal runs and the groups leave in two frames. A spread of 70 ps in
       pointer arrival does the same at 1.45 cycles.
     - serious
     - The interface states a ``cclk`` duty cycle of 45 to 55% and promises
       1.3 cycles; the specification gives the bound
       ``1 + min(D, 1 - D) - S``. The constraints hold both first stages
       within a quarter cycle of the pointer, and run 023 measures their
       data within 30 ps and clocks within 6 ps, the lanes within 60 ps.
     - run 023 (``scripts/half_cycle_paths.tcl``); no bench run at the duty
       limits, which the zero-delay bench cannot show
   * - R15-2
     - A ``frame_ref`` move of one or two cycles: lanes realign on offsets
       found against the old frame, read one or two cycles off, and the
       worst track takes 23.2 to 24.2 cycles; a lane on a ``cclk`` edge can
       drop and realign forever.
     - serious
     - A counted re-phase clears the kept offsets and window as
       ``remeasure`` does, so the lanes measure again against the new
       frame.
     - testbench re-phase cases (slot_edges run)
   * - R15-3
     - ``lrst_n`` held for 1 us during the window wait: if the wait ran on,
       it would end with no lane measured.
     - serious (documents)
     - The wait goes back to waiting for a first report after a loss, and
       no window is decided with no lane measured, as the RTL does; the
       specification now says so.
     - testbench ``lrst_n`` sweep (keep_rules run)
   * - R15-4
     - ``prst_n`` asserting 3 ns before an edge clears ``apb_ready``,
       ``apb_slverr`` and the read data at independent times, so the
       requester can take an OKAY read with part of the data cleared.
     - serious
     - Only ``apb_ready`` is gated by the reset; ``apb_slverr`` and
       ``apb_rdata`` count only with it and clear at the next edge. The
       reset's arc to ``apb_ready`` and ``servo_ready`` is bounded, and the
       interface says that an assertion within that bound of an edge may
       still let a transfer through.
     - testbench reset sweeps (servo_edges, apb_collide runs); short reset
       case
   * - R15-5
     - The plan said both toggles reset together and asynchronously, so a
       ``pclk`` edge between two clears could complete an access.
     - serious (documents)
     - The specification lists which flop each reset clears and when; the
       request toggle moves only at an edge, after ``core_ready`` is low,
       and ``core_up`` falls with ``ack_toggle``.
     - handshake reset property (``make handshake-reset-proof``)
   * - R15-6
     - The latency sums leave out the output path and the lead of the lane
       pointer over the sampling clock, up to 0.56 ns at SS, so 0.8 cycle
       of early drift without a gap exceeds 23 cycles at the pins.
     - serious
     - The specification adds the measured delays and allows the early
       drift that still meets 23 cycles at each grade.
     - run 023 (``scripts/top_pin_delays.tcl``); the worst-latency bench
       run at that drift
   * - R15-7
     - A re-phase that skips slot 2 during a reload delays the weight
       switch by a frame, to 26 cycles.
     - minor
     - The interface states up to 27 cycles across a re-phase.
     - none
   * - R15-8
     - Samples taken before a re-phase still leave with ``out_valid`` high
       in the old tag order.
     - minor
     - Stated in the specification and the interface.
     - testbench re-phase cases
   * - R15-9
     - The sample-count boundary at the pins ignores the input delays.
     - minor
     - None beyond R15-6; the count is judged in the zero-delay bench.
     - acceptance run
   * - R15-10
     - ``LANE_PHASE`` does not show the half-cycle bit, so firmware cannot
       tell from it which window end the block will choose.
     - minor
     - None: the register stays as released, and ``KEEP_CTRL.window_end``
       shows the choice.
     - none
   * - R15-11
     - The synchronizer page leaves out the falling-edge pointer
       synchronizers.
     - minor
     - Measured and added (9.3e5 and 9.0e3 years for the block).
     - synchronizer analysis
   * - R15-12
     - Found while the handshake reset proof was built, not by the review:
       ``core_ready`` falls at once when a reset asserts, and ``waiting``,
       ``ready`` and ``error`` each read it. If the fall lands in their
       sampling window so that ``ready`` takes it and ``error`` does not,
       ``apb_ready`` rises with ``apb_slverr`` low for a dropped access. A
       model that lets each of those registers take the fall one step late
       fails in step 105.
     - serious
     - Only ``core_seen`` samples the fall, and every ``pclk`` decision
       reads it. The toggle is kept through a core reset, and the ``cclk``
       side takes it as it stands while in reset, so no toggle changes
       between edges. A waiting access, or an acknowledge taken at the edge
       where ``core_seen`` falls, is answered with ``apb_slverr`` from
       ``core_seen`` itself. The handshake reset proof now gives every
       register its own lag on ``core_ready``, the acknowledge, the toggle
       and ``low_held``, proves the RTL, and fails on the first release 1.5
       commit in step 105.
     - handshake reset proof (``release_1_5_pclk_end``)
   * - R15-13
     - Found while R15-12 was mended: with ``core_seen`` one edge behind
       ``core_ready``, a reset that falls in the sampling window of a
       ``pclk`` edge leaves ``core_seen`` high for one more edge, which can
       be the edge that ends the ``pclk`` side's reset. A request launched
       there reached a ``cclk`` side released two ``cclk`` edges later and
       ran after the reset, while the ``pclk`` side answered it with
       ``apb_slverr`` (the handshake reset proof failed in step 81).
     - serious
     - The ``cclk`` side's handshake reset releases after four ``cclk``
       edges and takes the toggle in the cycle after as well, so that
       toggle arrives while it is still taken as dropped. Proved by the
       handshake reset proof. Release 1.3's handshake reset, which the
       short reset case used as its planted fault, no longer fails that
       zero-delay case, because taking the toggle in reset covers it there.
       The crossing proof still catches it (step 351), and the short reset
       case's planted fault is now an ``ack_toggle`` cleared in reset, as
       release 1.5's first commit had it.
     - handshake reset proof, crossing proof, short reset case

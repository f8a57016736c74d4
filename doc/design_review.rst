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
       together, or by ``remeasure``.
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

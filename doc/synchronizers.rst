Synchronizers
=============

Every signal that changes asynchronously to the clock that samples it passes
through a wrapper. ``stc_sync3`` (three flops) carries the lane write pointers
and the APB request toggle, which change at megahertz rates and are sampled
by ``cclk``. ``stc_sync3_fall`` (three flops, the first on the falling edge of
``cclk``) carries a second copy of each lane pointer, which tells in which
half of the cycle a write came. ``stc_sync2`` (two flops) carries the other
levels and toggles, and ``stc_reset_sync`` (two flops) carries the release of
a reset. The analysis below is why the pointer and request crossings have
three stages.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 32 20

   * - Crossing
     - Copies
     - Clocks
     - Synchronizer
     - Reset
   * - lane write pointer, 3-bit Gray
     - 16
     - ``lclk`` to ``cclk``
     - ``u_pointer_sync`` (``stc_sync3``, 3 bits) in ``stc_lane_align``
     - lane reset in ``cclk``
   * - lane write pointer, falling-edge copy
     - 16
     - ``lclk`` to ``cclk``
     - ``u_pointer_fall_sync`` (``stc_sync3_fall``, 3 bits) in
       ``stc_lane_align``
     - lane reset in ``cclk``, second and third stages only
   * - ``lrst_n``, lane side
     - 16
     - pin to ``lclk``
     - ``u_reset_sync`` in ``stc_lane_rx``
     - its input
   * - ``lrst_n``, alignment side
     - 4
     - pin to ``cclk``
     - ``u_lane_reset_sync`` in ``stc_channel``, shared by the partition's
       four lanes
     - its input
   * - ``crst_n``
     - 1
     - pin to ``cclk``
     - ``u_core_reset``
     - its input
   * - ``prst_n``
     - 1
     - pin to ``pclk``
     - ``u_apb_reset``
     - its input
   * - handshake reset (``crst_n && prst_n``)
     - 2
     - pins to ``cclk`` and ``pclk``
     - ``u_core_handshake_reset`` and ``u_core_handshake_reset_late`` (four
       stages of release), ``u_apb_handshake_reset``
     - its input, which for the ``cclk`` copy also holds until the ``pclk``
       copy releases
   * - kept-register reset (``crst_n || prst_n``)
     - 1
     - pins to ``cclk``
     - ``u_keep_reset``
     - its input
   * - APB request toggle
     - 1
     - ``pclk`` to ``cclk``
     - ``u_request_sync`` (``stc_sync3``) in ``stc_core_regs``
     - none
   * - APB acknowledge toggle
     - 1
     - ``cclk`` to ``pclk``
     - ``u_ack_sync`` in ``stc_apb_if``
     - APB reset
   * - ``core_ready``
     - 1
     - ``cclk`` to ``pclk``
     - ``core_ready`` and ``core_seen`` in ``stc_apb_if``
     - APB handshake reset on ``core_ready`` only

The Gray pointer changes one bit per FIFO write, so each lane sends one event
per ``lclk`` period to each of its two pointer synchronizers. The falling-edge
copy changes one cycle before the rising-edge copy when the write came in the
first half of the cycle. Only the lane measurement reads it, for the
half-cycle bit of ``lane_phase``, so a failure there can misjudge the half
cycle of one measurement but never a data word. Its first stage has no reset,
because no falling-edge flop of the kit has one.

``lrst_n`` clears the write pointer at once, so at the assertion the pointer
can change in two bits together. The same pin clears the rising stages of both
pointer synchronizers, and the lane then waits for a new change, so the jump is
never taken as a write. The falling-edge stage may take the jump undecided,
but the stages behind it stay cleared until the second ``cclk`` edge after the
release, which gives it the whole reset to resolve.

The request synchronizer has no reset and the acknowledge synchronizer only
the APB reset, so that a reset can end a waiting access with an error but can
never satisfy either handshake comparison. The handshake reset clears the
first stage of ``core_up``'s synchronizer at once, and the second stage,
``core_seen``, is the only register that samples that fall. A reset synchronizer sees only the
release, because the assertion is asynchronous. The FIFO entries and the APB
address, data and read data cross without a synchronizer, because each is
held stable from before it is sampled until after (the FIFO read comes at
least two cycles after the write). The reset stage inside each partition
samples ``rst_n``, which is already synchronous to ``cclk``.

Cells
-----

The table gives the cells of each stage in the synthesized netlists of both
levels at both grades.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Synchronizer
     - First stage
     - Second stage
     - Third stage
   * - ``u_pointer_sync``
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - ``DFFASRHQNx1_ASAP7_75t_L`` (8 of the 12 bits at 1.12 GHz, all at
       1.25 GHz), ``_R`` on the others
   * - ``u_pointer_fall_sync``
     - ``DFFLQNx1_ASAP7_75t_R``, and ``DFFLQNx1_ASAP7_75t_L`` on 9 of the 12
       bits at 1.25 GHz
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - ``DFFASRHQNx1_ASAP7_75t_R``
   * - ``u_request_sync``
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``DFFHQNx1_ASAP7_75t_R``, which scan insertion replaces with
       ``SDFHx1_ASAP7_75t_R``
   * - ``u_core_reset``
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - ``DFFASRHQNx1_ASAP7_75t_SL``
     -
   * - every other crossing
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - ``DFFASRHQNx1_ASAP7_75t_R``
     -

Synthesis chooses the threshold voltage of each flop by timing, and the
layout's repair can change it again. In the routed partition every third
pointer stage is ``_R`` at 1.12 GHz, and one is ``_L`` and one ``_SL`` at
1.25 GHz, while the routed top keeps the synthesized cells at both grades.
Scan leaves the first two stages of every wrapper out of the chains,
but the request synchronizer's third stage has no reset and so becomes a scan
flop, whose setup is 36.1 ps against 16.2 ps.

What sets the failure rate is the tau and ``T_w`` of each stage that resolves
and the setup of the stage that ends the chain. Where a stage was seen with
more than one cell, we take the cell that gives the lower MTBF, so the figures
below hold for either netlist. For the pointer's third stages and the ``_SL``
stage of ``u_core_reset`` that is ``DFFASRHQNx1_ASAP7_75t_R``, whose setup is
the largest, for the request's third stage the scan flop, and for the
falling-edge stage ``DFFLQNx1_ASAP7_75t_R``.

Flop figures
------------

Each cell that resolves in a stage has its own deck in
``tests/cases/synchronizer_tau/`` (``dffasrhqnx1_ss.sp``, ``dffhqnx1_ss.sp``,
``dfflqnx1_ss.sp`` and ``dfflqnx1_l_ss.sp``), which drives the kit's extracted
netlist of the cell with the SS models at 0.63 V and 100 C. Clock and data
have 20 ps ramps (10 to 90%), D rises, QN drives 1.44 fF, and RESETN and SETN
are high where the cell has them. ``scripts/measure_tau.py`` bisects for the
critical data lead to 0.2 as, then moves the data edge away from it in quarter
decades and fits the clock-to-QN delay to ``t_cq = a - tau ln(dt)``, where
``dt`` is the distance from the critical lead. It is run as::

   python3 scripts/measure_tau.py

and takes about seven minutes on four threads, two cells at a time, with its
files in ``build/mtbf/``. ``--cell NAME`` measures one cell alone.

There are two sweeps. In the first the clock holds its level for 446 ps after
the edge, as ``cclk`` does, so the master latch resolves with the slave open.
In the second the clock turns back 100 ps after the edge, so the slave latch
holds the undecided state. A long resolution at 1.12 GHz spends time in both,
so we use the larger tau for every figure. For ``DFFLQNx1`` the edge under
test is the falling one, and its critical lead is negative, because that flop
still captures data that rises 9 to 10 ps after the edge. The fitted line of
the first sweep crosses the Liberty clock-to-QN at ``dt = T_w / 2``. Data that
just misses leaves the master as undecided, but rarely moves QN past half the
supply, so we count that side of the window as equal to the captured side.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Quantity (SS, 0.63 V, 100 C), ps
     - ``DFFASRHQNx1`` ``_R``
     - ``DFFHQNx1`` ``_R``
     - ``DFFLQNx1`` ``_R``
     - ``DFFLQNx1`` ``_L``
   * - tau, master latch (fit over dt from 1e-13 to 1e-15 s)
     - 20.46
     - 20.73
     - 20.83
     - 11.33
   * - tau, slave latch (fit over dt from 1e-14 to 1e-17 s)
     - 20.93
     - 19.22
     - 19.32
     - 10.64
   * - tau used below
     - 20.93
     - 20.73
     - 20.83
     - 11.33
   * - capture window ``T_w``
     - 15.2
     - 5.5
     - 6.5
     - 7.4
   * - worst fit residual
     - 0.8
     - 0.5
     - 0.4
     - 0.7
   * - critical data lead at 50% of the supply
     - 19.0
     - 12.2
     - -10.0
     - -8.9
   * - clock-to-QN with the data 200 ps ahead, simulated
     - 102.9
     - 88.5
     - 100.4
     - 71.7
   * - clock-to-QN and setup from the SS Liberty (20 ps slews, 1.44 fF)
     - 95.2, 25.4
     - 82.7, 16.2
     - 93.9, 14.4
     - 67.7, 10.0

A check with a 0.2 ps time step instead of 0.5 ps gave 20.43 ps for the
master latch of ``DFFASRHQNx1_ASAP7_75t_R``. Only the rising data edge was
simulated. The ``_SL`` flop of ``u_core_reset`` ends a two-stage chain, so only
its setup (17.5 ps) could enter, and we take the ``_R`` flop's 25.4 ps there.
Its tau and ``T_w`` were not measured. By the falling-edge pair, whose ``_L``
flop resolves almost twice as fast as the ``_R`` one, its tau is likely well
below 20.9 ps, which is an estimate.

Failure rate
------------

We take the mean time between failures (MTBF) of each crossing from the
failure rate of a simple synchronizer in the solutions to the Chapter 10
problem set of *Digital Integrated Circuits* (2nd edition),
problem 11, part c::

   1/MTF = ((V_IH - V_IL) / V_swing) e^(-T/tau) (t_r / T_signal) / T_phi

With ``T_w = t_r (V_IH - V_IL) / V_swing``, the event rate ``f_d = 1/T_signal``,
the sampling clock ``f_c = 1/T_phi`` and the waiting time ``T = t_res``, this is
``1/MTBF = f_d f_c T_w e^(-t_res/tau)``. The block's failure rate is the sum
over all copies.

The resolution time is what is left of the sampling period after the first
flop's clock-to-QN and the next flop's setup, with each extra stage adding a
period less one clock-to-QN: ``t_res = (n - 1)(T_c - t_cq) - t_su`` for ``n``
stages. The falling-edge stage has only the low half of ``cclk`` before the
rising stage samples it, so its chain has ``t_res = (T_c/2 - t_cq,1) + (T_c -
t_cq,2) - t_su,3``. Where the stages are different cells, each stage's share
of ``t_res`` is divided by its own tau and ``T_w`` is the first stage's. We
take ``t_cq`` and ``t_su`` as the worse edge of each in the SS Liberty
(``asap7sc7p5t_SEQ_RVT_SS_nldm_220123`` and its LVT and SLVT twins) at 20 ps
slews and 1.44 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 18 18

   * - Chain
     - Sampling clock
     - Period
     - ``t_res``, 2 stages
     - ``t_res``, 3 stages
   * - ``DFFASRHQNx1`` stages
     - ``cclk``
     - 892.9 ps
     - 772.3 ps
     - 1569.9 ps
   * - ``DFFASRHQNx1`` stages
     - ``lclk``
     - 3571.4 ps
     - 3450.8 ps
     - 6927.0 ps
   * - ``DFFASRHQNx1`` stages
     - ``pclk``
     - 10000.0 ps
     - 9879.4 ps
     - 19784.2 ps
   * - request (``DFFHQNx1``, third stage ``SDFHx1``)
     - ``cclk``
     - 892.9 ps
     - 794.0 ps
     - 1584.2 ps
   * - falling-edge pointer copy (``DFFLQNx1``, then ``DFFASRHQNx1``)
     - ``cclk``
     - 892.9 ps
     - 327.2 ps
     - 1124.8 ps

Clock uncertainty, skew between the stages and the ``INVx1`` that synthesis
puts between each QN and the next D (about 15 to 20 ps at SS) shorten
``t_res``, and none of them is taken off above. The falling-edge chain also
loses whatever the low phase of ``cclk`` falls short of half a period. Every
21 ps lost divides the MTBF by e.

Results
-------

Every MTBF below is for the 1.12 GHz grade and rests on the tau and ``T_w``
of the flops above, simulated at SS, 0.63 V, 100 C. Figures are per copy, in
years. For the falling-edge copy, two stages means the falling stage and one
rising stage.

.. list-table::
   :header-rows: 1
   :widths: 34 8 16 14 14 14

   * - Crossing
     - Copies
     - Events per second
     - ``t_res``, 2 stages
     - MTBF, 2 stages
     - MTBF, 3 stages
   * - lane write pointer
     - 16
     - 2.8e8
     - 772.3 ps
     - 70
     - 2.5e18
   * - lane write pointer, falling-edge copy
     - 16
     - 2.8e8
     - 327.2 ps
     - 1.0e-7
     - 3.7e9
   * - ``lrst_n`` into ``lclk``
     - 16
     - 1e3 (estimate)
     - 3450.8 ps
     - 3.0e63
     - 4.0e135
   * - ``lrst_n`` into ``cclk``
     - 4
     - 1e3 (estimate)
     - 772.3 ps
     - 2.0e7
     - 7.0e23
   * - ``crst_n`` into ``cclk``
     - 1
     - 1e3 (estimate)
     - 772.3 ps
     - 2.0e7
     - 7.0e23
   * - ``prst_n`` into ``pclk``
     - 1
     - 1e3 (estimate)
     - 9879.4 ps
     - 2.0e197
     - 6.5e402
   * - handshake reset into ``cclk``
     - 1
     - 2e3 (estimate)
     - 772.3 ps
     - 9.8e6
     - 3.5e23
   * - handshake reset into ``pclk``
     - 1
     - 2e3 (estimate)
     - 9879.4 ps
     - 1.0e197
     - 3.3e402
   * - kept-register reset into ``cclk``
     - 1
     - 2e3 (estimate)
     - 772.3 ps
     - 9.8e6
     - 3.5e23
   * - APB request toggle
     - 1
     - 5e7
     - 794.0 ps
     - 4.5e3
     - 1.6e20
   * - APB acknowledge toggle
     - 1
     - 5e7
     - 9879.4 ps
     - 4.0e192
     - 1.3e398
   * - ``core_ready``
     - 1
     - 4e3 (estimate)
     - 9879.4 ps
     - 5.0e196
     - 1.6e402
   * - whole block, two stages everywhere
     -
     -
     -
     - 6.5e-9
     -
   * - whole block, three stages on the pointers and the request
     -
     -
     -
     - 2.2e6
     -

The rates come from the design. A lane writes one word per ``lclk`` period.
The request toggles at most once per APB access, which lasts at least two
``pclk`` cycles, and the acknowledge toggles once per request. The reset rates
are our assumption of at most one release per millisecond on each reset pin.
A combined reset can be released by either pin, and ``core_ready`` changes
twice for each of those releases. The reset rows also take the D-pin window
for the RESETN recovery window, which was not simulated.

With two stages everywhere the block would fail every 0.2 s at SS, nearly all
of it in the falling-edge copies, whose first stage has only half a cycle to
resolve. Without them it fails about once in four years, and nearly all of
that comes from the 16 rising-edge pointer synchronizers and the request
synchronizer, which sample events at megahertz rates with one ``cclk`` period
to resolve. All three have a third stage. The block then reaches about two
million years, limited by the reset copies into ``cclk`` at the assumed reset
rate, and the remaining crossings can stay at two stages. The 16 falling-edge
copies give 0.9% of the failure rate and the rising-edge copies and the
request almost nothing.

With a third pointer stage a word is written two to three cycles before its
transition cycle instead of one to two, so the FIFO residence and the
specification's worst-track latency grow by one cycle, to 21.2 cycles with a
gap in the measured slots and 22.2 without. Both stay within the
specification's 23. A third request stage adds one ``cclk`` cycle to an access
that takes about ten ``pclk`` cycles.

Locked lane clocks
------------------

The MTBF table assumes that data edges fall evenly across the sampling period.
``lclk`` is locked to ``cclk``/4, so a lane's edges instead keep their place
against ``cclk``, and the table gives the average over lane phases. A lane
whose edges sit on the critical lead fails ``T_c / (sqrt(2 pi) sigma)`` times
more often, where ``sigma`` is the rms jitter between ``lclk`` and ``cclk``. With
1 ps (an estimate) this is 356 times, and that lane's MTBF is 0.2 years with
two stages and 7.0e15 years with three. The falling-edge copy has its critical
lead half a cycle away, so no lane sits on both, and a lane on that lead gives
1.0e7 years for its falling-edge copy.

The 1.25 GHz grade
------------------

The 1.25 GHz grade has the same synchronizers, clocked at 800 ps (``cclk``)
and 3200 ps (``lclk``), with ``pclk`` unchanged. Its figures come from the
same script, run as::

   python3 scripts/measure_tau.py --grade 1250

which simulates the flops again with the clock holding its level for 400 ps
in the first sweep, writes its files to ``build/1250/mtbf/`` and uses
1.25 GHz and 312.5 MHz for the sampling clocks and the pointer rate. The
latest resolution in those sweeps ends 277.5 ps after the edge, before the
clock turns, so the shorter half cycle changes nothing. For
``DFFASRHQNx1_ASAP7_75t_R`` the fit gave tau 20.47 ps (master) and 20.97 ps
(slave) and ``T_w`` 15.14 ps, against 20.46 ps, 20.93 ps and 15.18 ps above.
The small differences are numerical: the two runs put the critical lead
3e-18 s apart, and the slave sweep comes within 1e-17 s of it. The other
three flops gave their 1.12 GHz figures within 0.04 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 18 18

   * - Chain
     - Sampling clock
     - Period
     - ``t_res``, 2 stages
     - ``t_res``, 3 stages
   * - ``DFFASRHQNx1`` stages
     - ``cclk``
     - 800.0 ps
     - 679.4 ps
     - 1384.2 ps
   * - ``DFFASRHQNx1`` stages
     - ``lclk``
     - 3200.0 ps
     - 3079.4 ps
     - 6184.2 ps
   * - ``DFFASRHQNx1`` stages
     - ``pclk``
     - 10000.0 ps
     - 9879.4 ps
     - 19784.2 ps
   * - request (``DFFHQNx1``, third stage ``SDFHx1``)
     - ``cclk``
     - 800.0 ps
     - 701.1 ps
     - 1398.5 ps
   * - falling-edge pointer copy (``DFFLQNx1``, then ``DFFASRHQNx1``)
     - ``cclk``
     - 800.0 ps
     - 280.7 ps
     - 985.5 ps

The reset rates are the same assumption as above, and the other rates
follow the design: a lane writes 3.125e8 words a second. Figures are per
copy, in years, at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 8 16 14 14 14

   * - Crossing
     - Copies
     - Events per second
     - ``t_res``, 2 stages
     - MTBF, 2 stages
     - MTBF, 3 stages
   * - lane write pointer
     - 16
     - 3.125e8
     - 679.4 ps
     - 0.63
     - 2.5e14
   * - lane write pointer, falling-edge copy
     - 16
     - 3.125e8
     - 280.7 ps
     - 8.9e-9
     - 3.6e6
   * - ``lrst_n`` into ``lclk``
     - 16
     - 1e3 (estimate)
     - 3079.4 ps
     - 4.0e55
     - 8.2e119
   * - ``lrst_n`` into ``cclk``
     - 4
     - 1e3 (estimate)
     - 679.4 ps
     - 2.0e5
     - 7.8e19
   * - ``crst_n`` into ``cclk``
     - 1
     - 1e3 (estimate)
     - 679.4 ps
     - 2.0e5
     - 7.8e19
   * - ``prst_n`` into ``pclk``
     - 1
     - 1e3 (estimate)
     - 9879.4 ps
     - 8.7e196
     - 1.2e402
   * - handshake reset into ``cclk``
     - 1
     - 2e3 (estimate)
     - 679.4 ps
     - 9.9e4
     - 3.9e19
   * - handshake reset into ``pclk``
     - 1
     - 2e3 (estimate)
     - 9879.4 ps
     - 4.4e196
     - 6.1e401
   * - kept-register reset into ``cclk``
     - 1
     - 2e3 (estimate)
     - 679.4 ps
     - 9.9e4
     - 3.9e19
   * - APB request toggle
     - 1
     - 5e7
     - 701.1 ps
     - 45
     - 1.9e16
   * - APB acknowledge toggle
     - 1
     - 5e7
     - 9879.4 ps
     - 1.8e192
     - 2.4e397
   * - ``core_ready``
     - 1
     - 4e3 (estimate)
     - 9879.4 ps
     - 2.2e196
     - 3.1e401
   * - whole block, two stages everywhere
     -
     -
     -
     - 5.6e-10
     -
   * - whole block, three stages on the pointers and the request
     -
     -
     -
     - 2.0e4
     -

The 93 ps shorter ``cclk`` period takes about 4.4 tau from every resolution
into ``cclk``, which alone makes each of those crossings fail about 84 times
more often. The faster sampling clock, and for the pointers the faster
writes, add a factor of 1.1 to 1.25. The falling-edge copies lose 46 ps of
their half cycle as well, about 6.7 tau in all, and fail about 1,000 times
more often. With the design's three stages on the pointers and the request,
the block reaches about 20,000 years at SS, against 2.2e6 years at 1.12 GHz.
As there, the total is set by the two-stage reset synchronizers into ``cclk``
at the assumed release rate (the four ``lrst_n`` copies give 40% of the
failure rate). The falling-edge copies give 9% and the other
three-stage crossings almost nothing. Note that the falling-edge copies fail at
a rate fixed by the design, so with fewer reset releases they soon set the
block's figure: at one release per second on every pin it is about 2.2e5
years here and 2.1e8 years at 1.12 GHz.

A lane locked on the critical lead fails ``800 / (sqrt(2 pi) x 1 ps)``, about
320 times more often than the average, which gives 7.8e11 years for that
lane with three stages (0.002 years with two). A lane on the falling edge's
critical lead gives 1.1e4 years for its falling-edge copy. These figures take
the same assumptions as at 1.12 GHz: the rising data edge only, the D-pin
window for the reset recovery window, and no loss of ``t_res`` to clock
uncertainty, skew or the inverters between the stages.

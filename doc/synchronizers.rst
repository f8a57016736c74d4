Synchronizers
=============

Every signal that changes asynchronously to the clock that samples it passes
through a wrapper. ``stc_sync3`` (three flops) carries the lane write pointers
and the APB request toggle, which change at megahertz rates and are sampled
by ``cclk``. ``stc_sync2`` (two flops) carries the other levels and toggles,
and ``stc_reset_sync`` (two flops) carries the release of a reset. Synthesis
maps them all to ``DFFASRHQNx1_ASAP7_75t_R``. The analysis below is why the
first two crossings have three stages.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 10 16 44

   * - Crossing
     - Copies
     - Clocks
     - Synchronizer
   * - lane write pointer, 3-bit Gray
     - 16
     - ``lclk`` to ``cclk``
     - ``u_pointer_sync`` (``stc_sync3``, 3 bits) in ``stc_lane_align``
   * - ``lrst_n``, lane side
     - 16
     - pin to ``lclk``
     - ``u_reset_sync`` in ``stc_lane_rx``
   * - ``lrst_n``, alignment side
     - 16
     - pin to ``cclk``
     - ``u_reset_sync`` in ``stc_lane_align``
   * - ``crst_n``
     - 1
     - pin to ``cclk``
     - ``u_core_reset``
   * - ``prst_n``
     - 1
     - pin to ``pclk``
     - ``u_apb_reset``
   * - handshake reset (``crst_n && prst_n``)
     - 2
     - pins to ``cclk`` and ``pclk``
     - ``u_core_handshake_reset``, ``u_apb_handshake_reset``
   * - kept-register reset (``crst_n || prst_n``)
     - 1
     - pins to ``cclk``
     - ``u_keep_reset``
   * - APB request toggle
     - 1
     - ``pclk`` to ``cclk``
     - ``u_request_sync`` (``stc_sync3``) in ``stc_core_regs``
   * - APB acknowledge toggle
     - 1
     - ``cclk`` to ``pclk``
     - ``u_ack_sync`` in ``stc_apb_if``
   * - ``core_ready``
     - 1
     - ``cclk`` to ``pclk``
     - ``u_core_ready_sync`` in ``stc_apb_if``

The Gray pointer changes one bit per FIFO write, so each lane sends one event
per ``lclk`` period. A reset synchronizer sees only the release, because the
assertion is asynchronous. The FIFO entries and the APB address, data and read
data cross without a synchronizer, because each is held stable from before it
is sampled until after (the FIFO read comes at least two cycles after the
write). The reset stage inside each partition samples ``rst_n``, which is
already synchronous to ``cclk``.

Flop figures
------------

The testbench deck ``tests/cases/synchronizer_tau/dffasrhqnx1_ss.sp`` drives
the kit's extracted netlist of ``DFFASRHQNx1_ASAP7_75t_R`` with the SS models at
0.63 V and 100 C. Clock and data have 20 ps ramps (10 to 90%), D rises, QN
drives 1.44 fF, and RESETN and SETN are high. ``scripts/measure_tau.py``
bisects for the critical data lead to 0.2 as, then moves the data edge away
from it in quarter decades and fits the clock-to-QN delay to ``t_cq = a - tau ln(dt)``,
where ``dt`` is the distance from the critical lead. It is run as::

   python3 scripts/measure_tau.py

and takes about five minutes on two threads, with its files in
``build/mtbf/``.

There are two sweeps. In the first the clock stays high for 446 ps, as
``cclk`` does, so the master latch resolves with the slave open. In the second
the clock falls 100 ps after the edge, so the slave latch holds the undecided
state. A long resolution at 1.12 GHz spends time in both, so we use the
larger tau for every figure. The fitted line of the first sweep crosses the
Liberty clock-to-QN at ``dt = T_w / 2``. Data that just misses leaves the
master as undecided, but rarely moves QN past half the supply, so we count
that side of the window as equal to the captured side.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity (DFFASRHQNx1_ASAP7_75t_R, SS, 0.63 V, 100 C)
     - Value
   * - tau, master latch (fit over dt from 1e-13 to 1e-15 s)
     - 20.46 ps
   * - tau, slave latch (fit over dt from 1e-14 to 1e-17 s)
     - 20.93 ps
   * - tau used below
     - 20.93 ps
   * - capture window ``T_w``
     - 15.2 ps
   * - worst fit residual
     - 0.8 ps
   * - critical data lead at 50% of the supply
     - 19.0 ps
   * - clock-to-QN with the data 200 ps ahead, simulated
     - 102.9 ps
   * - clock-to-QN and setup from the SS Liberty (20 ps slews, 1.44 fF)
     - 95.2 ps, 25.4 ps

A check with a 0.2 ps time step instead of 0.5 ps gave 20.43 ps for the
master latch. Only the rising data edge was simulated.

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
stages. We take ``t_cq`` = 95.2 ps and ``t_su`` = 25.4 ps, the worse edge of
each in the SS Liberty (``asap7sc7p5t_SEQ_RVT_SS_nldm_220123``) at 20 ps slews
and 1.44 fF.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Sampling clock
     - Period
     - ``t_res``, 2 stages
     - ``t_res``, 3 stages
   * - ``cclk``
     - 892.9 ps
     - 772.3 ps
     - 1569.9 ps
   * - ``lclk``
     - 3571.4 ps
     - 3450.8 ps
     - 6927.0 ps
   * - ``pclk``
     - 10000.0 ps
     - 9879.4 ps
     - 19784.2 ps

Clock uncertainty, skew between the stages and any inverter that synthesis
puts between QN and the next D shorten ``t_res``. Every 21 ps lost divides the
MTBF by e.

Results
-------

Every MTBF below is for the 1.12 GHz grade and rests on the tau and ``T_w``
of ``DFFASRHQNx1_ASAP7_75t_R`` simulated at SS, 0.63 V, 100 C. Figures are
per copy, in years.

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
   * - ``lrst_n`` into ``lclk``
     - 16
     - 1e3 (estimate)
     - 3450.8 ps
     - 3.0e63
     - 4.0e135
   * - ``lrst_n`` into ``cclk``
     - 16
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
     - 772.3 ps
     - 393
     - 1.4e19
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
     - 4.3
     -
   * - whole block, three stages on the pointers and the request
     -
     -
     -
     - 9.4e5
     -

The rates come from the design. A lane writes one word per ``lclk`` period.
The request toggles at most once per APB access, which lasts at least two
``pclk`` cycles, and the acknowledge toggles once per request. The reset rates
are our assumption of at most one release per millisecond on each reset pin.
A combined reset can be released by either pin, and ``core_ready`` changes
twice for each of those releases. The reset rows also take the D-pin window
for the RESETN recovery window, which was not simulated.

With two stages the block fails about once in four years at SS, and nearly
all of that comes from the 16 pointer synchronizers and the request
synchronizer, which sample events at megahertz rates with one ``cclk`` period
to resolve. These have a third stage (``stc_sync3``). The block then reaches about a
million years, limited by the reset copies into ``cclk`` at the assumed reset
rate, and the remaining crossings can stay at two stages.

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
two stages and 7.0e15 years with three.

The 1.25 GHz grade
------------------

The 1.25 GHz grade has the same synchronizers, clocked at 800 ps (``cclk``)
and 3200 ps (``lclk``), with ``pclk`` unchanged. Its figures come from the
same script, run as::

   python3 scripts/measure_tau.py --grade 1250

which simulates the flop again with the clock high for 400 ps in the first
sweep, writes its files to ``build/1250/mtbf/`` and uses 1.25 GHz and
312.5 MHz for the sampling clocks and the pointer rate. The latest
resolution in that sweep ends 277.5 ps after the edge, before the clock
falls, so the shorter high time changes nothing. The fit gave tau 20.47 ps
(master) and 20.97 ps (slave) and ``T_w`` 15.14 ps, against 20.46 ps,
20.93 ps and 15.18 ps above. The small differences are numerical: the two
runs put the critical lead 3e-18 s apart, and the slave sweep comes within
1e-17 s of it.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Sampling clock
     - Period
     - ``t_res``, 2 stages
     - ``t_res``, 3 stages
   * - ``cclk``
     - 800.0 ps
     - 679.4 ps
     - 1384.2 ps
   * - ``lclk``
     - 3200.0 ps
     - 3079.4 ps
     - 6184.2 ps
   * - ``pclk``
     - 10000.0 ps
     - 9879.4 ps
     - 19784.2 ps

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
   * - ``lrst_n`` into ``lclk``
     - 16
     - 1e3 (estimate)
     - 3079.4 ps
     - 4.0e55
     - 8.2e119
   * - ``lrst_n`` into ``cclk``
     - 16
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
     - 679.4 ps
     - 4.0
     - 1.6e15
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
     - 0.039
     -
   * - whole block, three stages on the pointers and the request
     -
     -
     -
     - 9.4e3
     -

The 93 ps shorter ``cclk`` period takes about 4.4 tau from every resolution
into ``cclk``, which alone makes each of those crossings fail about 84 times
more often. The faster sampling clock, and for the pointers the faster
writes, add a factor of 1.1 to 1.25. With the design's three stages on the
pointers and the request, the block reaches about 9,400 years at SS,
against 9.4e5 years at 1.12 GHz. As there, the total is set by the
two-stage reset synchronizers into ``cclk`` at the assumed release rate
(the 16 ``lrst_n`` copies give about three quarters of the failure rate),
and the three-stage crossings add almost nothing.

A lane locked on the critical lead fails ``800 / (sqrt(2 pi) x 1 ps)``, about
320 times more often than the average, which gives 7.8e11 years for that
lane with three stages (0.002 years with two). These figures take the same
assumptions as at 1.12 GHz: the rising data edge only, the D-pin window for
the reset recovery window, and no loss of ``t_res`` to clock uncertainty,
skew or an inverter between the stages.

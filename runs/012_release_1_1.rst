Run 012: release 1.1 from a clean checkout
==========================================

A fresh clone of commit b84f276 was built with ``make signoff`` and, side by
side, with ``make signoff GRADE=1250``. Each laid out both levels of its
grade, ran the sign-off command on each level, wrote the hand-off views and
ran the own checks. Both grades took 42 to 43 minutes on 15 cores. Every
final DEF is byte for byte that of run 011, whose figures were recorded in
``runs/signoff.csv`` before this run, so the ``record`` check compared them
and passed::

   SIGNOFF PASS stc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayle_stc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS stc_channel_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS hayle_stc_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.12 GHz partition
     - 1.12 GHz top
     - 1.25 GHz partition
     - 1.25 GHz top
   * - Setup (SS)
     - +92.3 ps
     - +73.3 ps
     - +69.0 ps
     - +51.4 ps
   * - Hold (FF)
     - +14.2 ps
     - +8.4 ps
     - +14.0 ps
     - +6.5 ps
   * - IR drop, VDD and VSS
     - 0.14%, 0.15%
     - 1.15%, 0.85%
     - 0.19%, 0.21%
     - 1.04%, 0.94%
   * - Power (workload, SS)
     - 3.04 mW
     - 56.2 mW
     - 3.36 mW
     - 62.4 mW
   * - Cells (ceiling)
     - 9,458 (19,000)
     - 13,339 (27,000)
     - 9,776 (19,000)
     - 13,720 (27,000)
   * - Bench: lane and servo latency
     - 17 and 19 cycles
     - 17 and 19 cycles
     - 17 and 20 cycles
     - 17 and 20 cycles

The top's goals held at both grades: acceptance latency 5 samples with
spread 0, 156 switches with spread 0, die area 33,831.2 um2. Coverage and
mutants are the same at both grades (the RTL is the same): partition 30 of
30 and 20 of 20, top 29 of 30 and 19 of 20, whose two survivors are those of
release 1.0. The ``rtl`` check notes that its comparison is not a full proof
at either grade: in the top 288 of 11,182 compare points (the interpolators'
``product_held``) rest on 20,000 random cycles, and in the partition 46 of
11,169 at 1.12 GHz and 54 at 1.25 GHz (the combiners' ``product``). The DRC
judged 72 of the top's 360 windows and 36 of the partition's 40 in each run,
and no further seeds were run.

Own checks
----------

The own checks of the first pass stopped on two faults of the checks
themselves, which were mended, and the checks were run again in the same
clone on the same layouts:

- The floorplan check followed scan chains only through buffers. With a
  setup margin the repair rebuffers a flop's ``QN`` with inverters where it
  also drives logic, and the partition's chain 1 stopped at ``rebuffer854``
  with 66 flops behind it. The scan shift simulation, which follows
  inverters and their parity, shifted all eight chains. The floorplan check
  now follows inverters too.
- Flat timing read the 1.12 GHz mode constraints at both grades, so the
  1.25 GHz top was timed at 892.9 ps. It also chose its own reference
  register for the port budgets among all registers of the flat block, the
  partitions' included, and read the hold of ``servo_offset[3]`` at -0.1 ps
  where the top's sign-off reads +6.5 ps from its own registers. It now
  takes the top's constraints as its sign-off run read them, at each mode
  and corner, and the grade's partition constraints. The model-arc check
  read the 1.12 GHz constraints too and now reads the grade's.

.. list-table::
   :header-rows: 1

   * - Own check
     - 1.12 GHz
     - 1.25 GHz
   * - reset, four-state
     - 719 samples, none unknown
     - the same
   * - floorplan
     - 25 and 78 items passed
     - 25 and 78 items passed
   * - scan shift
     - 8 and 40 chains
     - 8 and 40 chains
   * - SLVT share
     - 4.5% (partition), 8.0% (top)
     - 2.8%, 12.8%
   * - ``cclk`` on sign-off's parasitics
     - 455 ps insertion, 42 ps skew over 12,575 registers
     - 464 ps, 45 ps
   * - ``lclk``
     - 132 to 138 ps, skew 4 to 6 ps
     - 131 to 139 ps, skew 4 to 7 ps
   * - flat timing, functional
     - setup +73.1 ps (SS), hold +8.4 ps (FF)
     - +51.3 ps, +6.5 ps
   * - flat timing, shift
     - over 2.3 ns setup, hold +8.4 ps
     - over 2.3 ns, +6.5 ps
   * - views (abstracts, pin orders)
     - passed at both levels
     - passed at both levels
   * - Liberty arcs against the layout
     - failed: top at SS, ``apb_wdata[0]`` rising setup 16.2 ps off
     - passed, largest 13.5 ps
   * - standalone SDCs
     - 72 and 228 path groups within 5 ps, largest 0.0 ps
     - the same

``make test-checks`` then saw each own check fail on every one of its 31
planted faults in ``tests/cases/``, among them the new ones: an SS constraint
file read at FF, a routed partition timed without parasitics and a flat top
without one partition copy's parasitics.

The one miss is listed in ``signoff/pending``. The top's slow view gives the
rising ``apb_wdata[0]`` setup arc as 235.9 ps, and the layout reads 219.7 ps.
The view errs on the safe side, the falling arc is 5.9 ps off, and the same
arc was 9.1 ps off in release 1.0 without a found cause. The pin order files
of the two grades are identical at both levels.

Not run or not checked
----------------------

- Further DRC seeds on the new layouts.
- Release bars (``--release``), because ``signoff/pending`` holds the
  model-arc item.
- The standalone SDCs and the views were read only by OpenSTA.

Weaknesses
----------

- The 1.25 GHz top meets hold at FF by 6.5 ps, on the servo inputs, against
  a flow margin of 10 ps. The flow reads that hold about 3.5 ps better than
  sign-off, which picks its reference register at each corner alone.
- At 1.25 GHz the block's synchronizer MTBF at SS is 9.4e3 years, against
  9.4e5 at 1.12 GHz, and the two-stage reset synchronizers into ``cclk`` set
  it (Synchronizers, The 1.25 GHz grade). The specification gives no limit.
- Flat timing now takes the top's port budgets from its sign-off run rather
  than choosing a reference itself, so it repeats sign-off's choice of
  reference register instead of checking it.

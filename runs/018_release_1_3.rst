Run 018: release 1.3 signed off
===============================

Both levels of both grades were laid out from the release 1.3 RTL (SRAM and
interpolator gates) and the layout scripts of commit f8c3f87 and later, four
threads a stage, and each configuration was run whole with ``--record``,
partition first, with ``make views``, ``make checks`` on the routed layouts,
the directed case on both levels' netlists and ``make power-breakdown``
after it. The 1.25 GHz top was laid out a third time during the run, as
below; its partition is the same layout (same DEF) throughout.

Verdicts::

   SIGNOFF PASS stc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hayle_stc: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS stc_channel_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hayle_stc_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record
   own checks at 1.12 GHz: 21 of 21 passed
   own checks at 1.25 GHz: 20 of 21 passed (the cclk skew with the SRAM clock pins failed)

``record`` is not applicable in a run that writes ``runs/signoff.csv``; the
next whole run compares with it.

Power
-----

The power goal takes the 3 mW (3.35 mW) IR allowance of each SRAM out of the
top's figure. ``make power-breakdown`` gives the whole table; its output is
in ``power/`` beside this file.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Group (mW)
     - 1.2, 1.12 GHz
     - 1.3, 1.12 GHz
     - 1.2, 1.25 GHz
     - 1.3, 1.25 GHz
   * - 12 SRAMs
     - 37.72
     - 3.00
     - 41.91
     - 3.02
   * - SRAM and interpolator gates with the pin buffers
     - (none)
     - 0.02
     - (none)
     - 0.02
   * - top clock network
     - 2.28
     - 1.55
     - 2.48
     - 1.63
   * - top registers: interpolators
     - 1.52
     - 0.16
     - 1.69
     - 0.17
   * - top registers: the rest
     - 1.83
     - 1.84
     - 2.04
     - 2.05
   * - top combinational logic
     - 0.70
     - 0.71
     - 0.87
     - 0.80
   * - four partitions
     - 12.22
     - 12.19
     - 13.46
     - 13.44
   * - block (``block_power_mw``)
     - 56.27
     - 19.47
     - 62.46
     - 21.12

The macros draw 8% of their release 1.2 power. A bank's clock pin now
charges only in the cycles that it is accessed, which the workload's power
window (the whole run, table loads included) puts at about 6% of the
cycles. The interpolators' flops draw a tenth of what they did, and the top's
clock network a third less, because the trees behind the interpolator gates
switch only during reloads. The gates themselves, 24 ``ICGx1`` and 12
``BUFx4`` pin buffers, draw 0.02 mW. Leakage is now 9.8% of the block
(1.90 mW, of which the SRAMs 1.55 mW).

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Sign-off (ps)
     - 1.2, 1.12 GHz
     - 1.3, 1.12 GHz
     - 1.2, 1.25 GHz
     - 1.3, 1.25 GHz
   * - partition setup at SS, hold at FF
     - +92.1, +14.2
     - +81.6, +13.7
     - +52.1, +14.0
     - +75.9, +14.5
   * - top setup at SS, hold at FF
     - +73.3, +8.4
     - +55.3, +7.7
     - +51.4, +6.5
     - +3.4, +7.5
   * - ``cclk`` insertion, skew (registers)
     - 454, 42
     - 479, 57
     - 464, 45
     - 485, 85
   * - with the 12 SRAM clock pins
     - (not measured)
     - 500, 77
     - (not measured)
     - 505, 104 (over the limit)
   * - SRAM clock pins at SS
     - 355 to 450 (flow)
     - 421 to 500
     - (not measured)
     - 405 to 505
   * - worst hold over the 752 SRAM inputs at FF
     - (not measured)
     - +8.4
     - (not measured)
     - +7.5

The partition is a new layout of the release 1.2 RTL, not release 1.2's ECO
layout, so its figures move either way (at 1.25 GHz the partial-sum path
that the ECO had slowed is back, +75.9 ps). The top's setup is set at both
grades by the servo input registers. The release 1.2 figures of the SRAM
input hold and of the clock skew with the SRAM pins were not measured: those
checks are new.

The servo inputs at 1.25 GHz
----------------------------

At 1.25 GHz the servo input registers' setup at SS and hold at FF both
bind, because the register that the port budgets count from differs between
the corners (an interpolator register at SS, a slice register at FF), and
the inputs' hold needs delay that setup cannot spare. Three layouts were
signed off:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Routed-database repair of the top
     - setup at SS (ps)
     - hold at FF (ps)
   * - setup margin 40 ps (run 017)
     - +39.8
     - -4.2
   * - a second hold repair with a setup margin of 10 ps
     - -6.4 (17 servo inputs)
     - +11.2
   * - the same, with the port budgets read again from the routed tree
     - +3.4
     - +7.5

The second layout missed setup because the flow's repair counted the budgets
from the references that the constraints had picked right after the tree,
before the gates were tapped and the layout routed; sign-off picks the
register nearest the routed mean. Reading the constraints again at the
routed-database repair gives the repair sign-off's window. The setup margin
left, 3.4 ps, is thin; moving the servo input registers to a leaf near the
mean arrival would widen the window and was not done.

The ``cclk`` skew at 1.25 GHz
-----------------------------

The own clock check counts the 12 SRAM clock pins with the registers since
this release. At 1.25 GHz it reads 104 ps against the 100 ps limit::

   ok   cclk skew over 12583 registers 85 ps, limit 100 ps
   note: cclk at 12 SRAM clock pins 378 to 505 ps
   FAIL cclk skew over 12583 registers and 12 SRAM clock pins 104 ps, limit 100 ps

The registers alone spread over 85 ps (45 ps in release 1.2), because the
trees behind the interpolator gates are not balanced with the rest, and one
SRAM gate's tap puts its macro's clock pin before the earliest register:
the tap is chosen one tree level at a time, and a level is about 25 ps. At
1.12 GHz the same check reads 77 ps. Sign-off's own clock check passes at
both grades, and setup and hold at the macro pins are met. The miss is
listed in ``signoff/pending``; one attempt was made. A tap chosen between
levels (a delay cell on the gate's clock input) would close it.

Scan
----

Every chain shifts at both grades: 8 in each partition and 40 in the
block, the top's now through the partitions' routed netlists. Chains are
stitched afresh, so partition chains 0 to 3 hold 585 flops each and invert
(release 1.2: chains 1 and 2 at 586, not inverting); the integration notes
give every chain.

What was not run
----------------

DRC beyond the command's sample of windows; the own checks' planted faults
(``make test-checks``) on these layouts; the release 1.2 figures of the new
SRAM-pin checks. The 1.12 GHz layouts were built again after the 1.25 GHz
change to the routed-database repair, which is off at 1.12 GHz: the DEFs,
abstracts and Liberty views came out the same, and only the GDS files
differ, by the date that they carry.

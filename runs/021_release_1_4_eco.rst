Run 021: the release 1.4 ECO on run 020's bases, and the release layouts
========================================================================

The metal-only ECO (``make eco``) ran on run 020's routed base tops of both
grades. The partition's Liberty views were then written on its sign-off run's
parasitics (``make partition-liberty``, R13-2), and the two base tops and the
two ECO tops were signed off whole with ``--record``, four runs side by side
at four threads each. ``make views``, ``make checks`` on the bases,
``make eco-checks`` on the release layouts, the directed cases on the
release and base netlists and ``make power-breakdown`` followed.

Verdicts::

   SIGNOFF PASS hayle_stc: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS hayle_stc_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS hayle_stc_eco: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS hayle_stc_1250_eco: 31 passed; not applicable: antenna, rebuilt, record
   own checks on the bases: 21 of 21 passed at 1.12 GHz, 21 of 21 at 1.25 GHz
   own checks on the release layouts: 21 of 21 passed at 1.12 GHz, 21 of 21 at 1.25 GHz

(``record`` is not applicable in a run that records.) Run 020's partition
runs stand for the partitions, which did not change. ``signoff/`` beside
this file holds an excerpt (``release_1_4_run021.txt``).

The edit
--------

``flow/scripts/eco_handshake.tcl`` found the handshake nets by the pins of
``u_core_handshake_reset`` and ``u_apb_handshake_reset.u_select`` and took
the free NAND2 and inverter of the nearest cluster that holds both,
``spare_00_handshake_nand2x1_3`` and ``spare_00_handshake_invx1_0``, at both
grades. A first version took the NAND2 from another cluster at 1.25 GHz,
which made a sixth changed net (the second cluster's tie), so the script now
takes both gates from one cluster. Five nets changed, no cell was added,
moved, removed or resized, and no input was left undriven. The changed nets
were routed from the patched DEF in a session of their own, every other net
held as special wiring and M5 as their top layer, on M2 to M5, with no
violation in the router's count before and after the splice. Outside those
five nets the ECO's final DEF is the base's, line for line.

Before the bases existed the method was tried on release 1.3's routed top:
five small nets were destroyed and routed again with every other net held,
and only those five changed. A planted short was caught by the route check
(16 violations).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Sign-off figure
     - base 1.12
     - ECO 1.12
     - base 1.25
     - ECO 1.25
   * - Setup, worst over modes (ps)
     - +74.3
     - +74.3
     - +33.8
     - +33.8
   * - Hold at FF (ps)
     - +8.57
     - +8.57
     - +8.52
     - +8.52
   * - Exceptions, excepted endpoints
     - 14, 1,372
     - 16, 1,376
     - 14, 1,372
     - 16, 1,376
   * - Block power (mW)
     - 19.35
     - 19.35
     - 21.24
     - 21.24
   * - ``frozen``: cells added, moved, removed, resized; nets rerouted
     -
     - 0, 0, 0, 0; 5
     -
     - 0, 0, 0, 0; 5
   * - ``equiv``, registers proved against the edited reference
     - 3,205 of 3,205
     - 3,205 of 3,205
     - 3,205 of 3,205
     - 3,205 of 3,205

The two new exceptions are the ECO's bound on the new reset path and its
cut removal check. In the router's own timing session on sign-off's SS
parasitics the path took 223.6 ps against 892.9 ps at 1.12 GHz and 256.9 ps
against 800 ps at 1.25 GHz. The crossings check found the new source
``u_apb_handshake_reset.stage2`` under its ``reset`` entry and no unlisted
crossing. The ECO configurations run the bench, coverage and mutants on the
patched RTL: 28 of 30 mutants caught and 19 of 20 in control logic, the same
three survivors as release 1.3 (14, 19 and 94), all now proved equal at the
pins. Coverage is 98.8% of lines.

Partition views on sign-off parasitics
--------------------------------------

Written on the flow's extraction, the partition's views had put the top's
standalone SDC up to 5.7 ps off its sign-off run in the ``lclk`` groups
(``make views`` failed its SDC correlation at both grades, because the top
had been signed off against the older views). ``make signoff`` now writes
the partition's views on its sign-off parasitics before the top is signed
off. The top's setup and hold at sign-off did not move (+74.3 and +8.57 ps
both ways at 1.12 GHz), and the standalone SDCs then matched sign-off in
all 228 path groups within 0.0 ps at both grades.

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Case
     - 1.12 GHz
     - 1.25 GHz
   * - Short reset case, release netlists (220 cases)
     - 0 late or repeated
     - 0 late or repeated
   * - Short reset case, base netlists (planted fault)
     - 34 cases failed, caught
     - 44 cases failed, caught
   * - Directed rounding case, release netlists
     - 9,426 partition and 4 x 7,250 top outputs, none wrong
     - 9,426 and 4 x 7,262, none wrong
   * - Crossing property, patched RTL (``make crossing-proof``)
     - proved by PDR in 7 s; release 1.3's RTL fails in step 207
     -
   * - Mutant 94, patched RTL (``make mutant-proofs-r14``)
     - equal, proved by PDR (418 s with the 12-cycle slice bound, 133 s
       without)
     -

The property and mutant proofs are on the RTL, so they hold for both
grades.

``make test-checks LAYOUT_STAGE=final`` then planted every own check's
faults on the base layouts of each grade, one grade after the other: 56
faults caught at each grade, the eight new spare faults among them, and
none missed. A first try on the ECO folder failed, because the ECO folder
holds no placement stage (the floorplan and scan faults need
``LAYOUT_STAGE=final``) and because both grades ran at once and shared the
acceptance faults' folder, which is not kept per grade; those misses were
of the test set-up, not of the checks. ``.ci/run`` in a fresh clone with an
empty HOME passed 9 of 9 steps in 19 min 24 s, with both release runs beside
it. Whether sign-off's sampled DRC windows covered the ECO's changed
wiring at the west end was not read; the router's own check of the spliced
layout found no violation on those nets.

Run 020: release 1.4 bases with spare cells
===========================================

Both levels of both grades were laid out again from release 1.3's RTL with
the spare step after global placement (commit bd51835), four threads a
stage, and each configuration was signed off whole. The partitions passed
at once. The tops failed only the sign-off record, because the spares and
the new placement moved the cell area and wire length by 2.5 to 3.5%, so the
main figures of both tops were recorded again (``--record`` on placement,
routing and slack). The 1.12 GHz top also needed one fix first, below.

Verdicts of the whole runs::

   SIGNOFF PASS stc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS stc_channel_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hayle_stc (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL hayle_stc_1250 (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt
        fail cell_area_um2: 3130.5, recorded as 3053 (within 61.1)
        fail wire_length_um: 2.494e+05, recorded as 2.4322e+05 (within 4.86e+03)

Run 021 signs the same bases off again whole, with the partition's views on
its sign-off parasitics, and gives SIGNOFF PASS for both tops.

Hold of the 1.12 GHz top
------------------------

The first 1.12 GHz top with spares ended 4.5 ps short of hold at FF in the
flow's own report, on ``frame_ref`` into ``u_frame.ref_seen`` and on a servo
input, and sign-off's slack check read +0.8 ps. The routed-database repair
had found no hold miss, because at 1.12 GHz it repaired against the port
budgets that the constraints pick after the tree, while the report and
sign-off count them from the routed tree's mean arrival. Release 1.3 did the
latter at 1.25 GHz only (run 018). With ``ECO_BUDGETS_ROUTED`` at both grades
the repair added the missing delay and the flow read +2.3 ps, sign-off
+8.6 ps. The 1.25 GHz top built again with the same setting gave the same
DEF (SHA-256 66add9d0...).

Spares and their cost
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure (sign-off)
     - partition 1.12
     - partition 1.25
     - top 1.12
     - top 1.25
     - source
   * - Spare clusters, spares and ties
     - 10, 100, 20
     - 10, 100, 20
     - 12, 120, 24
     - 12, 120, 24
     - placement check
   * - Setup, release 1.3 (run 019)
     - +81.6 ps
     - +75.9 ps
     - +76.7 ps
     - +14.4 ps
     - sign-off
   * - Setup, run 020
     - +80.2 ps
     - +71.8 ps
     - +74.3 ps
     - +33.8 ps
     - sign-off
   * - Hold at FF, run 019 and run 020
     - +13.7, +14.2 ps
     - +14.5, +14.0 ps
     - +8.3, +8.6 ps
     - +8.3, +8.5 ps
     - sign-off
   * - Cell area, run 019 and run 020
     - 2,282, 2,304 um2
     - 2,322, 2,342 um2
     - 3,053, 3,130 um2
     - 3,051, 3,158 um2
     - sign-off
   * - Power, run 019 and run 020
     - 3.05, 3.01 mW
     - 3.36, 3.33 mW
     - 19.50, 19.35 mW (block)
     - 21.28, 21.24 mW (block)
     - sign-off

The spares take 15.6 um2 in a partition and 18.7 um2 in the top. The rest
of the growth in cell area comes from the new placement, mostly hold and
repair buffers (the top's cell area grew 77 and 107 um2). Their leakage is
0.014 uW a partition at TT and 0.19 uW in the top at SS, the corners at which
each level's power is counted, so the block's power did not rise: it fell by
0.15 and 0.04 mW with the new placements. The 1.25 GHz top's setup margin
rose from +14.4 to +33.8 ps with the new placement of the servo path, which
release 1.3 had found the tightest.

Each cluster was placed where ``flow/scripts/spare_cells.tcl`` put it
and legalized beside it. In the partition every register group lies within
15 um of a cluster (the farthest, ``g_lane[0].u_rx``, at 14.8 um). The top's
two clusters ``spare_00_handshake`` and ``spare_01_apb_reset`` lie at the west
edge, within 3 um of the handshake reset synchronizers
(``runs/pictures/hayle_stc_spares.png``).

Not run in this run: the own checks, which run 021 ran on these layouts.

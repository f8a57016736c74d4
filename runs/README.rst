Runs
====

Each row is one layout run that decided something. Slack is at SS in the
functional mode from the flow's own timing report (not the sign-off
command's) unless the record says otherwise. Hold before the clock tree is
with ideal clocks and counts for nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 10 10 10 10 8 18

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 001
     - stc_channel
     - global placement
     - +116.7
     - 0
     - -5.8 (ideal)
     - 0.098
     - not run
     - 2,023 um2 cells, 3,405 um2 outline
   * - 001
     - hayle_stc
     - global placement
     - +50.9
     - 0
     - -11.8 (ideal)
     - 0.099
     - not run
     - 2,755 um2 cells, 33,667 um2 die

   * - 002
     - stc_channel
     - sign-off (whole run)
     - +52.7
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - 2,296 um2 cells, 3,424 um2 outline

   * - 003
     - hayle_stc
     - sign-off (whole run)
     - passed (figure not kept)
     - 0
     - passed (figure not kept)
     - 0
     - 0
     - netlist checks stopped on clashing names
   * - 004
     - stc_channel
     - sign-off (whole run)
     - +59.4
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - 2,296 um2 cells, 3,424 um2 outline
   * - 004
     - hayle_stc
     - sign-off (whole run)
     - +28.3
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 3,196 um2 cells, 33,831 um2 die
   * - 005
     - hayle_stc
     - sign-off (whole run)
     - +42.6
     - 0
     - +12.4 (FF)
     - 1 track
     - 0
     - 3,118 um2 cells, 33,831 um2 die
   * - 006
     - both
     - release sign-off runs
     - +59.4, +42.6
     - 0
     - +14.5, +12.4 (FF)
     - (layouts of 004 and 005)
     - 0
     - unchanged
   * - 007
     - both
     - clean-checkout rebuild, sign-off, release runs, further DRC seeds
     - +59.4, +42.6
     - 0
     - +14.5, +12.4 (FF)
     - (same DEFs as 004 and 005)
     - 0 (217 of 360 and 40 of 40 windows)
     - unchanged
   * - 008
     - hayle_stc
     - sign-off of the run 007 layout under corrected limits
     - +42.6
     - 0
     - +12.4 (FF)
     - (layout of run 007)
     - 0
     - unchanged; power 56.0 mW, IR 0.94%
   * - 009
     - both, 1.25 GHz
     - routed, sign-off slack only
     - +42.4, +32.5
     - 0
     - +13.3, +3.8 (FF)
     - 0
     - 0 (router)
     - partition outline grown to 44.82 um
   * - 010
     - both grades
     - routed, sign-off slack only (tops)
     - +16.9 (1.25 GHz top), +50.9 (1.12 GHz top)
     - 0
     - +8.9, +8.7 (FF)
     - 0
     - 0 (router)
     - frozen outlines
   * - 011
     - both grades
     - routed, sign-off slack only
     - top +51.4 and +73.3, partition +69.0 and +92.3
     - 0
     - top +6.5 and +8.4, partition +14.0 and +14.2 (FF)
     - 0
     - 0 (router)
     - frozen outlines
   * - 012
     - both grades
     - clean-checkout rebuild, whole sign-off, views, own checks
     - 1.12 GHz +92.3 and +73.3; 1.25 GHz +69.0 and +51.4
     - 0
     - +14.2 and +8.4; +14.0 and +6.5 (FF)
     - (same DEFs as 011)
     - 0
     - partition 2,285 and 2,312 um2 cells, top 3,050 and 3,139 um2
   * - 013
     - both grades
     - clean checkout of the release commit, as 012
     - as 012
     - 0
     - as 012
     - (same DEFs as 011)
     - 0
     - unchanged
   * - 014
     - both grades
     - release 1.2 ECO on the 013 layouts, whole sign-off of the four ECO
       configurations, views, own checks
     - 1.12 GHz +92.1 and +73.3; 1.25 GHz +52.1 and +51.4
     - 0
     - +14.2 and +8.4; +14.0 and +6.5 (FF)
     - 0 (incremental route)
     - 0
     - partition +44 cells (2,290 and 2,318 um2 cells), top +12 and +13
   * - 015
     - both grades
     - clean checkout of the release 1.2 commit: released and ECO
       configurations signed off, views, own checks
     - as 014
     - 0
     - as 014
     - 0 (as 014)
     - 0
     - as 014

   * - 016
     - both levels, both grades
     - release 1.2 rebuilt; power check only
     - as 015
     - 0
     - as 015
     - 0
     - not run
     - as 015
   * - 017
     - hayle_stc, both grades
     - sign-off, slack, electrical, clocks, power and IR only
     - +59.1 / +39.8 (SRAM gates only)
     - 0 / 0
     - +7.9 / -4.2 (FF)
     - 0
     - not run
     - 3,096 um2 cells (1.12 GHz)
   * - 018
     - both levels, both grades
     - sign-off (whole run), views, own checks
     - top +55.3 / +3.4; partition +81.6 / +75.9
     - 0
     - top +7.7 / +7.5; partition +13.7 / +14.5 (FF)
     - 0
     - 0
     - 3,096 and 2,282 um2 cells (1.12 GHz)
   * - 019
     - both levels, both grades
     - sign-off (whole run), views, own checks, planted faults
     - top +76.7 / +14.4; partition +81.6 / +75.9
     - 0
     - top +8.3 / +8.3; partition +13.7 / +14.5 (FF)
     - 0
     - 0
     - 3,053 and 2,282 um2 cells (1.12 GHz)

   * - 020
     - both levels, both grades
     - release 1.4 bases with spares: sign-off (whole run)
     - top +74.3 / +33.8; partition +80.2 / +71.8
     - 0
     - top +8.6 / +8.5; partition +14.2 / +14.0 (FF)
     - 0
     - 0
     - 3,130 and 2,304 um2 cells (1.12 GHz), spares 18.7 and 15.6 um2
   * - 021
     - hayle_stc, both grades
     - release 1.4 ECO; bases and ECO signed off whole, views, own checks
     - ECO top +74.3 / +33.8 (as the bases)
     - 0
     - +8.6 / +8.5 (FF)
     - 0 (5 nets routed apart)
     - 0
     - no cell added, moved or removed; 5 nets rerouted

   * - 022
     - both levels, both grades
     - clean checkout of the release 1.4 commit, ``make signoff``
     - as 021
     - 0
     - as 021
     - (same DEFs as 021)
     - 0
     - as 021
   * - 023
     - hayle_stc, 1.12 GHz
     - routed, sign-off slack, clocks and electrical
     - +74.4
     - 0
     - +6.7 (FF)
     - 0
     - not run
     - 3,186 um2 cells, 33,831 um2 die
   * - 023
     - hayle_stc_1250
     - routed, sign-off slack, clocks and electrical
     - +40.4
     - 0
     - +2.5 (FF)
     - 0
     - not run
     - 33,831 um2 die
   * - 023
     - stc_channel, 1.12 GHz
     - routed, sign-off without the bench (then changing)
     - +70.3
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 2,346 um2 cells, 3,424 um2 outline
   * - 025
     - stc_channel, both grades
     - routed, sign-off slack and electrical
     - +78.6 / +67.0
     - 0
     - +14.0 / +14.1 (FF)
     - 0
     - not run
     - 2,001.6 / 2,032.5 um2 cells at the floorplan
   * - 025
     - hayle_stc, both grades
     - routed, sign-off slack, electrical, rtl and crossings
     - +70.2 / +21.8
     - 0
     - +8.9 / +8.3 (FF)
     - 0
     - not run
     - 33,831 um2 die
   * - 026
     - all four levels
     - signed off from a clean checkout
     - +78.6, +70.2, +66.1, +17.8
     - 0
     - +14.0, +8.9, +14.0, +8.4 (FF)
     - 0
     - 0
     - partition 2,320.5 and 2,349.5 um2 cells routed
   * - 027
     - all four levels
     - signed off from a clean checkout
     - +71.2, +74.9, +81.3, +26.8
     - 0
     - +14.1, +8.1, +14.0, +3.5 (FF)
     - 0
     - 0
     - partition 2,313.1 and 2,328.3 um2 cells routed, 58.0% and 58.6% at
       the floorplan

From run 002 on, slack and hold are the sign-off command's. Records: 001
(first placement of both levels), 002 (first whole sign-off of the routed
partition), 003 (first whole sign-off of the top), 004 (both levels rebuilt,
top IR drop over its share), 005 (top grid rebuilt, sign-off passes), 006 (release runs of both levels
and a rebuild from a clean checkout), 007 (release 1.0: sign-off against the
limits of the RTL freeze from a clean checkout, the hand-off views and DRC on
further windows), 008 (the 1.12 GHz top signed off again on the release
layout under the corrected SRAM power), 009 (the 1.25 GHz grade laid out as
the flow stood), 010 (slice taps and the inputs' hold), 011 (setup margins
in the repair and the threshold-voltage plan), 012 (release 1.1: both grades
signed off from a clean checkout, with the views and own checks), 013 (the
release commit built again from a clean checkout), 014 (the release 1.2 ECO
on the release 1.1 layouts of both grades), 015 (release 1.2 built from a
clean checkout), 016 (release 1.2's power by group), 017 (the first release
1.3 layouts), 018 (release 1.3 signed off at both grades), 019 (release 1.3's
top clock tree balanced between the taps, and the mutant proofs), 020 (the
release 1.4 bases with spare cells), 021 (the release 1.4 ECO and the
release layouts signed off), 022 (release 1.4 from a clean checkout), 023
(the release 1.5 layouts), 024 (release 1.5 from a clean checkout), 025
(the APB crossing mend and the partition's area), 026 (release 1.5 signed
off from a clean checkout with every surviving mutant answered), 027
(release 1.6: the partition's second area change, signed off from a clean
checkout).

``signoff/`` holds short excerpts of the sign-off command's output, one file a
run and level, and ``signoff.csv`` the figures of the last recorded run. An
excerpt keeps the command's own lines, with the build folder written as
``build/`` (a link to a cache folder on the build machine) and nothing else
changed. ``pictures/`` holds the layout picture of each level, made by
``make pictures``, ``make gate-pictures`` and ``make spare-pictures``;
``hayle_stc_small.png`` is ``hayle_stc_final.png`` scaled to a third with
ImageMagick (``convert hayle_stc_final.png -resize 1218x348
hayle_stc_small.png``).

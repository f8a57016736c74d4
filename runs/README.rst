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

Records: 001 (first placement of both levels), 002 (first whole sign-off of
the routed partition).

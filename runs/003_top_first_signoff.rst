Run 003: first whole sign-off of the routed top
===============================================

The top was taken to GDS for the first time (die 355.968 x 95.04 um, M1 to
M7 for signals, the M8 and M9 mesh) and the whole
``signoff run signoff/hayle_stc.toml`` was run on it. Slack, clocks,
electrical rules, routing, DRC, LVS and the bench passed. Every check that
reads the routed netlist stopped before judging anything: rtl, structure,
crossings, equiv, power, ir, parasitics and gatesim.

The cause was a naming clash. The clock trunk script and the SRAM clock
buffers in the tree hook named each buffer's output net after the buffer
(``cclk_tap_0`` was a cell and a wire), which the router accepts and the
netlist reader refuses. Both scripts now name the nets ``<buffer>_out``.
The eight checks stood in ``signoff/pending`` until run 004.

Not checked in this run: flat timing, since it needs the netlists and
parasitics that a complete run writes.

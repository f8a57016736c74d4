# Router settings that the flow's own scripts have no variable for. The flow sources this file
# as the platform's PLATFORM_TCL at each stage's design load, so it sources the platform's first.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Hold repair pads no end that already meets HOLD_SLACK_MARGIN. By default the router keeps
# more slack in hand past the margin, which put surplus delay buffers on the top's cclk inputs
# (three of the six on frame_ref) and took their setup slack.
if { [info commands flow_repair_timing_helper] eq "" } {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper { args } {
    flow_repair_timing_helper {*}$args -hold_missed_only
  }
}

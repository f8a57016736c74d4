# stc_channel functional mode, read ahead of stc_channel.sdc

set cclk_period 892.857
set lclk_period 3571.428
set lane_window_at_pin 1
set lane_settle 1386
set port_budget 550

# Test pins
# Functional use holds scan shift and the reset bypass off. The flow leaves scan_en free, so that
# the shift paths are timed and repaired too, and keeps the reset bypass off, because the bypass
# would time the raw reset pins against every clock.
if {![info exists ::env(STC_TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

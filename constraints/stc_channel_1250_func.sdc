# stc_channel functional mode of the 1.25 GHz grade, read ahead of stc_channel.sdc

set cclk_period 800.0
set lclk_period 3200.0
set lane_window_at_pin 1
set lane_settle 1200
set port_budget 480

# Test pins
# Functional use holds scan shift and the reset bypass off. The flow leaves scan_en free, so that
# the shift paths are timed and repaired too, and keeps the reset bypass off, because the bypass
# would time the raw reset pins against every clock.
if {![info exists ::env(STC_TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

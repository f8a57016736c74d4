# hayle_stc functional mode, read ahead of hayle_stc.sdc

set cclk_period 892.857
set lclk_period 3571.428
set pclk_period 10000.0
set lane_window_at_pin 1
set lane_settle 1386

# Test pins
# Functional use holds scan shift and the reset bypass off. The flow leaves scan_en free, so that
# the shift paths are timed and repaired too, and keeps the reset bypass off, because the bypass
# would time the raw reset pins against every clock.
if {![info exists ::env(STC_TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# hayle_stc scan shift mode of the 1.25 GHz grade, read ahead of hayle_stc.sdc

set cclk_period 10000.0
set lclk_period 10000.0
set pclk_period 10000.0
set lane_window_at_pin 0

# Lane window and port budgets as in the functional mode
set lane_settle 1200

# Shift enables the chains and takes the resets straight from the pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

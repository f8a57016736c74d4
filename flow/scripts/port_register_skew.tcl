# Port registers of the core clock whose clock comes early

# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival
# of those registers. A register at the head of a scan chain can sit behind a clock gate whose
# branch the tree builder left early, and a buffer before its clock pin brings it back. We aim at
# PORT_REGISTER_SKEW percent of the period, inside sign-off's bar, and add at most
# PORT_CLOCK_BUFFERS buffers to a register.
set clock [get_clocks cclk]
set period [get_property $clock period]
set limit [expr { $::env(PORT_REGISTER_SKEW) / 100.0 * $period }]

# Clock pins of the cclk registers that take or give a port's data. The scan enable, test mode and
# resets are left out: sign-off holds the first two, and the resets are not port paths.
proc port_register_clocks { clock } {
  set clocks {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [get_full_name $port] in {scan_en test_mode crst_n prst_n lrst_n} } { continue }
    lappend inputs $port
  }
  set ends [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin [get_pins -quiet $ends] {
    set inst [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if { $clock_pin eq "" } { continue }
    if { [lsearch -exact [get_full_name [get_property $clock_pin clocks]] [get_full_name $clock]] < 0 } { continue }
    dict set clocks [get_full_name $clock_pin] 1
  }
  return [dict keys $clocks]
}

proc clock_mean { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

set pins [port_register_clocks $clock]
set mean [clock_mean $pins]
set added 0
foreach pin $pins {
  set count 0
  while { [get_property [get_pins $pin] arrival_max_rise] < $mean - $limit && $count < $::env(PORT_CLOCK_BUFFERS) } {
    insert_buffer -buffer_cell $::env(PORT_CLOCK_BUFFER) -load_pins [get_pins $pin] \
      -buffer_name port_clock_delay_$added -net_name port_clock_delay_$added
    estimate_parasitics -global_routing
    incr count
    incr added
  }
}
puts [format "Port registers: %d on cclk, mean %.1f ps, %d clock buffers added" [llength $pins] $mean $added]

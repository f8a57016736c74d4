# The partition's worst shift input, scan_in[4], gets a setup budget 50 ps later than the routed
# layout gives, as a reference register read at the wrong corner would make it
# Mode: shift
# Corner: SS
# Expect: FAIL sdc correlation stc_channel: lclk_0 shift SS setup
proc fault {mode corner text} {
  set pattern {\nset_input_delay -clock lclk_0 -max ([0-9.]+) \[get_ports \{scan_in\[4\]\}\]\n}
  if {$mode ne "shift" || $corner ne "SS" || ![regexp $pattern $text line delay]} {
    return $text
  }
  set late [string map [list " -max $delay " " -max [expr {$delay + 50}] "] $line]
  return [string map [list $line $late] $text]
}

# The functional SDC loses the reset inputs' hold exception, as a writer that drops a command
# with its comment paragraph would lose it
# Mode: func
# Corner: SS
# Expect: FAIL sdc correlation stc_channel: func SS: the standalone SDC lacks 'set_false_path -hold
proc fault {mode corner text} {
  if {$mode ne "func"} {
    return $text
  }
  return [string map [list "\nset_false_path -hold -from \[get_ports \{lrst_n rst_n\}\]\n" "\n"] $text]
}

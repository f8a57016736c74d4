# The functional file for FF holds the budgets of the SS file, as a hand-off that gives the SS file
# for every corner would. At FF the clocks arrive earlier than at SS, so the budgets are off.
# Mode: func
# Corner: FF
# Expect: FAIL sdc correlation stc_channel: [^ ]+ func FF (setup|hold):
proc fault {mode corner text} {
  if {$mode ne "func" || $corner ne "FF"} {
    return $text
  }
  set channel [open $::sdc_folder/stc_channel_func_SS.sdc]
  set slow [read $channel]
  close $channel
  return $slow
}

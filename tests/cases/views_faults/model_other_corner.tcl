# Expect: model arc lane_d\[0\] lclk\[0\] (setup|hold)_
# The fast view is checked in place of the slow one
set channel [open [string map {_slow.lib _fast.lib} $::env(MODEL)]]
set model_text [read $channel]
close $channel

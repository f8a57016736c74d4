# Expect: pin order file disagrees with the DEF for lane_d\[[01]\]
# Two neighbouring lane pins trade places in the pin order
set lines [split $pins_text "\n"]
set first [lsearch -glob $lines {lane_d\[0\],*}]
set second [lsearch -glob $lines {lane_d\[1\],*}]
lset lines $first [regsub {,1$} [lindex $lines $first] ,2]
lset lines $second [regsub {,2$} [lindex $lines $second] ,1]
set pins_text [join $lines "\n"]

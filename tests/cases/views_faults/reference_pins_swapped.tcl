# Expect: pin order of lane_d\[0\] differs from release 1\.5
# Two neighbouring lane pins trade places in the layout, and the abstract, DEF and pin order all
# follow, so that only the reference can tell
regexp {  PIN lane_d\[0\]\n.*?(RECT\s[^;]*;)} $lef_text all first_rect
regexp {  PIN lane_d\[1\]\n.*?(RECT\s[^;]*;)} $lef_text all second_rect
regsub {(  PIN lane_d\[0\]\n.*?)RECT\s[^;]*;} $lef_text "\\1$second_rect" lef_text
regsub {(  PIN lane_d\[1\]\n.*?)RECT\s[^;]*;} $lef_text "\\1$first_rect" lef_text
regexp {\n    - lane_d\[0\] \+ NET [^;]*\+ FIXED (\( \d+ \d+ \))} $def_text all first_place
regexp {\n    - lane_d\[1\] \+ NET [^;]*\+ FIXED (\( \d+ \d+ \))} $def_text all second_place
regsub {(\n    - lane_d\[0\] \+ NET [^;]*\+ FIXED )\( \d+ \d+ \)} $def_text "\\1$second_place" def_text
regsub {(\n    - lane_d\[1\] \+ NET [^;]*\+ FIXED )\( \d+ \d+ \)} $def_text "\\1$first_place" def_text
regexp -line {^lane_d\[0\],(.*)$} $pins_text first_row first
regexp -line {^lane_d\[1\],(.*)$} $pins_text second_row second
set pins_text [string map [list $first_row "lane_d\[0\],$second" $second_row "lane_d\[1\],$first"] $pins_text]

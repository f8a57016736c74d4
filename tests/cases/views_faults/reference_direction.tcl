# Expect: pin lane_aligned\[0\] has direction input in the abstract, output in release 1\.5
# An output of release 1.5 is an input in the layout, its abstract and its pin order
regsub {(  PIN lane_aligned\[0\]\n\s+DIRECTION) OUTPUT} $lef_text {\1 INPUT} lef_text
regsub {(\n    - lane_aligned\[0\] \+ NET lane_aligned\[0\] \+ DIRECTION) OUTPUT} $def_text {\1 INPUT} def_text
regsub -line {^(lane_aligned\[0\]),output,} $pins_text {\1,input,} pins_text

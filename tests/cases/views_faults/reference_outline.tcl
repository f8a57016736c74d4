# Expect: outline 77\.382 x 44\.280 um differs from release 1\.5's 77\.328 x 44\.280 um
# The outline grows east by one placement site, and the rail ends on the east edge move with it,
# in the abstract, DEF and pin order alike
regsub -line {^(\s*SIZE) 77\.328 BY} $lef_text {\1 77.382 BY} lef_text
regsub -all -line {^(\s*RECT\s+)77\.31 (\S+) 77\.328 } $lef_text {\177.364 \2 77.382 } lef_text
regsub -line {^DIEAREA \( 0 0 \) \( 77328 44280 \) ;} $def_text {DIEAREA ( 0 0 ) ( 77382 44280 ) ;} def_text
regsub -all {\+ LAYER (M[12]) \( 318 (-?\d+) \) \( 336 } $def_text {+ LAYER \1 ( 372 \2 ) ( 390 } def_text
regsub -all {\+ LAYER (M[12]) \( 510 (-?\d+) \) \( 528 } $def_text {+ LAYER \1 ( 564 \2 ) ( 582 } def_text
regsub -all -line {,77\.319,} $pins_text {,77.373,} pins_text

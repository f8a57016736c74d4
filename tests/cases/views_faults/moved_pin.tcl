# Expect: pin cclk: shape .* of the layout is not in the abstract
# The abstract's core clock pin stands one M5 track east of the layout's
regexp {  PIN cclk\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $lef_text rect x1 y1 x2 y2
set moved [format "%.3f %s %.3f %s" [expr { $x1 + 0.064 }] $y1 [expr { $x2 + 0.064 }] $y2]
set lef_text [string map [list $rect [string map [list "$x1 $y1 $x2 $y2" $moved] $rect]] $lef_text]

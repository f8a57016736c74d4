# Expect: pin cclk: shape .* in the abstract in place of release 1.5's
# The layout has the core clock pin one M5 track east of release 1.5's, and the abstract, DEF and
# pin order all agree on it, so that only the reference can tell
set track 48
regexp {  PIN cclk\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $lef_text rect x1 y1 x2 y2
set moved [format "%.3f %s %.3f %s" [expr { $x1 + $track / 1000.0 }] $y1 [expr { $x2 + $track / 1000.0 }] $y2]
set lef_text [string map [list $rect [string map [list "$x1 $y1 $x2 $y2" $moved] $rect]] $lef_text]
regexp {\n    - cclk \+ NET cclk [^;]*\+ FIXED \( (\d+) (\d+) \) N ;} $def_text statement x y
set def_text [string map [list $statement [string map [list "( $x $y )" "( [expr { $x + $track }] $y )"] $statement]] $def_text]
regexp -line {^cclk,input,signal,N,M5,(\S+),(\S+),(\d+)$} $pins_text row x_um y_um order
set pins_text [string map [list $row [format "cclk,input,signal,N,M5,%.3f,%s,%s" [expr { $x_um + $track / 1000.0 }] $y_um $order]] $pins_text]

# Expect: model arc out_data\[0\] cclk clock to output
# The view of out_data[0] gains 25 ps on every clock-to-output entry, as a view written with the
# clock port's driving cell in its constraints would
set start [string first {pin("out_data[0]") } $model_text]
set end [string first {pin(} $model_text $start+1]
set block [string range $model_text $start $end-1]
set shifted [regsub -all {values\(([^)]*)\)} $block {values(@\1@)}]
set parts [split $shifted @]
for { set index 1 } { $index < [llength $parts] } { incr index 2 } {
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} [lindex $parts $index]] {
    lappend rows \"[join [lmap value [split [string trim $row \"] ,] { format %.2f [expr { $value + 25 }] }] ,]\"
  }
  lset parts $index [join $rows ",\\\n "]
}
set model_text [string replace $model_text $start $end-1 [join $parts ""]]

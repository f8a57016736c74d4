# Picture of a layout over its die, with the boxes of the named cells in pixels beside it
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set resolution [expr { [info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.05 }]
set x0 [expr { [$die xMin] / double($micron) }]
set y0 [expr { [$die yMin] / double($micron) }]
set x1 [expr { [$die xMax] / double($micron) }]
set y1 [expr { [$die yMax] / double($micron) }]

# Part of the die only, as x0 y0 x1 y1 in um
if { [info exists ::env(AREA)] } {
  lassign $::env(AREA) x0 y0 x1 y1
}

# Named cells, one a line
set file [open $::env(CELLS)]
set names [split [string trim [read $file]] \n]
close $file
set boxes [open $::env(BOXES) w]
foreach name $names {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "no cell $name in $::env(DEF)"
  }
  set box [$inst getBBox]
  if { [$box xMax] / double($micron) < $x0 || [$box xMin] / double($micron) > $x1
       || [$box yMax] / double($micron) < $y0 || [$box yMin] / double($micron) > $y1 } {
    continue
  }
  puts $boxes [format "%d %d %d %d" \
    [expr { int(([$box xMin] / double($micron) - $x0) / $resolution) }] \
    [expr { int(($y1 - [$box yMax] / double($micron)) / $resolution) }] \
    [expr { int(([$box xMax] / double($micron) - $x0) / $resolution) }] \
    [expr { int(($y1 - [$box yMin] / double($micron)) / $resolution) }]]
}
close $boxes

save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Instances/Physical/* false} $::env(PNG)

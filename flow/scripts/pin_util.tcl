# Pin placement on one edge, on the tracks of a vertical or horizontal layer

proc edge_tracks { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] eq "VERTICAL" } {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Keep-out windows (in dbu) around the partition's power straps, so that no pin lands on one
proc strap_windows { } {
  if { ![info exists ::env(STRAP_PITCH)] } { return {} }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set pair [expr { 2 * $::env(STRAP_WIDTH) + $::env(STRAP_SPACING) }]
  set windows {}
  for { set x $::env(STRAP_OFFSET) } { $x * $dbu < [$die xMax] } { set x [expr { $x + $::env(STRAP_PITCH) }] } {
    lappend windows [expr { round(($x - 0.1) * $dbu) }] [expr { round(($x + $pair + 0.1) * $dbu) }]
  }
  return $windows
}

proc free_track { position } {
  foreach { low high } [strap_windows] {
    if { $position >= $low && $position <= $high } { return 0 }
  }
  return 1
}

# Pins of PIN_LENGTH (um) into the die where it is set, else the layer's least
proc pin_size { edge } {
  if { ![info exists ::env(PIN_LENGTH)] } { return {} }
  if { $edge in {north south} } {
    return [list -pin_size [list 0.024 $::env(PIN_LENGTH)]]
  }
  return [list -pin_size [list $::env(PIN_LENGTH) 0.024]]
}

# Spreads the pins evenly between from and to (um) along the edge, in the order given,
# each on the free track nearest its share of the span
proc place_pin_row { pins edge layer from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tracks [lsort -integer [lmap t [edge_tracks $layer] { if { [free_track $t] } { set t } else { continue } }]]
  set count [llength $pins]
  set step [expr { ($to - $from) / max($count, 1) }]
  set taken {}
  set index 0
  foreach pin $pins {
    set want [expr { round(($from + ($index + 0.5) * $step) * $dbu) }]
    set best ""
    foreach track $tracks {
      if { [dict exists $taken $track] } { continue }
      if { $best eq "" || abs($track - $want) < abs($best - $want) } { set best $track }
    }
    dict set taken $best 1
    set along [expr { double($best) / $dbu }]
    switch $edge {
      north { set location [list $along [expr { double([$die yMax]) / $dbu }]] }
      south { set location [list $along [expr { double([$die yMin]) / $dbu }]] }
      west { set location [list [expr { double([$die xMin]) / $dbu }] $along] }
      east { set location [list [expr { double([$die xMax]) / $dbu }] $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary {*}[pin_size $edge]
    incr index
  }
}

# Bus bits in index order, low first
proc bus_bits { name low high } {
  set bits {}
  for { set i $low } { $i <= $high } { incr i } { lappend bits "$name\[$i\]" }
  return $bits
}

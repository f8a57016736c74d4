# Abstract and pin order of a routed level against its DEF, its flow settings and an earlier release
# Usage: tclsh scripts/check_views.tcl LEF PINS DEF CONFIG REFERENCE, with FAULT naming a planted fault

lassign $argv lef_path pins_path def_path config_path reference_path
set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass { message } {
  puts "ok   $message"
}

proc stop { message } {
  puts "FAIL $message"
  exit 1
}

proc slurp { path } {
  if { $path eq "" || ![file readable $path] } {
    stop "views check: cannot read '$path'"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set lef_text [slurp $lef_path]
set pins_text [slurp $pins_path]
set def_text [slurp $def_path]
set config_text [slurp $config_path]
set reference_text [slurp $reference_path]

# A planted fault edits the texts above, for the check's own test
if { [info exists ::env(FAULT)] && $::env(FAULT) ne "" } {
  source $::env(FAULT)
}

# Flow settings: the top routing layer, and the grid's pin layer from the level's grid script
if { ![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*=\s*(M\d+)\s*$} $config_text -> top_layer] } {
  stop "views check: no MAX_ROUTING_LAYER in $config_path"
}
if { ![regexp -line {^\s*export\s+PDN_TCL\s*=\s*\S*/(\S+\.tcl)\s*$} $config_text -> pdn_script] } {
  stop "views check: no PDN_TCL in $config_path"
}
set pdn_text [slurp [file join [file dirname $config_path] .. scripts $pdn_script]]
set supply_layers [lmap {match layer} [regexp -all -inline -line {define_pdn_grid\s.*-pins\s+(\S+)} $pdn_text] { set layer }]
set supply_layers [lsort -unique $supply_layers]
if { ![llength $supply_layers] } {
  stop "views check: $pdn_script names no pin layer for the grid"
}

# Abstract
proc dbu { value } {
  return [expr { round($value * 1000) }]
}

set macro ""
set lef_class ""
set lef_origin {0 0}
set lef_size {}
set lef_pins [dict create]
set obstructions [dict create]
set state top
set number 0
foreach line [split $lef_text "\n"] {
  incr number
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } { continue }
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  switch -- $state {
    top {
      switch -- $keyword {
        VERSION - BUSBITCHARS - DIVIDERCHAR - DATABASE - MANUFACTURINGGRID { }
        UNITS { set state units }
        MACRO { set macro [lindex $words 1]; set state macro }
        END {
          if { [lindex $words 1] ne "LIBRARY" } { fail "abstract line $number not understood: $line" }
        }
        default { fail "abstract line $number not understood: $line" }
      }
    }
    units {
      if { $keyword eq "DATABASE" && [lindex $words 2] ne "1000" } {
        stop "views check: abstract in [lindex $words 2] units a micron, 1000 expected"
      } elseif { $keyword eq "END" } {
        set state top
      }
    }
    macro {
      switch -- $keyword {
        FOREIGN - SYMMETRY - SITE { }
        CLASS { set lef_class [lrange $words 1 end-1] }
        ORIGIN { set lef_origin [list [dbu [lindex $words 1]] [dbu [lindex $words 2]]] }
        SIZE { set lef_size [list [dbu [lindex $words 1]] [dbu [lindex $words 3]]] }
        PIN {
          set pin [lindex $words 1]
          dict set lef_pins $pin [dict create use "" direction "" shapes {}]
          set state pin
        }
        OBS { set state obs }
        END { set state top }
        default { fail "abstract line $number not understood: $line" }
      }
    }
    pin {
      switch -- $keyword {
        DIRECTION { dict set lef_pins $pin direction [string tolower [lindex $words 1]] }
        USE { dict set lef_pins $pin use [string tolower [lindex $words 1]] }
        SHAPE - ANTENNAGATEAREA - ANTENNADIFFAREA - ANTENNAPARTIALMETALAREA - ANTENNAMODEL { }
        PORT { set state port }
        END { set state macro }
        default { fail "abstract line $number not understood: $line" }
      }
    }
    port - obs {
      switch -- $keyword {
        LAYER { set layer [lindex $words 1] }
        RECT {
          lassign [lmap value [lrange $words 1 4] { dbu $value }] x1 y1 x2 y2
          if { $state eq "port" } {
            dict with lef_pins $pin { lappend shapes [list $layer $x1 $y1 $x2 $y2] }
          } else {
            dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
          }
        }
        END { set state [expr { $state eq "port" ? "pin" : "macro" }] }
        default { fail "abstract line $number not understood: $line" }
      }
    }
  }
}
if { $macro eq "" || ![dict size $lef_pins] } {
  stop "views check: no macro with pins in $lef_path"
}

# Pins of the routed layout, from the PINS section of its DEF
if { ![regexp -line {^UNITS DISTANCE MICRONS 1000 ;} $def_text] } {
  stop "views check: $def_path is not in 1000 units a micron"
}
if { ![regexp -line {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $def_text -> die_x1 die_y1 die_x2 die_y2] } {
  stop "views check: no rectangular DIEAREA in $def_path"
}
set start [string first "\nPINS " $def_text]
set end [string first "\nEND PINS" $def_text]
if { $start < 0 || $end < 0 } {
  stop "views check: no PINS section in $def_path"
}
set def_pins [dict create]
set declared 0
foreach statement [split [string range $def_text $start $end] ";"] {
  set words [regexp -all -inline {\S+} $statement]
  if { [lindex $words 0] eq "PINS" } {
    set declared [lindex $words 1]
    continue
  }
  if { [lindex $words 0] ne "-" } { continue }
  set pin [lindex $words 1]
  set use [string tolower [lindex $words [expr { [lsearch $words USE] + 1 }]]]
  set direction [string tolower [lindex $words [expr { [lsearch $words DIRECTION] + 1 }]]]
  set placed {}
  set ports [lrange [split [string map {"+ PORT" \x01} $statement] \x01] 1 end]
  if { ![llength $ports] } {
    set ports [list $statement]
  }
  foreach port $ports {
    if { ![regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $port -> x y orient] } {
      fail "DEF pin $pin has a port without a placement that the check reads"
      continue
    }
    if { $orient ne "N" } {
      fail "DEF pin $pin has orientation $orient, which the check does not read"
      continue
    }
    foreach {all layer x1 y1 x2 y2} [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port] {
      lappend placed [list $layer [expr { $x + $x1 - $die_x1 }] [expr { $y + $y1 - $die_y1 }] \
        [expr { $x + $x2 - $die_x1 }] [expr { $y + $y2 - $die_y1 }]]
    }
  }
  dict set def_pins $pin [dict create use $use direction $direction shapes $placed]
}
set width [expr { $die_x2 - $die_x1 }]
set height [expr { $die_y2 - $die_y1 }]
set read_pins 0
foreach statement [regexp -all -inline -line {^\s+- \S+ \+ NET} [string range $def_text $start $end]] {
  incr read_pins
}
if { $read_pins != $declared } {
  stop "views check: read $read_pins of $declared pins in $def_path"
}

# Outline
if { $lef_size ne [list $width $height] } {
  fail "abstract size [join $lef_size x] differs from the die, ${width}x$height (nm)"
}

# Signal pins: in the abstract with a shape where the layout has it, and no pin the layout lacks
set signals 0
dict for {pin data} $def_pins {
  if { [dict get $data use] in {power ground} } { continue }
  incr signals
  if { ![dict exists $lef_pins $pin] } {
    fail "pin $pin is missing from the abstract"
    continue
  }
  set shapes [dict get $lef_pins $pin shapes]
  if { ![llength $shapes] } {
    fail "pin $pin has no shape in the abstract"
    continue
  }
  if { [dict get $lef_pins $pin direction] ne [dict get $data direction] } {
    fail "pin $pin is an [dict get $data direction] in the layout, an [dict get $lef_pins $pin direction] in the abstract"
  }
  foreach shape [dict get $data shapes] {
    if { $shape ni $shapes } {
      fail "pin $pin: shape {$shape} of the layout is not in the abstract"
    }
  }
}
dict for {pin data} $lef_pins {
  if { ![dict exists $def_pins $pin] } {
    fail "abstract pin $pin is not in the layout"
  }
}

# Supply pins on the grid's pin layer
foreach {pin use} {VDD power VSS ground} {
  if { ![dict exists $lef_pins $pin] } {
    fail "supply pin $pin is missing from the abstract"
    continue
  }
  if { [dict get $lef_pins $pin use] ne $use } {
    fail "supply pin $pin has use '[dict get $lef_pins $pin use]', $use expected"
  }
  foreach layer $supply_layers {
    set straps [lsearch -all -inline -index 0 [dict get $lef_pins $pin shapes] $layer]
    if { ![llength $straps] } {
      fail "supply pin $pin has no shape on $layer, the grid's pin layer"
    }
    if { [dict exists $def_pins $pin] } {
      foreach shape [lsearch -all -inline -index 0 [dict get $def_pins $pin shapes] $layer] {
        if { $shape ni $straps } {
          fail "supply pin $pin: shape {$shape} of the layout is not in the abstract"
        }
      }
    }
  }
}

# Obstructions on every routing layer up to the top one
set last [string range $top_layer 1 end]
for { set index 1 } { $index <= $last } { incr index } {
  if { ![dict exists $obstructions M$index] } {
    fail "abstract has no obstruction on M$index (routing to $top_layer)"
  }
}

# A way into every signal pin: in its own layer from outside the outline, or by a via from the
# layer above. An obstruction that reaches past the outline over a pin closes the first, one that
# covers the pin on the layer above closes the second.
proc overlaps { low1 high1 low2 high2 } {
  return [expr { $low1 < $high2 && $low2 < $high1 }]
}

set closed {}
dict for {pin data} $def_pins {
  if { [dict get $data use] in {power ground} } { continue }
  foreach shape [dict get $data shapes] {
    lassign $shape layer x1 y1 x2 y2
    set planar 1
    set via 1
    set above M[expr { [string range $layer 1 end] + 1 }]
    foreach rect [expr { [dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {} }] {
      lassign $rect ox1 oy1 ox2 oy2
      if { ($y1 <= 0 && $oy1 < 0 || $y2 >= $height && $oy2 > $height) && [overlaps $x1 $x2 $ox1 $ox2] } {
        set planar 0
      }
      if { ($x1 <= 0 && $ox1 < 0 || $x2 >= $width && $ox2 > $width) && [overlaps $y1 $y2 $oy1 $oy2] } {
        set planar 0
      }
    }
    foreach rect [expr { [dict exists $obstructions $above] ? [dict get $obstructions $above] : {} }] {
      lassign $rect ox1 oy1 ox2 oy2
      if { [overlaps $x1 $x2 $ox1 $ox2] && [overlaps $y1 $y2 $oy1 $oy2] } {
        set via 0
      }
    }
    if { !$planar && !$via } {
      lappend closed $pin
    }
  }
}
if { [llength $closed] } {
  fail "abstract leaves no way into [llength $closed] pins, such as [join [lrange [lsort -dictionary $closed] 0 2] {, }]"
}

# Pin order file: header, then every shape of the DEF with its edge, centre and order
set lines [split [string trim $pins_text] "\n"]
if { ![string match "# Generated by flow/scripts/write_pin_order.tcl *" [lindex $lines 0]] } {
  fail "pin order file does not begin with its generator's line"
}
if { [lindex $lines 1] ne "pin,direction,use,edge,layer,x_um,y_um,order" } {
  stop "views check: pin order file has the columns '[lindex $lines 1]'"
}
set listed [dict create]
set listed_rows [dict create]
set number 2
foreach line [lrange $lines 2 end] {
  incr number
  set fields [split $line ,]
  if { [llength $fields] != 8 } {
    fail "pin order line $number not understood: $line"
    continue
  }
  lassign $fields pin direction use edge layer x y order
  dict set listed [list $pin $layer $x $y] [list $direction $use $edge $order]
  dict lappend listed_rows $pin [list $direction $use $edge $layer $x $y $order]
}

proc centre { low high } {
  return [format %.3f [expr { ($low + $high) / 2.0 / 1000 }]]
}

# Edges and order as the pin order file defines them, worked out here from the DEF alone
set expected {}
dict for {pin data} $def_pins {
  set use [dict get $data use]
  set kind [expr { $use in {power ground} ? "supply" : "signal" }]
  foreach shape [dict get $data shapes] {
    lassign $shape layer x1 y1 x2 y2
    set edges {}
    if { $kind eq "supply" && $y2 - $y1 > $height / 2 } {
      set edges NS
    } elseif { $kind eq "supply" && $x2 - $x1 > $width / 2 } {
      set edges WE
    } else {
      foreach {edge touches} [list S [expr { $y1 <= 0 }] N [expr { $y2 >= $height }] \
        W [expr { $x1 <= 0 }] E [expr { $x2 >= $width }]] {
        if { $touches && ($kind eq "signal" || $edge in {W E} || !($x1 <= 0 || $x2 >= $width)) } {
          lappend edges $edge
        }
      }
    }
    if { [llength $edges] != 1 } {
      fail "pin $pin: a shape on $layer touches [expr { [llength $edges] ? [join $edges {, }] : {no edge} }]"
      continue
    }
    lappend expected [list $kind [lindex $edges 0] [expr { ($x1 + $x2) / 2.0 }] [expr { ($y1 + $y2) / 2.0 }] \
      $pin [dict get $data direction] $use $layer]
  }
}
set compared 0
foreach kind {signal supply} {
  foreach edge {S N W E NS WE} {
    set group [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $expected $kind] $edge]
    if { $edge in {S N NS} } {
      set group [lsort -real -index 2 [lsort -real -index 3 $group]]
    } else {
      set group [lsort -real -index 3 [lsort -real -index 2 $group]]
    }
    set order 0
    foreach row $group {
      lassign $row kind edge x y pin direction use layer
      incr order
      set key [list $pin $layer [format %.3f [expr { $x / 1000 }]] [format %.3f [expr { $y / 1000 }]]]
      if { ![dict exists $listed $key] } {
        fail "pin order file lacks $pin on $layer at ([lrange $key 2 3])"
        continue
      }
      set row [dict get $listed $key]
      if { $row ne [list $direction $use $edge $order] } {
        fail "pin order file disagrees with the DEF for $pin at ([lrange $key 2 3]): {$row}, DEF gives {$direction $use $edge $order}"
      }
      dict unset listed $key
      incr compared
    }
  }
}
dict for {key row} $listed {
  fail "pin order file lists $key, which is no pin shape of the DEF"
}

# The reference of an earlier release: macro, class, size and pins of its abstract, then its pin
# order rows. Its first line names the release.
set reference_lines [split [string trim $reference_text] "\n"]
if { ![string match "# Generated by scripts/write_pin_reference.tcl *" [lindex $reference_lines 0]] } {
  stop "views check: $reference_path does not begin with its generator's line"
}
if { ![regexp {\mof (release \d+\.\d+)\M} [lindex $reference_lines 0] -> release] } {
  stop "views check: $reference_path names no release in its first line"
}
set reference_pins [dict create]
set reference_rows [dict create]
set reference_counts {}
set reference_pin ""
set state head
set number 1
foreach line [lrange $reference_lines 1 end] {
  incr number
  if { $state eq "order" } {
    set fields [split $line ,]
    if { [llength $fields] != 8 } {
      stop "views check: reference line $number not understood: $line"
    }
    lassign $fields pin direction use edge layer x y order
    dict lappend reference_rows $pin [list $direction $use $edge $layer $x $y $order]
    incr reference_row_count
    continue
  }
  switch -regexp -matchvar match -- $line {
    {^macro (\S+)$} { set reference_macro [lindex $match 1] }
    {^class (.*)$} { set reference_class [lindex $match 1] }
    {^size (\S+) (\S+)$} { set reference_size [list [dbu [lindex $match 1]] [dbu [lindex $match 2]]] }
    {^pins (\d+)$} { lappend reference_counts pins [lindex $match 1] }
    {^pin (\S+) (\S+) (\S+)$} {
      lassign $match all reference_pin direction use
      dict set reference_pins $reference_pin [dict create direction $direction use $use shapes {}]
    }
    {^  (\S+) (\S+) (\S+) (\S+) (\S+)$} {
      if { $reference_pin eq "" } {
        stop "views check: reference line $number has a shape before any pin"
      }
      lassign $match all layer x1 y1 x2 y2
      dict with reference_pins $reference_pin { lappend shapes [list $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]] }
    }
    {^order (\d+)$} {
      lappend reference_counts order [lindex $match 1]
      set reference_row_count 0
      set state order
    }
    default { stop "views check: reference line $number not understood: $line" }
  }
}
foreach name {reference_macro reference_class reference_size} {
  if { ![info exists $name] } {
    stop "views check: $reference_path has no [lindex [split $name _] 1]"
  }
}
if { [dict size $reference_counts] != 2 || [dict get $reference_counts pins] != [dict size $reference_pins]
     || [dict get $reference_counts order] != $reference_row_count } {
  stop "views check: $reference_path holds [dict size $reference_pins] pins and\
    [expr { $state eq "order" ? $reference_row_count : 0 }] order rows against its counts {$reference_counts}"
}

proc microns { shape } {
  return [join [concat [lindex $shape 0] [lmap value [lrange $shape 1 end] { format %.3f [expr { $value / 1000.0 }] }]] " "]
}

proc few { items } {
  set text [join [lmap item [lrange $items 0 2] { string cat "{" $item "}" }] ", "]
  return [expr { [llength $items] > 3 ? "$text, ..." : $text }]
}

# Outline
if { $macro ne $reference_macro } {
  fail "abstract is of macro $macro, ${release}'s of $reference_macro"
}
if { $lef_class ne $reference_class } {
  fail "abstract has class '$lef_class', ${release}'s '$reference_class'"
}
if { $lef_origin ne {0 0} } {
  fail "abstract has its origin at ([join $lef_origin { }]) nm, ${release}'s at (0 0)"
}
if { $lef_size ne $reference_size } {
  set outline [lmap value $lef_size { format %.3f [expr { $value / 1000.0 }] }]
  set reference_outline [lmap value $reference_size { format %.3f [expr { $value / 1000.0 }] }]
  fail "outline [join $outline { x }] um differs from ${release}'s [join $reference_outline { x }] um"
}

# Ports, directions, uses and pin shapes
dict for {pin data} $reference_pins {
  if { ![dict exists $lef_pins $pin] } {
    fail "pin $pin of $release is missing from the abstract"
    continue
  }
  foreach property {direction use} {
    set value [dict get $lef_pins $pin $property]
    if { $value ne [dict get $data $property] } {
      fail "pin $pin has $property $value in the abstract, [dict get $data $property] in $release"
    }
  }
  set old [lsort [lmap shape [dict get $data shapes] { microns $shape }]]
  set new [lsort [lmap shape [dict get $lef_pins $pin shapes] { microns $shape }]]
  if { $new eq $old } { continue }
  set lost [lmap shape $old { expr { $shape in $new ? [continue] : $shape } }]
  set gained [lmap shape $new { expr { $shape in $old ? [continue] : $shape } }]
  if { [llength $lost] == 1 && [llength $gained] == 1 } {
    fail "pin $pin: shape {[lindex $gained 0]} in the abstract in place of ${release}'s {[lindex $lost 0]}"
  } elseif { [llength $lost] || [llength $gained] } {
    if { [llength $lost] } {
      fail "pin $pin: [llength $lost] shapes of $release are missing from the abstract: [few $lost]"
    }
    if { [llength $gained] } {
      fail "pin $pin: [llength $gained] shapes of the abstract are not in $release: [few $gained]"
    }
  } else {
    fail "pin $pin has [llength $new] shapes in the abstract, [llength $old] in $release"
  }
}
dict for {pin data} $lef_pins {
  if { ![dict exists $reference_pins $pin] } {
    fail "abstract pin $pin is not in $release"
  }
}

# Pin order: the rows of each pin, with edge, centre and order
dict for {pin rows} $reference_rows {
  if { ![dict exists $listed_rows $pin] } {
    fail "pin order file lacks $pin of $release"
    continue
  }
  set new [lsort [dict get $listed_rows $pin]]
  set old [lsort $rows]
  if { $new ne $old } {
    set lost [lmap row $old { expr { $row in $new ? [continue] : $row } }]
    set gained [lmap row $new { expr { $row in $old ? [continue] : $row } }]
    if { [llength $lost] || [llength $gained] } {
      fail "pin order of $pin differs from $release in [llength $lost] rows: [few $gained] in place of [few $lost]"
    } else {
      fail "pin order file has [llength $new] rows for $pin, $release [llength $old]"
    }
  }
}
dict for {pin rows} $listed_rows {
  if { ![dict exists $reference_rows $pin] } {
    fail "pin order file lists $pin, which ${release}'s lacks"
  }
}

set summary [format "views check %s: %d signal pins, supply on %s, obstructions to %s, %d pin shapes in order, %d pins and %d order rows of $release kept" \
  $macro $signals [join $supply_layers { }] $top_layer $compared [dict size $reference_pins] $reference_row_count]
if { $failures } {
  puts "FAIL $summary; $failures items failed"
  exit 1
}
pass $summary

# Routing of the nets that an ECO changed, in a session of their own from the patched DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set top_layer $::env(ECO_TOP_LAYER)

set file [open $::env(ECO_NETS)]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
  if { [$block findNet $name] eq "NULL" } {
    utl::error FLW 931 "ECO: no net $name in $::env(ECO_DEF)."
  }
}

# Every other net is held as special wiring of the same shapes, because on a regular net the router
# also moves wires of neighbours and of the clock trunk. Rectangles are given a shape type so that
# the router takes them as drawn, without the half-width extension of a plain special path.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets {}
set held_boxes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getName] in $changed } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } { set via [$shape getVia] }
        set origin_x [expr { [$shape xMin] - [[$via getBBox] xMin] }]
        set origin_y [expr { [$shape yMin] - [[$via getBBox] yMin] }]
        odb::dbSBox_create $swire $via $origin_x $origin_y STRIPE
      } else {
        set x_max [$shape xMax]
        # A rectangle odd in both directions has no centre line on the grid
        if { ([$shape xMax] - [$shape xMin]) % 2 && ([$shape yMax] - [$shape yMin]) % 2 } { incr x_max }
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max [$shape yMax] STRIPE
      }
      incr held_boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  dict set held_nets [$net getName] 1
}
puts "ECO: [dict size $held_nets] nets held as special wiring, $held_boxes shapes"

set cell_count [llength [$block getInsts]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $top_layer \
  -output_drc $out/route_drc.rpt -verbose 1 {*}$::env(ECO_ROUTE_ARGS)

# Only wires and vias up to the top layer, no cell added, nothing else touched
if { [llength [$block getInsts]] != $cell_count } {
  utl::error FLW 932 "ECO: routing changed the cell count from $cell_count to [llength [$block getInsts]]."
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      utl::error FLW 933 "ECO: net $name is not routed."
    }
    continue
  }
  set layers {}
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } { set via [$shape getVia] }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if { [$layer getRoutingLevel] > $top_level } {
      utl::error FLW 934 "ECO: net $name has wire on [$layer getName], above $top_layer."
    }
    dict set layers [$layer getName] 1
  }
  puts "ECO: $name routed on [lsort [dict keys $layers]]"
}
set boxes 0
foreach name [dict keys $held_nets] {
  set net [$block findNet $name]
  if { ![$net isSpecial] || [$net getWire] ne "NULL" } {
    utl::error FLW 935 "ECO: held net $name was routed."
  }
  foreach swire [$net getSWires] {
    incr boxes [llength [$swire getWires]]
  }
}
if { $boxes != $held_boxes } {
  utl::error FLW 937 "ECO: the held nets had $held_boxes shapes and have $boxes after routing."
}

# The route's own report of what it left
set violations 0
if { [file exists $out/route_drc.rpt] } {
  set file [open $out/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "ECO: $violations routing violations"
if { $violations > 0 } {
  utl::error FLW 936 "ECO: the routed nets leave $violations violations ($out/route_drc.rpt)."
}

write_def $out/routed.def

# After the clock tree: port budgets against it, SRAM clocks onto the tree, timing repair

# The constraints read again with the tree in place, so that every port budget counts from the
# register nearest the mean arrival. This comes before the SRAM clock pins rejoin the tree,
# because the router's timer does not take the SRAMs for macros here and could pick an SRAM's
# clock pin as the reference, which sign-off never does.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# SRAM clock pins, off during the tree build, each on a copy of the leaf buffer of the register
# picked for it. The copy shares the leaf's input, so the SRAM is clocked with that register
# without loading the leaf net with the macro pin and its wire.
if { [info exists ::sram_clock_pins] } {
  set block [ord::get_db_block]
  set index 0
  foreach pair $::sram_clock_pins {
    lassign $pair pin register
    set leaf [[[$block findInst $register] findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
      if { [$iterm isOutputSignal] } { set leaf_buffer [$iterm getInst] }
    }
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_$index]
    lassign [$pin getAvgXY] found x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set net [odb::dbNet_create $block sram_clock_${index}_out]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    $pin connect $net
    puts "Clock: [[$pin getInst] getName] beside $register"
    incr index
  }
  global_connect
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

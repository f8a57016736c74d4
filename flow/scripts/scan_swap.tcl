# Scan flops: every plain flop becomes its scan twin (SDFH for rising, SDFL for falling edge)

# Flops with an asynchronous reset have no twin and stay out of the chains. So do the stages of the
# synchronizer wrappers, whose registers are named stage1 and stage2: a chain through them would
# start a crossing in the middle of a chain. The database escapes the brackets of bus bits.
proc scan_candidate { inst } {
  if { [regexp {[./]stage[12](\\?\[\d+\\?\])?\$} [$inst getName]] } { return "" }
  if { ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt] } { return "" }
  return SDF${edge}x${size}_ASAP7_75t_$vt
}

# The twin has two more pins, so the instance is made anew under the same name and on the same nets
proc swap_to_twin { inst twin scan_enable } {
  set block [$inst getBlock]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for { pin net } $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match DFF* $master] } { continue }
  set twin [scan_candidate $inst]
  if { $twin eq "" } {
    incr kept
    continue
  }
  swap_to_twin $inst [$db findMaster $twin] $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped to their scan twins, $kept left out"

# Timing exceptions hold the destroyed instances, so the constraints are read again to bind them
# to the twins under the same names
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

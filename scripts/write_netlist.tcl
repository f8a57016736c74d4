# Netlist of a saved database, without its physical cells
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# Ports left out of the netlist, such as scan_out for the equivalence check, where the RTL ties
# them to 0 and the chains exist only in the layout
if { [info exists ::env(DROP_PORTS)] } {
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(DROP_PORTS) {
      if { [string match $pattern [$bterm getName]] } {
        odb::dbBTerm_destroy $bterm
        break
      }
    }
  }
}

# Tap and other physical cells have no Liberty view and no logic
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } { incr signal_pins }
  }
  if { $signal_pins == 0 } {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(OUT_NETLIST)

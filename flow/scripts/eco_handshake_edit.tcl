# Release 1.4 logic edit: the cclk side's handshake reset synchronizer also waits for the pclk side

# Instances by their netlist name, without the escapes of the database
proc eco_insts { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [string map {\\ ""} [$inst getName]]] } {
      lappend found $inst
    }
  }
  return $found
}

proc eco_inst { block pattern } {
  set found [eco_insts $block $pattern]
  if { [llength $found] != 1 } {
    utl::error FLW 921 "ECO: $pattern matches [llength $found] instances, not one."
  }
  return [lindex $found 0]
}

# The register of an RTL name, since synthesis puts tie cells under the same name with a suffix
proc eco_register { block pattern } {
  set found [lmap inst [eco_insts $block $pattern] {
    if { ![[$inst getMaster] isSequential] } { continue }
    set inst
  }]
  if { [llength $found] != 1 } {
    utl::error FLW 929 "ECO: $pattern matches [llength $found] registers, not one."
  }
  return [lindex $found 0]
}

proc eco_pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 922 "ECO: [$inst getName]/$pin is not connected."
  }
  return $net
}

# Pins of every signal net, as sorted instance and pin names, for the list of changed nets
proc eco_net_members { block } {
  set members {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } { continue }
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { list PIN [$bterm getName] }]
    dict set members [$net getName] [lsort $pins]
  }
  return $members
}

proc eco_changed_nets { before after } {
  set changed {}
  dict for { name pins } $after {
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      lappend changed $name
    }
  }
  dict for { name pins } $before {
    if { ![dict exists $after $name] } {
      lappend changed $name
    }
  }
  return [lsort $changed]
}

proc eco_has_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { return 1 }
  }
  return 0
}

# The edit on a block that holds the two gates it uses, a NAND2 and an inverter, with their inputs
# free or on tie nets:
#   core_handshake_in   = NAND2(handshake_in_n, apb_handshake_rst_n)
#   core_handshake_in_n = INV(core_handshake_in)
# core_handshake_in_n takes over every pin of u_core_handshake_reset that handshake_in_n reached:
# the asynchronous resets of both stages and the scan bypass gate.
proc eco_handshake_edit { block nand inverter } {
  set stage1 [eco_register $block {u_core_handshake_reset.stage1$_DFF_*}]
  set handshake_in [eco_pin_net $stage1 RESETN]
  set loads {}
  foreach iterm [$handshake_in getITerms] {
    if { [$iterm isInputSignal] && [string match u_core_handshake_reset.* [string map {\\ ""} [[$iterm getInst] getName]]] } {
      lappend loads $iterm
    }
  }
  set load_names [lsort [lmap iterm $loads { list [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] }]]
  puts "ECO: handshake_in_n is [$handshake_in getName], taken off $load_names"
  if { [llength $loads] != 3 } {
    utl::error FLW 923 "ECO: [$handshake_in getName] reaches [llength $loads] pins of u_core_handshake_reset, not three."
  }
  set apb_handshake [eco_pin_net [eco_inst $block u_apb_handshake_reset.u_select] Y]
  puts "ECO: apb_handshake_rst_n is [$apb_handshake getName]"

  foreach iterm [concat [$nand getITerms] [$inverter getITerms]] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
  }

  [$nand findITerm A] connect $handshake_in
  [$nand findITerm B] connect $apb_handshake
  set held [odb::dbNet_create $block core_handshake_in]
  [$nand findITerm Y] connect $held
  [$inverter findITerm A] connect $held
  set released [odb::dbNet_create $block core_handshake_in_n]
  [$inverter findITerm Y] connect $released
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $released
  }
}

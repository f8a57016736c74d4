# Release 1.2 logic edit: ties to even and saturation to +-127 in every combiner, ID 0x5354_4302

# Registers by their RTL name, the flop suffix and the escapes of the database left out
proc eco_registers { block } {
  set registers {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [regexp {^(.*)\$_[A-Z0-9_]+$} $name -> register] } {
      dict set registers $register $inst
    }
  }
  return $registers
}

proc eco_register { registers name } {
  if { ![dict exists $registers $name] } {
    utl::error FLW 901 "ECO: no register $name."
  }
  return [dict get $registers $name]
}

proc eco_pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 902 "ECO: [$inst getName]/$pin is not connected."
  }
  return $net
}

# An input port's net, or the net behind its input buffer where the layout has one
proc eco_input_net { block port } {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [eco_pin_net $inst Y]
    }
  }
  return $net
}

# Driving cells of some nets
proc eco_drivers { nets } {
  set drivers {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { lappend drivers [$iterm getInst] }
    }
  }
  return $drivers
}

# One gate of the patch: master, output signal, pin-to-net pairs, and the start cells that the
# layout places it beside. The output pin gets a new net of the signal's name, which is returned,
# and the gate that name with _gate added.
proc eco_gate { block master name pins near } {
  set cell [[ord::get_db] findMaster $master]
  if { $cell eq "NULL" } {
    utl::error FLW 903 "ECO: no cell $master."
  }
  set inst [odb::dbInst_create $block $cell ${name}_gate]
  lappend ::eco_new_insts $inst
  dict set ::eco_near $inst $near
  set output ""
  dict for { pin net } $pins {
    if { $net eq "out" } {
      set net [odb::dbNet_create $block $name]
      set output $net
    }
    [$inst findITerm $pin] connect $net
  }
  return $output
}

# Combiner: a flag register in the sum-2 stage that the three bits below the half of the sum are
# zero, and a new out_data[0]. The flops hold their QN, so the patch reads the inverted register
# values. A full adder whose three inputs are all inverted gives the true sum and carry.
proc eco_combiner { block registers prefix flop_master scan_enable } {
  set escaped [string map {[ \\[ ] \\]} $prefix]

  set total3 [eco_register $registers "${prefix}total\[3\]"]
  set out_register [eco_register $registers "${prefix}out_data\[0\]"]

  # Low three bits of the sum of the three partial sums, beside the partial-sum registers
  foreach bit {0 1 2} {
    set inputs {}
    foreach reader {0 1 2} {
      lappend inputs [eco_pin_net [eco_register $registers "${prefix}partial\[[expr { 15 * $reader + $bit }]\]"] QN]
    }
    set adder [odb::dbInst_create $block [[ord::get_db] findMaster FAx1_ASAP7_75t_L] "${escaped}eco_low_adder$bit"]
    lappend ::eco_new_insts $adder
    dict set ::eco_near $adder [eco_drivers $inputs]
    foreach pin {A B CI} net $inputs { [$adder findITerm $pin] connect $net }
    set sum($bit) [odb::dbNet_create $block "${escaped}eco_low_sum$bit"]
    [$adder findITerm SN] connect $sum($bit)
    if { $bit < 2 } {
      set carry($bit) [odb::dbNet_create $block "${escaped}eco_low_carry$bit"]
      [$adder findITerm CON] connect $carry($bit)
    }
  }
  set bit1 [eco_gate $block XOR2x1_ASAP7_75t_L "${escaped}eco_low_bit1" [list A $sum(1) B $carry(0) Y out] $total3]
  set carry2 [eco_gate $block AND2x2_ASAP7_75t_L "${escaped}eco_low_carry2" [list A $sum(1) B $carry(0) Y out] $total3]
  set half2 [eco_gate $block XNOR2x1_ASAP7_75t_L "${escaped}eco_low_half2" [list A $sum(2) B $carry(1) Y out] $total3]
  set bit2 [eco_gate $block XNOR2x1_ASAP7_75t_L "${escaped}eco_low_bit2" [list A $half2 B $carry2 Y out] $total3]
  set zero [eco_gate $block NOR3x1_ASAP7_75t_L "${escaped}eco_low_zero" [list A $sum(0) B $bit1 C $bit2 Y out] $total3]

  # The flag register, on the clock net of total[3] and beside it
  set flag [odb::dbInst_create $block [[ord::get_db] findMaster $flop_master] "${escaped}total_fraction_zero\$_DFF_P_"]
  lappend ::eco_new_insts $flag
  dict set ::eco_near $flag $total3
  [$flag findITerm CLK] connect [eco_pin_net $total3 CLK]
  [$flag findITerm D] connect $zero
  set fraction_nonzero [odb::dbNet_create $block "${escaped}total_fraction_zero_n"]
  [$flag findITerm QN] connect $fraction_nonzero
  if { $scan_enable } {
    [$flag findITerm SE] connect [eco_pin_net $total3 SE]
  }

  # Inverted total bits and the released next values of out_data
  foreach bit {3 4 11 12 13 14 15} {
    set total_n($bit) [eco_pin_net [eco_register $registers "${prefix}total\[$bit\]"] QN]
  }
  foreach bit {0 1 2 3 4 5 6 7} {
    set out($bit) [eco_pin_net [eco_register $registers "${prefix}out_data\[$bit\]"] D]
  }

  # A tie clears bit 0, unless the even value lies above +127 (the sum is 2040 or more, so
  # total[4] or a bit from 11 up is set while out_data reads 0x7F). -128 and -127 give -127.
  set not_tie [eco_gate $block OR2x2_ASAP7_75t_L "${escaped}eco_not_tie" [list A $total_n(3) B $fraction_nonzero Y out] $out_register]
  set high_low [eco_gate $block AND3x1_ASAP7_75t_L "${escaped}eco_high_low" [list A $total_n(4) B $total_n(11) C $total_n(12) Y out] $out_register]
  set high_top [eco_gate $block AND3x1_ASAP7_75t_L "${escaped}eco_high_top" [list A $total_n(13) B $total_n(14) C $total_n(15) Y out] $out_register]
  set above [eco_gate $block NAND2x1_ASAP7_75t_L "${escaped}eco_above" [list A $high_low B $high_top Y out] $out_register]
  set ones_high [eco_gate $block AND3x1_ASAP7_75t_L "${escaped}eco_ones_high" [list A $out(6) B $out(5) C $out(4) Y out] $out_register]
  set ones_low [eco_gate $block AND3x1_ASAP7_75t_L "${escaped}eco_ones_low" [list A $out(3) B $out(2) C $out(1) Y out] $out_register]
  set sign_n [eco_gate $block INVx1_ASAP7_75t_L "${escaped}eco_sign_n" [list A $out(7) Y out] $out_register]
  set saturated [eco_gate $block AND4x1_ASAP7_75t_L "${escaped}eco_saturated" [list A $ones_high B $ones_low C $above D $sign_n Y out] $out_register]
  set any_high [eco_gate $block OR3x1_ASAP7_75t_L "${escaped}eco_any_high" [list A $out(6) B $out(5) C $out(4) Y out] $out_register]
  set any_low [eco_gate $block OR3x1_ASAP7_75t_L "${escaped}eco_any_low" [list A $out(3) B $out(2) C $out(1) Y out] $out_register]
  set low_zero [eco_gate $block NOR2x1_ASAP7_75t_L "${escaped}eco_low_zero_out" [list A $any_high B $any_low Y out] $out_register]
  set kept [eco_gate $block OA21x2_ASAP7_75t_L "${escaped}eco_kept" [list A1 $not_tie A2 $saturated B $out(0) Y out] $out_register]
  set next [eco_gate $block AO21x1_ASAP7_75t_L "${escaped}eco_out0" [list A1 $low_zero A2 $out(7) B $kept Y out] $out_register]
  [$out_register findITerm D] disconnect
  [$out_register findITerm D] connect $next

  return $flag
}

# APB slave: an ID read loads 0x5354_4302. It is the only load of the first access cycle with
# apb_sel, no wait, no ready, a read and an address of zero, and in reset apb_rdata[0] has the
# next value 0, so bit 1 takes the released bit 0 of such a load. The address decode sits at the
# input buffers on the west edge and the rest at the read data registers, so that only one new
# net crosses between them.
proc eco_apb_id { block registers } {
  set prefix u_apb_if.
  set escaped u_apb_if.
  set bit0 [eco_register $registers "${prefix}apb_rdata\[0\]"]
  set bit1 [eco_register $registers "${prefix}apb_rdata\[1\]"]

  # Decode at the input buffers
  foreach group {{15 14 13 12} {11 10 9 8} {7 6 5} {4 3 2}} name {addr_a addr_b addr_c addr_d} {
    set pins {}
    set inputs {}
    foreach pin {A B C D} bit $group {
      if { $bit eq "" } { continue }
      set net [eco_input_net $block "apb_addr\[$bit\]"]
      lappend pins $pin $net
      lappend inputs $net
    }
    set master [expr { [llength $group] == 4 ? "OR4x1_ASAP7_75t_L" : "OR3x1_ASAP7_75t_L" }]
    set any($name) [eco_gate $block $master "${escaped}eco_id_$name" [concat $pins Y out] [eco_drivers $inputs]]
  }
  set select [eco_input_net $block apb_sel]
  set write [eco_input_net $block apb_write]
  set west [eco_drivers [list $select $write]]
  set zero_high [eco_gate $block NOR2x1_ASAP7_75t_L "${escaped}eco_id_zero_high" [list A $any(addr_a) B $any(addr_b) Y out] $west]
  set zero_low [eco_gate $block NOR2x1_ASAP7_75t_L "${escaped}eco_id_zero_low" [list A $any(addr_c) B $any(addr_d) Y out] $west]
  set read [eco_gate $block INVx1_ASAP7_75t_L "${escaped}eco_id_read" [list A $write Y out] $west]
  set request [eco_gate $block AND4x2_ASAP7_75t_L "${escaped}eco_id_request" [list A $select B $zero_high C $zero_low D $read Y out] $west]

  # The rest at the read data registers
  set east [list $bit0 $bit1]
  set waiting_n [eco_pin_net [eco_register $registers "${prefix}waiting"] QN]
  set ready_n [eco_pin_net [eco_register $registers "${prefix}apb_ready"] QN]
  set load [eco_gate $block AND3x1_ASAP7_75t_L "${escaped}eco_id_load" [list A $request B $waiting_n C $ready_n Y out] $east]
  set load_n [eco_gate $block INVx1_ASAP7_75t_L "${escaped}eco_id_load_n" [list A $load Y out] $east]

  set next0 [eco_pin_net $bit0 D]
  set next1 [eco_pin_net $bit1 D]
  set new0 [eco_gate $block AND2x2_ASAP7_75t_L "${escaped}eco_id_bit0" [list A $next0 B $load_n Y out] $east]
  set new1 [eco_gate $block AO21x1_ASAP7_75t_L "${escaped}eco_id_bit1" [list A1 $load A2 $next0 B $next1 Y out] $east]
  [$bit0 findITerm D] disconnect
  [$bit1 findITerm D] disconnect
  [$bit0 findITerm D] connect $new0
  [$bit1 findITerm D] connect $new1
}

# Both levels; returns the new flag flops
proc eco_rounding_edit { level scan } {
  set block [ord::get_db_block]
  set registers [eco_registers $block]
  set ::eco_new_insts {}
  set ::eco_near {}
  set flags {}
  if { $level eq "stc_channel" } {
    foreach combiner {0 1} {
      set total3 [eco_register $registers "g_combiner\[$combiner\].u_combiner.total\[3\]"]
      regsub {^(SDFH|DFFHQN)} [[$total3 getMaster] getName] [expr { $scan ? "SDFH" : "DFFHQN" }] flop_master
      lappend flags [eco_combiner $block $registers "g_combiner\[$combiner\].u_combiner." $flop_master $scan]
    }
  } else {
    eco_apb_id $block $registers
  }
  puts "ECO: [llength $::eco_new_insts] cells added by the logic edit"
  return $flags
}

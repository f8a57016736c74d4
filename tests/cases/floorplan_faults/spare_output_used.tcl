# Two spares of the first cluster take over the input of a logic inverter, a spare inverter behind
# a spare NAND2, as a metal ECO joins them. The check must fail unless SPARE_USED lists both.
set block [ord::get_db_block]
set names [lmap inst [$block getInsts] { $inst getName }]
set nand [$block findInst [lindex [lsearch -all -inline -glob $names spare_00_*_nand2x1_*] 0]]
set inverter [$block findInst [lindex [lsort [lsearch -all -inline -glob $names spare_00_*_invx1_*]] 0]]
foreach inst [$block getInsts] {
  if { [string match INVx* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    set load [$inst findITerm A]
    break
  }
}
set joined [odb::dbNet_create $block spare_00_joined]
[$nand findITerm Y] connect $joined
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $joined
set output [odb::dbNet_create $block spare_00_output]
[$inverter findITerm Y] connect $output
$load disconnect
$load connect $output

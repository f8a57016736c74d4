# A spare XOR2 input moves from its tie onto the output of a scan flop, as if the spare were in use
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm QN] getNet]
    break
  }
}
foreach inst [$block getInsts] {
  if { [string match spare_*_xor2x1_* [$inst getName]] } {
    set input [$inst findITerm A]
    $input disconnect
    $input connect $net
    break
  }
}

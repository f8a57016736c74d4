# One flop in the middle of the partition drops out of its chain: the next flop's scan input moves
# onto the net that fed it. Every top chain through that partition chain is one flop short and
# inverts the other way in all four copies, which only a shift through the partition's own
# netlist can see.
# Database: stc_channel
# Expect: chain [0-9]+: [0-9]+ of 200 bits came out
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
  set output [[$inst findITerm QN] getNet]
  set input [[$inst findITerm SI] getNet]
  if { $output eq "NULL" || $input eq "NULL" } { continue }
  set followers {}
  foreach iterm [$output getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      lappend followers $iterm
    }
  }
  if { [llength $followers] == 1 } { lappend candidates [list $inst [lindex $followers 0] $input] }
}
lassign [lindex $candidates [expr { [llength $candidates] / 2 }]] victim follower input
$follower disconnect
$follower connect $input
puts "fault: [$victim getName] skipped, [[$follower getInst] getName]/SI now on [$input getName]"

# The scan enable of one flop in the middle of the design comes loose, so that flop takes its
# functional input and cuts its chain while the chain still looks whole
# Expect: chain [0-9]+: [0-9]+ of 200 bits came out
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } { lappend flops $inst }
}
set victim [lindex $flops [expr { [llength $flops] / 2 }]]
[$victim findITerm SE] disconnect
puts "fault: scan enable of [$victim getName] disconnected"

# Violations of a routed DEF, counted by the router without routing anything
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
if { $::env(FAULT) ne "" } {
  source $::env(FAULT)
}
detailed_route -check_only -output_drc $::env(REPORT) -verbose 1

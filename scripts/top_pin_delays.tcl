# Clock and data arrivals of the top that the lane latency adds at its pins, from the layout and
# parasitics of a sign-off run at SS: cclk at the partitions' clock pins, each lane clock at its
# partition's pin, and the latest change of an output pin after a cclk edge
# Run with RUN (the sign-off run's folder), PARTITION_LIB and MODE_SDC, from the project's root.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(PARTITION_LIB)
read_db $::env(RUN)/layout/final.odb
set spef $::env(RUN)/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(MODE_SDC)
source constraints/hayle_stc.sdc

foreach pin [get_pins u_chan*/cclk] {
  puts [format "partition_cclk %s %.1f %.1f" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach pin [get_pins u_chan*/lclk*] {
  puts [format "partition_lclk %s %.1f %.1f" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
# Every output has the same budget, so the path with the least slack arrives latest
with_output_to_variable report {
  report_checks -to [get_ports {out_valid* out_tag* out_data*}] -path_delay max -format end -digits 1
}
if { ![regexp -line {^(out_\S+) \(output\)\s+\S+\s+(\S+)} $report -> latest_port latest] } {
  puts "top pin delays: no output path in the report"
  exit 1
}
puts [format "output_latest %s %.1f" $latest_port $latest]

# Pointer and clock arrivals at the first stages of both pointer synchronizers of every lane, on the
# partition's routed database with the parasitics of its sign-off run
# Run with ODB, SPEF, CORNER (SS or FF) and MODE_SDC, from the project's root.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(CORNER)_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
}
read_db $::env(ODB)
source $::env(MODE_SDC)
source constraints/stc_channel.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Data from the lclk pin, clock from the cclk pin; the falling stage's clock counts from the
# falling edge, half a period after the rising one
set half [expr { [get_property [get_clocks cclk] period] / 2.0 }]
set found 0
foreach stage [get_pins -hierarchical *u_pointer_sync*stage1*/D] {
  set rising [get_full_name $stage]
  regexp {^(.*)u_pointer_sync\.stage1\[(\d+)\]} $rising -> lane bit
  set falling_stage [get_cells "${lane}u_pointer_fall_sync.stage1\\\[$bit\\\]*"]
  set falling [get_pins -of_objects $falling_stage -filter "direction == input && name == D"]
  set rising_clock [get_pins [string map {/D /CLK} $rising]]
  set falling_clock [get_pins [get_full_name $falling_stage]/CLK]
  set data_rise [get_property [get_pins $rising] arrival_max_rise]
  set data_fall [get_property $falling arrival_max_rise]
  set clock_rise [get_property $rising_clock arrival_max_rise]
  set clock_fall [expr { [get_property $falling_clock arrival_max_fall] - $half }]
  puts [format "stage %s data %.1f %.1f clock %.1f %.1f" $rising $data_rise $data_fall $clock_rise $clock_fall]
  incr found
}
if { $found == 0 } {
  puts "half-cycle paths: no pointer synchronizer found"
  exit 1
}

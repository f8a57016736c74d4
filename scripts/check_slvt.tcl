# Share of SLVT cells in a DEF or a Verilog netlist, at most 35% of the logic cells
# Usage: tclsh scripts/check_slvt.tcl FILE

set limit 35.0
set path [lindex $argv 0]
if { $path eq "" || ![file readable $path] } {
  puts "FAIL SLVT share: cannot read '$path'"
  exit 1
}

# Cell masters: the COMPONENTS of a DEF, or the instances of a netlist
set def [string match *.def $path]
set declared -1
set inside 0
set masters {}
set channel [open $path]
while { [gets $channel line] >= 0 } {
  if { !$def } {
    if { [regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(} $line -> master] } { lappend masters $master }
  } elseif { [regexp {^COMPONENTS (\d+) ;} $line -> declared] } {
    set inside 1
  } elseif { [string match "END COMPONENTS*" $line] } {
    set inside 0
  } elseif { $inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master] } {
    lappend masters $master
  }
}
close $channel
if { $def && [llength $masters] != $declared } {
  puts "FAIL SLVT share: read [llength $masters] of $declared components in $path"
  exit 1
}

# Physical cells (taps, fillers, decaps) carry no logic and are left out
set counts [dict create R 0 L 0 SL 0]
set other 0
foreach master $masters {
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } { continue }
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor] } {
    dict incr counts $flavor
  } else {
    incr other
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if { $cells == 0 } {
  puts "FAIL SLVT share: no standard cell found in $path"
  exit 1
}

set share [expr { 100.0 * [dict get $counts SL] / $cells }]
set summary [format "SLVT %d of %d cells (%.1f%%; LVT %d, RVT %d; %d macros and blocks left out), limit %.0f%%" \
  [dict get $counts SL] $cells $share [dict get $counts L] [dict get $counts R] $other $limit]
if { $share > $limit } {
  puts "FAIL $summary"
  exit 1
}
puts "ok   $summary"

# Standalone SDC of a level timed alone against sign-off, path group by path group
#
# tclsh scripts/sdc_correlation.tcl LEVEL SDC_FOLDER WORK_FOLDER SIGNOFF_RUN, from the project's
# root, where SIGNOFF_RUN is the folder of the level's sign-off run

set limit_ps 5.0
set session_timeout 1200

# Timing session, when sta runs this file: the SDC alone, with sign-off's netlist, Liberty and
# parasitics
if {[info commands read_liberty] ne ""} {
  set level $::env(LEVEL)
  set release $::env(RELEASE)
  source $::env(ROOT)/scripts/signoff_session.tcl
  if {[catch {signoff_session $release $::env(MODE) $::env(CORNER) $::env(ROOT)} session]} {
    puts $session
    exit 1
  }
  foreach library [dict get $session libs] {
    read_liberty $library
  }
  read_verilog $release/layout/final.v
  link_design $level
  read_sdc $::env(SDC)
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef [dict get $session spef]

  set_cmd_units -time ns -capacitance fF -resistance kohm
  report_checks -path_delay max -group_path_count 1 -digits 4 > $::env(OUT)_setup.rpt
  report_checks -path_delay min -group_path_count 1 -digits 4 > $::env(OUT)_hold.rpt
  write_sdc -no_timestamp -digits 6 $::env(OUT)_effective.sdc
  puts "session finished"
  exit 0
}

lassign $argv level sdc_folder work release
set root [file normalize [file join [file dirname [info script]] ..]]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF TT"}]
set failures {}
file mkdir $work

proc fail {message} {
  lappend ::failures $message
  puts "FAIL sdc correlation $::level: $message"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Worst slack of each path group in a report_checks report, in ps
proc group_slacks {file} {
  if {![file readable $file]} {
    fail "no report $file"
    return {}
  }
  set found {}
  set group ""
  foreach line [split [read_text $file] \n] {
    if {[regexp {^Path Group: (.+)$} $line -> group]} {
      continue
    }
    if {[regexp {slack \((MET|VIOLATED)\)} $line]} {
      if {$group eq "" || ![regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
        fail "cannot read the line '$line' of $file"
        continue
      }
      if {![dict exists $found $group]} {
        dict set found $group [expr {$slack * 1000.0}]
      }
      set group ""
    }
  }
  if {![dict size $found]} {
    fail "no path group in $file"
  }
  return $found
}

# Constraints as write_sdc gives them, one command a line. Port budgets are kept without their
# figure and reference pin, which are the only words that the standalone SDC may change.
proc constraints {file} {
  if {![file readable $file]} {
    fail "no constraints $file"
    return {}
  }
  set found {}
  set text [string map [list "\\\n" " "] [read_text $file]]
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} {
      continue
    }
    if {[regexp {^(set_(?:input|output)_delay) \S+ (.*)$} $line -> command rest]} {
      regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $rest "" rest
      set line "$command $rest"
    }
    dict incr found $line
  }
  return $found
}

# A planted fault from tests/cases rewrites the SDC of one mode and corner, for the check's own test
set faulted 0
if {[info exists ::env(FAULT)]} {
  source $::env(FAULT)
}

set rows {}
foreach mode $modes {
  foreach corner $corners {
    set sdc $sdc_folder/${level}_${mode}_$corner.sdc
    if {![file readable $sdc]} {
      fail "no SDC $sdc"
      continue
    }
    if {[info exists ::env(FAULT)]} {
      set text [read_text $sdc]
      set changed [fault $mode $corner $text]
      if {$changed ne $text} {
        incr faulted
        set sdc $work/${level}_${mode}_${corner}_fault.sdc
        set channel [open $sdc w]
        puts -nonewline $channel $changed
        close $channel
      }
    }
    set out $work/correlation_${level}_${mode}_$corner
    set log $out.log
    file delete -force ${out}_setup.rpt ${out}_hold.rpt ${out}_effective.sdc
    set status [catch {exec env LEVEL=$level MODE=$mode CORNER=$corner SDC=$sdc OUT=$out \
      RELEASE=$release ROOT=$root timeout $session_timeout sta -no_init -no_splash -exit \
      [info script] > $log 2>@1}]
    if {$status || ![string match "*session finished*" [read_text $log]]} {
      fail "the $mode $corner session did not finish (see $log)"
      continue
    }

    # Setup and hold of every path group at this corner
    set signoff_folder $release/timing/$mode/$corner
    foreach check {setup hold} {
      set signoff [group_slacks $signoff_folder/$check.rpt]
      set standalone [group_slacks ${out}_$check.rpt]
      foreach group [lsort -dictionary [dict keys $signoff]] {
        if {![dict exists $standalone $group]} {
          fail "$group $mode $corner $check: no paths with the standalone SDC"
          continue
        }
        set difference [expr {[dict get $standalone $group] - [dict get $signoff $group]}]
        lappend rows [list $group $mode $corner $check [dict get $signoff $group] \
          [dict get $standalone $group] $difference]
        if {abs($difference) > $limit_ps} {
          fail [format "%s %s %s %s: %.1f ps with the standalone SDC, %.1f ps in sign-off" \
            $group $mode $corner $check [dict get $standalone $group] [dict get $signoff $group]]
        }
      }
      foreach group [dict keys $standalone] {
        if {![dict exists $signoff $group]} {
          fail "$group $mode $corner $check: a path group that sign-off does not report"
        }
      }
    }

    # Every constraint of sign-off's own reading, the port budgets' figures aside
    set expected [constraints $signoff_folder/effective.sdc]
    set read [constraints ${out}_effective.sdc]
    set differences 0
    dict for {line count} $expected {
      if {![dict exists $read $line] || [dict get $read $line] != $count} {
        if {[incr differences] <= 3} {
          fail "$mode $corner: the standalone SDC lacks '[string range $line 0 150]'"
        }
      }
    }
    dict for {line count} $read {
      if {![dict exists $expected $line]} {
        if {[incr differences] <= 6} {
          fail "$mode $corner: the standalone SDC adds '[string range $line 0 150]'"
        }
      }
    }
    if {$differences == 0} {
      puts "constraints $mode $corner: [dict size $expected] commands as in sign-off's reading"
    }
  }
}

puts [format "%-14s %-5s %-6s %-5s %10s %10s %8s" group mode corner check sign-off standalone diff]
foreach row $rows {
  lassign $row group mode corner check signoff standalone difference
  puts [format "%-14s %-5s %-6s %-5s %10.1f %10.1f %8.1f" $group $mode $corner $check $signoff \
    $standalone $difference]
}

# Largest difference of each mode, corner and check
set largest {}
foreach row $rows {
  set key [lrange $row 1 3]
  set difference [expr {abs([lindex $row 6])}]
  if {![dict exists $largest $key] || $difference > [dict get $largest $key]} {
    dict set largest $key $difference
  }
}
dict for {key difference} $largest {
  puts [format "largest %-5s %-3s %-5s %5.1f ps" {*}$key $difference]
}

if {[info exists ::env(FAULT)] && !$faulted} {
  fail "the fault $::env(FAULT) changed no SDC"
}

if {[llength $failures] || ![llength $rows]} {
  puts "FAIL sdc correlation $level: [llength $failures] failures"
  exit 1
}
set worst [tcl::mathfunc::max {*}[dict values $largest]]
puts [format "ok   sdc correlation %s: %d path groups (setup and hold at %s) within %.0f ps of sign-off, largest difference %.1f ps" \
  $level [llength $rows] [join $corners ", "] $limit_ps $worst]

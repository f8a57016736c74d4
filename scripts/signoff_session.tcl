# Inputs of one timing session of a sign-off run

# The run's script names its files where the run was made. Paths under that run folder move to
# RUN, and those under the project it ran from move to ROOT, so that a copied run still reads
# its own Liberty and parasitics and never those of another build.
proc signoff_session {run mode corner root} {
  set file $run/timing/$mode/$corner/sta.tcl
  if {![file readable $file]} {
    error "no timing script $file in the sign-off run"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel

  set reader [interp create -safe]
  $reader eval {namespace eval ::so {}}
  foreach key {here libs spef sdc vars root} {
    if {![regexp -line "^set ::so::$key .*$" $text line] || [catch {$reader eval $line}]} {
      interp delete $reader
      error "no readable ::so::$key in $file"
    }
    set found($key) [$reader eval [list set ::so::$key]]
  }
  interp delete $reader

  set old_run [file dirname [file dirname [file dirname $found(here)]]]
  set moves [list $old_run [file normalize $run] $found(root) [file normalize $root]]
  set sdc {}
  foreach source $found(sdc) {
    if {![string match $found(root)/* $source]} {
      error "$source lies outside the project that the run read"
    }
    lappend sdc [string range $source [string length $found(root)/] end]
  }
  return [dict create \
    libs [lmap library $found(libs) { string map $moves $library }] \
    spef [string map $moves $found(spef)] \
    sdc $sdc \
    vars $found(vars)]
}

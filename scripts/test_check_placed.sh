#!/bin/bash
# Runs the placed-design check once with each planted fault, and fails unless every fault makes
# the check fail with its expected message. Arguments: a folder for the logs, then the command
# that runs scripts/check_placed.tcl with PLACED and SDC already set.
set -u
out=$1
shift
expected=(
  "loose_output.tcl:unconstrained endpoint: spare_flag"
  "stray_exception.sdc:warnings while reading the constraints"
  "shifted_cell.tcl:illegal placement"
  "lost_supply.tcl:supply pins not on a supply net"
  "turned_macro.tcl:illegal macros"
  "spare_flop_dont_touch.tcl:spare flops are dont_touch"
  "spare_gate_free.tcl:combinational spares or ties are not dont_touch"
  "spare_clock_open.tcl:unclocked register/latch pins: spare_"
)
status=0
for entry in "${expected[@]}"; do
  fault=${entry%%:*}
  message=${entry#*:}
  mkdir -p "$out/$fault"
  FAULT=$PWD/tests/cases/placed_faults/$fault OUT=$out/$fault "$@" > "$out/$fault.log" 2>&1
  code=$?
  if [ $code -ne 0 ] && grep -q "^FAIL .*$message" "$out/$fault.log"; then
    echo "fault $fault: caught"
  else
    echo "fault $fault: NOT caught (exit $code), see $out/$fault.log"
    status=1
  fi
done
exit $status

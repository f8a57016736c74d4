#!/bin/bash
# Runs the floorplan check on the placed top with each planted fault, and fails unless every
# fault makes the check fail with its expected message.
set -u
lefs=$1
def=$2
expected=(
  "sram_turned:orientation R0, planned MY"
  "wide_channel:channel u_chan0 to u_chan1 is"
  "broken_chain:does not reach scan_out"
)
status=0
for entry in "${expected[@]}"; do
  fault=${entry%%:*}
  message=${entry#*:}
  log=$(LEVEL=hayle_stc PART=layout LEFS="$lefs" CONFIG=flow/hayle_stc/config.mk DEF=$def \
    FAULT=tests/cases/floorplan_faults/$fault.tcl \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1)
  code=$?
  if [ $code -ne 0 ] && grep -q "^FAIL .*$message" <<<"$log"; then
    echo "fault $fault: caught"
  else
    echo "fault $fault: NOT caught (exit $code)"
    status=1
  fi
done
exit $status

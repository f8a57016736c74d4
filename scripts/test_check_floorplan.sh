#!/bin/bash
# Runs the floorplan check on the placed top or partition with each planted fault, and fails unless
# every fault makes the check fail with its expected message. Arguments: the LEF files, the top's
# DEF and the partition's DEF.
set -u
lefs=$1
declare -A defs=([hayle_stc]=$2 [stc_channel]=$3)
expected=(
  "hayle_stc:sram_turned:orientation R0, planned MY"
  "hayle_stc:wide_channel:channel u_chan0 to u_chan1 is"
  "hayle_stc:broken_chain:does not reach scan_out"
  "hayle_stc:spare_input_untied:spare inputs not on their cluster's tie: .*/B open"
  "hayle_stc:spare_input_driven:spare inputs not on their cluster's tie: .* driven by [^n]"
  "hayle_stc:spare_cluster_short:spare clusters differ from the mix: .* lacks AOI22"
  "hayle_stc:spare_output_used:outputs of free spares drive a net"
  "stc_channel:spare_out_of_reach:register groups farther than 15 um from every spare cluster"
  "stc_channel:spare_clusters_removed:register groups farther than 15 um from every spare cluster"
)

floorplan_check() {
  env LEVEL=$1 PART=layout LEFS="$lefs" CONFIG=flow/$1/config.mk DEF=${defs[$1]} \
    FAULT=tests/cases/floorplan_faults/$2.tcl \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1
}

status=0
for entry in "${expected[@]}"; do
  level=${entry%%:*}
  rest=${entry#*:}
  fault=${rest%%:*}
  message=${rest#*:}
  log=$(floorplan_check $level $fault)
  code=$?
  if [ $code -ne 0 ] && grep -q "^FAIL .*$message" <<<"$log"; then
    echo "fault $fault: caught"
  else
    echo "fault $fault: NOT caught (exit $code)"
    status=1
  fi
done

# The spares that the last fault joined pass once SPARE_USED lists them, as an ECO lists them
log=$(SPARE_USED="spare_00_*_nand2x1_* spare_00_*_invx1_0" floorplan_check hayle_stc spare_output_used)
code=$?
if [ $code -eq 0 ] && grep -q "^ok   2 spares listed as used" <<<"$log"; then
  echo "spares listed as used: accepted"
else
  echo "spares listed as used: NOT accepted (exit $code)"
  grep '^FAIL' <<<"$log"
  status=1
fi
exit $status

#!/bin/bash
# Standalone SDC of each mode and corner of one level, copied into its views only once it times as sign-off does
#
# scripts/standalone_sdc.sh LEVEL VIEWS_FOLDER WORK_FOLDER SIGNOFF_RUN, from the project's root, where
# SIGNOFF_RUN is the folder of the level's sign-off run (its layout, parasitics and timing).
set -eo pipefail
level=$1
views=$2
work=$3
run=$4
timeout=${SDC_TIMEOUT:-1200}
threads=${SDC_THREADS:-3}
corners=${SDC_CORNERS:-SS FF TT}

mkdir -p "$work" "$views"
written=()
for mode in func shift; do
  for corner in $corners; do
    name=${level}_${mode}_$corner
    rm -f "$work/$name.sdc"
    if ! env LEVEL="$level" MODE=$mode CORNER=$corner SIGNOFF_RUN="$run" OUT="$work/$name.sdc" \
        timeout "$timeout" openroad -exit -no_init -no_splash -threads "$threads" \
        flow/scripts/standalone_sdc.tcl > "$work/$name.log" 2>&1; then
      grep '^FAIL' "$work/$name.log" \
        || echo "FAIL standalone SDC $level $mode $corner: the session stopped (see $work/$name.log)"
      exit 1
    fi
    written+=("$work/$name.sdc")
  done
done

CORNERS="$corners" tclsh scripts/sdc_correlation.tcl "$level" "$work" "$work" "$run" \
  | tee "$work/${level}_correlation.log"

# The files of one mode for every corner replace the single file of each mode
rm -f "$views/${level}_func.sdc" "$views/${level}_shift.sdc"
cp "${written[@]}" "$views/"

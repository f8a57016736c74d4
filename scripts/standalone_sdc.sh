#!/bin/bash
# Standalone SDC of both modes of one level, copied into its views only once it times as sign-off does
#
# scripts/standalone_sdc.sh LEVEL VIEWS_FOLDER WORK_FOLDER, from the project's root, with BLOCKS
# naming the hardened blocks that the level places (their LEF views are read).
set -eo pipefail
level=$1
views=$2
work=$3
timeout=${SDC_TIMEOUT:-1200}
threads=${SDC_THREADS:-3}

mkdir -p "$work" "$views"
for mode in func shift; do
  rm -f "$work/${level}_$mode.sdc"
  for corner in SS FF; do
    record=$work/${level}_${mode}_$corner.record
    if [ $corner = FF ]; then
      writes="SLOW_RECORD=$work/${level}_${mode}_SS.record OUT=$work/${level}_$mode.sdc"
    else
      writes=
    fi
    if ! env LEVEL="$level" MODE=$mode CORNER=$corner BLOCKS="$BLOCKS" RECORD="$record" $writes \
        timeout "$timeout" openroad -exit -no_init -no_splash -threads "$threads" \
        flow/scripts/standalone_sdc.tcl > "$work/${level}_${mode}_$corner.log" 2>&1; then
      grep '^FAIL' "$work/${level}_${mode}_$corner.log" \
        || echo "FAIL standalone SDC $level $mode $corner: the session stopped (see $work/${level}_${mode}_$corner.log)"
      exit 1
    fi
  done
done

tclsh scripts/sdc_correlation.tcl "$level" "$work" "$work" | tee "$work/${level}_correlation.log"
cp "$work/${level}_func.sdc" "$work/${level}_shift.sdc" "$views/"

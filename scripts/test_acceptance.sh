#!/bin/bash
# Runs the testbench's acceptance run on a clean copy of the RTL, which must pass, and on a copy
# with each planted fault of tests/cases/acceptance_faults, which must fail with the message on
# the patch's Expect line. Arguments: the simulator command that builds and runs a testbench from
# a file list (-f), a top (--top) and plusargs.
set -u
if [ $# -eq 0 ]; then
  echo "usage: $0 SIMULATOR [OPTIONS]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/acceptance/faults

# Copy of the sources in $1, acceptance run logged to $1/sim.log
run_copy() {
  (cd "$1" && "${@:2}" -f tb/hayle_stc_tb.f --top hayle_stc_tb +test=acceptance) > "$1/sim.log" 2>&1
}

fresh_copy() {
  rm -rf "$1"
  mkdir -p "$1"
  cp -r "$root/rtl" "$root/model" "$root/tb" "$1/"
}

status=0
fresh_copy "$out/clean"
run_copy "$out/clean" "$@"
if tail -n 20 "$out/clean/sim.log" | grep -q '^BENCH PASS' && ! grep -q '^BENCH FAIL' "$out/clean/sim.log"; then
  echo "clean copy: passes"
else
  echo "clean copy: FAILS, see $out/clean/sim.log"
  status=1
fi

for patch in "$root"/tests/cases/acceptance_faults/*.patch; do
  name=$(basename "$patch" .patch)
  copy=$out/$name
  fresh_copy "$copy"
  if ! patch -s -p1 -d "$copy" < "$patch"; then
    echo "fault $name: the patch does not apply"
    status=1
    continue
  fi
  expect=$(sed -n 's/^Expect: //p' "$patch")
  run_copy "$copy" "$@"
  if grep -q '^BENCH PASS' "$copy/sim.log"; then
    echo "fault $name: NOT caught, the run passed"
    status=1
  elif grep -Eq "$expect" "$copy/sim.log"; then
    echo "fault $name: caught"
  else
    echo "fault $name: NOT caught, no '$expect' in $copy/sim.log"
    status=1
  fi
done
exit $status

#!/bin/bash
# Runs the cone comparison on a netlist against itself and against three damaged copies, and
# fails unless each gives its expected exit code. Arguments: a flat synthesized netlist, a folder
# for the copies and logs, and a register whose D cone holds a gate that has a dual.
set -u
netlist=$1
out=$2
register=$3
compare="python3 scripts/compare_cones.py"
mkdir -p "$out"

# Damaged copies
python3 tests/cases/cone_faults/gate_swapped.py "$netlist" "$out/gate_swapped.v" "$register" > "$out/gate_swapped.txt" || exit 1
head -n $(( $(wc -l < "$netlist") / 2 )) "$netlist" > "$out/cut_short.v"
sed "s/\\\\$(printf '%s' "$register" | sed 's/[][\.$*^/]/\\&/g') /\\\\renamed_register /" "$netlist" > "$out/renamed.v"

status=0
check() {
  local name=$1 expected=$2 message=$3
  shift 3
  $compare "$@" > "$out/$name.log" 2>&1
  local code=$?
  if [ $code -eq "$expected" ] && grep -qF -- "$message" "$out/$name.log"; then
    echo "case $name: exit $code as expected"
  else
    echo "case $name: exit $code, expected $expected with '$message', see $out/$name.log"
    status=1
  fi
}

count=$($compare "$netlist" "$netlist" | tail -n 1 | sed -n 's/^cones: \([0-9]*\) of.*/\1/p')
check itself 0 "cones: $count of $count identical" "$netlist" "$netlist"
check gate_swapped 1 "differs    $register" "$netlist" "$out/gate_swapped.v"
check cut_short 2 "error: " "$netlist" "$out/cut_short.v"
check renamed 2 "missing    $register" "$netlist" "$out/renamed.v"
exit $status

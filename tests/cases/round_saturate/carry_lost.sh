#!/bin/sh
# Copy of a partition ECO netlist in which the carry from bit 0 of combiner 0's low-bit sum never reaches bit 1
#
# tests/cases/round_saturate/carry_lost.sh NETLIST COPY
set -eu
netlist=$1
copy=$2

# Pin B of the bit-1 XOR is tied to 0 instead of the carry
mkdir -p "$(dirname "$copy")"
sed '/\\g_combiner\[0\]\.u_combiner\.eco_low_bit1_gate /,/;/ s/\.B([^)]*)/.B(1'"'"'b0)/' "$netlist" > "$copy"

changed=$(diff "$netlist" "$copy" | grep -c "^> .*\.B(1'b0)" || true)
if [ "$changed" != 1 ]; then
  echo "carry_lost: expected one changed pin in $netlist, found $changed" >&2
  exit 1
fi
echo "carry_lost: $copy"

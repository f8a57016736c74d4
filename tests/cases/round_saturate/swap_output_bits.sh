#!/bin/sh
# Copy of a routed netlist in which two output bits of one combiner trade places
#
# tests/cases/round_saturate/swap_output_bits.sh stc_channel|hayle_stc NETLIST COPY
#
# stc_channel: the nets of out_data[0] and out_data[1] trade names, so combiner 0's bits 0 and 1
# leave on each other's pins. hayle_stc: the last two nets of u_chan3's out_data connection trade
# places, so only partition 3's combiner 0 is wrong at the top's pins.
set -eu
level=$1
netlist=$2
copy=$3
mkdir -p "$(dirname "$copy")"

case $level in
  stc_channel)
    sed -e 's/(out_data\[0\])/(out_data_swap)/g' \
        -e 's/(out_data\[1\])/(out_data[0])/g' \
        -e 's/(out_data_swap)/(out_data[1])/g' "$netlist" > "$copy"
    ;;
  hayle_stc)
    # The connection lists one net a line, bit 15 first and bit 0 last, ending in "})"
    awk '
      /^ *stc_channel u_chan3 \(/ { instance = 1 }
      instance && /\.out_data\(\{/ { list = 1 }
      list {
        held[++count] = $0
        if ($0 ~ /\}\)/) {
          end = index(held[count], "})")
          match(held[count], /^ */)
          last = substr(held[count], RLENGTH + 1, end - RLENGTH - 1)
          tail = substr(held[count], end)
          match(held[count - 1], /^ */)
          before = substr(held[count - 1], RLENGTH + 1, length(held[count - 1]) - RLENGTH - 1)
          held[count - 1] = substr(held[count - 1], 1, RLENGTH) last ","
          held[count] = substr(held[count - 1], 1, RLENGTH) before tail
          for (line = 1; line <= count; line++) print held[line]
          list = 0; instance = 0; swapped++
        }
        next
      }
      { print }
      END { if (swapped != 1) exit 1 }
    ' "$netlist" > "$copy" || { echo "swap_output_bits: no out_data connection of u_chan3 in $netlist" >&2; exit 1; }
    ;;
  *)
    echo "swap_output_bits: unknown level $level" >&2
    exit 1
    ;;
esac

changed=$(diff "$netlist" "$copy" | grep -c '^>' || true)
if [ "$changed" != 2 ]; then
  echo "swap_output_bits: expected two changed lines in $copy, found $changed" >&2
  exit 1
fi
echo "swap_output_bits: $copy"

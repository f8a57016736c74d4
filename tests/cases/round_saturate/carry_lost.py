#!/usr/bin/env python3
"""Copy of a routed partition netlist in which the carry out of bit 0 of combiner 0's total reads
as no carry wherever it is used.

   tests/cases/round_saturate/carry_lost.py NETLIST COPY

The carry comes from the one full adder that reads bit 0 of all three partial sums. Its CON pin
gives the true carry when the partial-sum flops drive it from QN, because a full adder with all
inputs inverted gives the true sum and carry on its inverted outputs. Every pin that reads the
carry is tied to the value of no carry. The script fails unless it finds exactly one such adder
and at least one such pin.
"""

import os
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PARTIAL = re.compile(r"^\\g_combiner\[0\]\.u_combiner\.partial\[(\d+)\]\$\S*$")


def fail(message):
    print(f"carry_lost: {message}", file=sys.stderr)
    sys.exit(1)


netlist_path, copy_path = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()

cells = {}
for match in INSTANCE.finditer(text):
    cell_type, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in PIN.findall(body)}
    cells[name.strip()] = (cell_type, pins, match.start(3), match.end(3))

# Partial-sum flops of combiner 0, three readers' sums side by side
partial = {}
for name, (cell_type, pins, _, _) in cells.items():
    found = PARTIAL.match(name)
    if found:
        partial[int(found.group(1))] = (name, pins)
if not partial or len(partial) % 3:
    fail(f"found {len(partial)} partial-sum flops of combiner 0 in {netlist_path}")
width = len(partial) // 3

# Outputs of bit 0 of each reader's partial sum, all of one polarity
outputs = []
for reader in range(3):
    name, pins = partial[reader * width]
    pin = "QN" if "QN" in pins else "Q"
    outputs.append((pin, pins[pin]))
polarities = {pin for pin, _ in outputs}
if len(polarities) != 1:
    fail("bit 0 of the partial sums leaves its flops with both polarities")
bit0_nets = {net for _, net in outputs}

adders = [name for name, (cell_type, pins, _, _) in cells.items()
          if bit0_nets <= {net for pin, net in pins.items() if pin in ("A", "B", "CI")}
          and "CON" in pins]
if len(adders) != 1:
    fail(f"expected one full adder on bit 0 of the three partial sums, found {len(adders)}: {adders}")
carry = cells[adders[0]][1]["CON"]

readers = [(name, pin) for name, (cell_type, pins, _, _) in cells.items()
           for pin, net in pins.items() if net == carry and name != adders[0]]
if not readers:
    fail(f"carry net {carry} of {adders[0]} has no load")

# No carry reads as 0 on CON of inverted inputs, and as 1 on CON of true ones. Edits go from the
# end of the text, so that the offsets of the earlier cells still hold.
no_carry = "1'b0" if polarities == {"QN"} else "1'b1"
for reader_name, reader_pin in sorted(readers, key=lambda reader: -cells[reader[0]][2]):
    _, _, start, end = cells[reader_name]
    body = text[start:end]
    edited, count = re.subn(rf"\.{reader_pin}\(\s*{re.escape(carry)}\s*\)", f".{reader_pin}({no_carry})", body)
    if count != 1:
        fail(f"pin {reader_pin} of {reader_name} not found")
    text = text[:start] + edited + text[end:]

os.makedirs(os.path.dirname(os.path.abspath(copy_path)), exist_ok=True)
with open(copy_path, "w") as copy:
    copy.write(text)
tied = ", ".join(f"{name}.{pin}" for name, pin in readers)
print(f"carry_lost: {copy_path}: the carry of {adders[0]} tied to {no_carry} at {tied}")

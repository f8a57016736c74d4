#!/usr/bin/env python3
"""Copy a netlist with one gate in a register's D cone turned into its dual."""

import re
import sys

DUALS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND", "XOR": "XNOR", "XNOR": "XOR",
         "AO": "OA", "OA": "AO", "AOI": "OAI", "OAI": "AOI"}

source, target, register = sys.argv[1:4]
text = open(source).read()

# Instances by the nets they drive
drivers = {}
for instance in re.finditer(r"\n  (\w+) (\\\S+ |\S+) \((.*?)\);", text, re.DOTALL):
    for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", instance.group(3)):
        if pin in ("Y", "SN", "CON"):
            drivers[net.strip()] = instance
data = re.search(r"\\" + re.escape(register) + r" +\(.*?\.D\(([^)]*)\)", text, re.DOTALL)
if not data:
    sys.exit(f"{register} not found in {source}")

# Breadth first up the cone to the first gate with a dual of the same pins
queue = [data.group(1).strip()]
while queue:
    instance = drivers.get(queue.pop(0))
    if instance is None:
        continue
    cell = instance.group(1)
    family = re.match(r"([A-Z]+?)\d*x", cell)
    if family and family.group(1) in DUALS:
        break
    queue.extend(net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", instance.group(3))
                 if pin not in ("Y", "SN", "CON"))
else:
    sys.exit(f"no gate with a dual in the cone of {register}")

changed = DUALS[family.group(1)] + cell[len(family.group(1)):]
text = text[:instance.start(1)] + changed + text[instance.end(1):]
open(target, "w").write(text)
print(f"{instance.group(2).strip()}: {cell} -> {changed}")

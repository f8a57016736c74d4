"""Gives every register of a gate-level RTLIL module its own view of the named reset nets"""

import re
import sys

# Usage: reset_lag.py IN.il OUT.il MODULE NET... (active-low reset nets of the module)
source, target, top, resets = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

lines = open(source).read().split("\n")
start = lines.index("module \\" + top)
end = next(i for i in range(start, len(lines)) if lines[i] == "end")
module = lines[start:end]

# Wires, cells and module-level connections
widths = {}
cells = []
connects = []
cell = None
for line in module:
    words = line.split()
    if line.startswith("  wire "):
        width = int(words[words.index("width") + 1]) if "width" in words else 1
        offset = int(words[words.index("offset") + 1]) if "offset" in words else 0
        if "upto" in words:
            sys.exit("upto wire %s is not handled" % words[-1])
        widths[words[-1]] = (width, offset)
    elif line.startswith("  cell "):
        cell = {"type": words[1], "name": words[2], "ports": {}}
    elif cell is not None and line.startswith("    connect "):
        cell["ports"][words[1][1:]] = line.split(None, 2)[2]
    elif cell is not None and line == "  end":
        cells.append(cell)
        cell = None
    elif line.startswith("  connect "):
        connects.append(line[len("  connect "):])


# A signal as a list of bits, each a wire and index or a constant
def bits(text):
    text = text.strip()
    if text.startswith("{"):
        parts = re.findall(r"\d+'[01xzm-]+|[\\$]\S+(?: \[\d+(?::\d+)?\])?", text[1:-1])
        return [bit for part in reversed(parts) for bit in bits(part)]
    constant = re.fullmatch(r"(\d+)'([01xzm-]+)", text)
    if constant:
        return [("const", value) for value in reversed(constant.group(2))]
    match = re.fullmatch(r"(\S+)(?: \[(\d+)(?::(\d+))?\])?", text)
    name, high, low = match.groups()
    width, offset = widths[name]
    if high is None:
        return [(name, index) for index in range(offset, offset + width)]
    low = high if low is None else low
    return [(name, index) for index in range(int(low), int(high) + 1)]


def text_of(bit):
    name, index = bit
    if name == "const":
        return "1'" + index
    width, offset = widths[name]
    return name if width == 1 and index == offset else "%s [%d]" % (name, index)


# Aliases from module-level connections
parent = {}


def find(bit):
    while parent.get(bit, bit) != bit:
        bit = parent[bit]
    return bit


for line in connects:
    left, right = re.match(r"((?:\{[^}]*\})|(?:\S+(?: \[[\d:]+\])?)) (.*)", line).groups()
    for a, b in zip(bits(left), bits(right)):
        a, b = find(a), find(b)
        if a != b:
            if a[0] == "const":
                a, b = b, a
            parent[a] = b

# Drivers of each bit among the gate cells
OUTPUTS = {"Y", "Q"}
driver = {}
for cell in cells:
    for port, signal in cell["ports"].items():
        if port in OUTPUTS:
            for bit in bits(signal):
                driver[find(bit)] = cell

reset_bits = set()
for net in resets:
    name = "\\" + net
    if name not in widths or widths[name][0] != 1:
        sys.exit("reset net %s is not a one-bit wire of the module" % net)
    reset_bits.add(find(bits(name)[0]))

is_register = lambda cell: re.match(r"\$_(S?DFF|DFFE|SDFFC?E|DFFSRE?|ALDFFE?)_", cell["type"]) is not None
for cell in cells:
    if cell["type"].startswith("$") and not cell["type"].startswith("$_") and cell["type"] != "$scopeinfo":
        sys.exit("cell %s of type %s is not a gate" % (cell["name"], cell["type"]))

# Reset nets on which each bit depends within one step
memo = {}


def depends(bit):
    bit = find(bit)
    if bit in reset_bits:
        return frozenset([bit])
    if bit in memo:
        return memo[bit]
    memo[bit] = frozenset()
    cell = driver.get(bit)
    found = set()
    if cell is not None and not is_register(cell):
        for port, signal in cell["ports"].items():
            if port not in OUTPUTS:
                for input_bit in bits(signal):
                    found |= depends(input_bit)
    memo[bit] = frozenset(found)
    return memo[bit]


# Each register that reads a reset net, as a clear, a synchronous reset or through logic, gets its own
# lagged copy of that net and its own copy of the logic between the net and the register
new_wires = []
new_cells = []
counter = [0]


def fresh():
    counter[0] += 1
    name = "$reset_lag$%d" % counter[0]
    widths[name] = (1, 0)
    new_wires.append("  wire %s" % name)
    return (name, 0)


lagged = 0
readers = {bit: 0 for bit in reset_bits}
for register in [cell for cell in cells if is_register(cell)]:
    copies = {}

    def copy(bit):
        bit = find(bit)
        if bit in copies:
            return copies[bit]
        if bit in reset_bits:
            seen = fresh()
            new_cells.append("  cell \\reset_lag %s\n    connect \\reset_n %s\n    connect \\seen_n %s\n  end"
                             % (seen[0] + "$cell", text_of(bit), text_of(seen)))
            copies[bit] = seen
            return seen
        if not depends(bit):
            return bit
        cell = driver[bit]
        output = fresh()
        ports = []
        for port, signal in cell["ports"].items():
            if port in OUTPUTS:
                ports.append("    connect \\%s %s" % (port, text_of(output)))
            else:
                ports.append("    connect \\%s %s" % (port, " ".join(text_of(copy(b)) for b in bits(signal))))
        new_cells.append("  cell %s %s\n%s\n  end" % (cell["type"], output[0] + "$cell", "\n".join(ports)))
        copies[bit] = output
        return output

    touched = False
    for port, signal in list(register["ports"].items()):
        if port in OUTPUTS or port == "C":
            continue
        signal_bits = bits(signal)
        if len(signal_bits) == 1 and depends(signal_bits[0]):
            register["ports"][port] = text_of(copy(signal_bits[0]))
            touched = True
    lagged += touched
    for bit in copies:
        if bit in reset_bits:
            readers[bit] += 1

# The module again, with the new wires and cells and the registers' new connections
out = lines[:start + 1] + new_wires
body = [line for line in module[1:] if not line.startswith("  connect ")]
cell_index = 0
skip = False
for line in body:
    if line.startswith("  cell "):
        cell = cells[cell_index]
        cell_index += 1
        out.append(line)
        skip = True
        continue
    if skip:
        if line.startswith("    connect "):
            continue
        if line == "  end":
            for port, signal in cell["ports"].items():
                out.append("    connect \\%s %s" % (port, signal))
            out.append(line)
            skip = False
            continue
    out.append(line)
out.extend(new_cells)
out.extend("  connect " + line for line in connects)
out.extend(lines[end:])
open(target, "w").write("\n".join(out))
for net in resets:
    print("%s: %d registers" % (net, readers[find(bits("\\" + net)[0])]))
print("%d registers read a reset net, each through its own lagged copy" % lagged)
unread = [net for net in resets if readers[find(bits("\\" + net)[0])] == 0]
if unread:
    sys.exit("no register reads %s" % " ".join(unread))

#!/usr/bin/env python3
"""Compare the D-input cones of matching registers in two flat gate-level netlists."""

import argparse
import collections
import hashlib
import re
import sys

GATE_OUTPUTS = {"Y", "CON", "SN", "H", "L"}
SEQUENTIAL_OUTPUTS = {"Q", "QN", "GCLK"}
SEQUENTIAL_CELLS = r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)"
CLOCK_GATES = r"^ICG"
LIBRARY_CELL = r"_ASAP7_75t_[A-Z]+$"
VT_SUFFIX = r"_(L|R|SL|SRAM)$"
DRIVE = r"^([A-Z0-9]+?)x[0-9p]+[A-Z]*_"
CELL_BASE = r"^([A-Z0-9]+?)x[0-9p]"
SYMMETRIC = r"^((AND|OR|NAND|NOR|XOR|XNOR)\d|MAJ|MAJI|FA|HA)$"
AND_OR = r"^(AO|OA|AOI|OAI)\d+$"
DEFAULT_PATTERN = {
    "stc_channel": r"u_combiner\.product\[\d+\]\$",
    "hayle_stc": r"u_interp\..*product_held\[\d+\]\$",
}

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class ParseError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: unexpected text {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind:
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value))
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.inputs = set()
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            self.tokens = tokenize(handle.read(), path)
        self.position = 0
        self.parse_module()
        self.connect()

    # Token stream
    def peek(self):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path}: file ends inside the module")
        return self.tokens[self.position][1]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            raise ParseError(f"{self.path}: expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # Module, declarations and instances
    def parse_module(self):
        self.take("module")
        self.module = self.take()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif word == "assign":
                self.parse_assign()
            else:
                self.parse_instance()
        if self.position != len(self.tokens):
            raise ParseError(f"{self.path}: more than one module; only flat netlists are read")

    def parse_declaration(self):
        kind = self.take()
        bounds = self.parse_range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if kind == "input":
                self.inputs.update(self.bits(name))
            elif kind == "inout":
                raise ParseError(f"{self.path}: inout port {name} is not supported")
            if self.take() == ";":
                break

    def parse_assign(self):
        self.take("assign")
        target = self.parse_expression()
        self.take("=")
        source = self.parse_expression()
        self.take(";")
        if len(target) != len(source):
            raise ParseError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            self.aliases[left] = right

    def parse_instance(self):
        cell = self.take()
        if self.peek() == "#":
            raise ParseError(f"{self.path}: parameters on instance of {cell} are not supported")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise ParseError(f"{self.path}: instance {name} declared twice")
        self.instances[name] = (cell, pins)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_expression(self):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.position][0]
        value = self.take()
        if kind == "number":
            return constant_bits(value, self.path)
        if kind not in ("name", "escaped"):
            raise ParseError(f"{self.path}: unexpected {value!r} in a connection")
        if self.peek() != "[":
            return self.bits(value)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take()
            last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{value}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{value}[{first}]"]

    # Driver of every net bit
    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise ParseError(f"{self.path}: assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        self.drivers = collections.defaultdict(list)
        self.macro_pins = collections.defaultdict(list)
        self.registers = {}
        for net in self.inputs:
            self.drivers[net].append(("port", net))
        for name, (cell, pins) in self.instances.items():
            library = re.search(LIBRARY_CELL, cell)
            sequential = library and re.match(SEQUENTIAL_CELLS, cell)
            if sequential and not re.match(CLOCK_GATES, cell):
                self.registers[name] = cell
            for pin, bits in pins.items():
                bits = [self.resolve(bit) for bit in bits]
                pins[pin] = bits
                if not library:
                    for position, bit in enumerate(bits):
                        index = f"[{len(bits) - 1 - position}]" if len(bits) > 1 else ""
                        self.macro_pins[bit].append((name, cell, pin, index))
                    continue
                if len(bits) != 1:
                    raise ParseError(f"{self.path}: pin {name}/{pin} has {len(bits)} bits")
                if sequential and pin in SEQUENTIAL_OUTPUTS:
                    self.drivers[bits[0]].append(("register", f"{name}/{pin}"))
                elif not sequential and pin in GATE_OUTPUTS:
                    self.drivers[bits[0]].append(("gate", name, pin))
        for net, found in self.drivers.items():
            if len(found) > 1:
                raise ParseError(f"{self.path}: net {net} has {len(found)} drivers")

        # A macro pin counts as an input when any of its bits, on any instance of the macro, has
        # another driver. The rest are outputs, because the netlist gives no directions.
        macro_inputs = set()
        for net, pins in self.macro_pins.items():
            if net in self.drivers or net.startswith("const:"):
                macro_inputs.update((cell, pin) for _, cell, pin, _ in pins)
        for net, pins in self.macro_pins.items():
            if net in self.drivers or net.startswith("const:"):
                continue
            found = sorted(f"{name}/{pin}{index}" for name, cell, pin, index in pins
                           if (cell, pin) not in macro_inputs)
            if found:
                self.drivers[net].append(("macro", "|".join(found)))


def constant_bits(text, path):
    match = re.fullmatch(r"(\d+)'([bBhHdDoO])([0-9a-fA-F_]+)", text)
    if not match:
        raise ParseError(f"{path}: constant {text} is not supported")
    width = int(match.group(1))
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return [f"const:{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Cones:
    """Structural keys of nets and gates. Equal keys mean equal trees down to named leaves."""

    def __init__(self, netlist, ignore_vt, ignore_size, commutative):
        self.netlist = netlist
        self.ignore_vt = ignore_vt
        self.ignore_size = ignore_size
        self.commutative = commutative
        self.net_keys = {}
        self.gate_keys = {}

    def cell_type(self, cell):
        if self.ignore_vt:
            cell = re.sub(VT_SUFFIX, "", cell)
        if self.ignore_size:
            cell = re.sub(DRIVE, r"\1_", cell)
        return cell

    def leaf(self, net):
        if net.startswith("const:"):
            return net
        found = self.netlist.drivers.get(net)
        if not found:
            return "undriven"
        kind = found[0][0]
        if kind == "gate":
            return None
        return f"{kind}:{found[0][1]}"

    def net_key(self, net):
        # Depth first without recursion, because adder chains run deeper than Python's stack
        stack = [(net, False)]
        on_path = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.net_keys:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.net_keys[current] = digest(leaf)
                continue
            _, gate, pin = self.netlist.drivers[current][0]
            cell, pins = self.netlist.instances[gate]
            inputs = sorted((name, bits[0]) for name, bits in pins.items() if name not in GATE_OUTPUTS)
            if expanded:
                on_path.discard(current)
                if gate not in self.gate_keys:
                    self.gate_keys[gate] = self.gate_key(cell, inputs)
                self.net_keys[current] = digest(f"{self.gate_keys[gate]}.{pin}")
                continue
            if current in on_path:
                raise ParseError(f"{self.netlist.path}: combinational loop through {current}")
            on_path.add(current)
            stack.append((current, True))
            for _, bit in inputs:
                if bit not in self.net_keys:
                    if bit in on_path:
                        raise ParseError(f"{self.netlist.path}: combinational loop through {bit}")
                    stack.append((bit, False))
        return self.net_keys[net]

    def gate_key(self, cell, inputs):
        groups = input_groups(cell) if self.commutative else None
        if groups is None:
            fields = [f"{name}={self.net_keys[bit]}" for name, bit in inputs]
        else:
            members = collections.defaultdict(list)
            for name, bit in inputs:
                members[groups(name)].append(self.net_keys[bit])
            fields = sorted(",".join(sorted(keys)) for keys in members.values())
        return digest("|".join([self.cell_type(cell)] + fields))

    def cone(self, register, pin):
        _, pins = self.netlist.instances[register]
        if pin not in pins or len(pins[pin]) != 1:
            raise ParseError(f"{self.netlist.path}: register {register} has no {pin} pin")
        root = pins[pin][0]
        key = self.net_key(root)

        # Gates of the cone as a multiset of keys, so that a shared gate and two copies differ
        gates = collections.Counter()
        leaves = set()
        visited = set()
        stack = [root]
        while stack:
            net = stack.pop()
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            _, gate, _ = self.netlist.drivers[net][0]
            if gate in visited:
                continue
            visited.add(gate)
            gates[self.gate_keys[gate]] += 1
            _, gate_pins = self.netlist.instances[gate]
            stack.extend(bits[0] for name, bits in gate_pins.items() if name not in GATE_OUTPUTS)
        return key, gates, leaves


def input_groups(cell):
    # Inputs of one group can be swapped. The groups of AND-OR and OR-AND gates are lettered
    # (A1 A2, B1 B2, C), and two groups of the same size can be swapped as well, so these gates
    # are keyed by their sorted groups.
    base = re.match(CELL_BASE, cell)
    if not base or not re.search(LIBRARY_CELL, cell):
        return None
    if re.match(SYMMETRIC, base.group(1)):
        return lambda pin: "all"
    if re.match(AND_OR, base.group(1)):
        return lambda pin: pin[0]
    return None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()[:32]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="reference netlist")
    parser.add_argument("second", help="netlist to compare")
    parser.add_argument("--pattern", help="regular expression on register instance names "
                        "(default: the product registers of the level)")
    parser.add_argument("--all", action="store_true", help="compare every register")
    parser.add_argument("--pin", default="D", help="register input whose cone is compared")
    parser.add_argument("--ignore-vt", action="store_true",
                        help="treat cells that differ only in threshold voltage as equal")
    parser.add_argument("--ignore-size", action="store_true",
                        help="treat cells that differ only in drive strength as equal")
    parser.add_argument("--commutative", action="store_true",
                        help="match gates up to a swap of interchangeable inputs")
    parser.add_argument("--differences", action="store_true",
                        help="print only registers whose cones differ or are missing")
    arguments = parser.parse_args()

    try:
        netlists = [Netlist(arguments.first), Netlist(arguments.second)]
    except (OSError, ParseError, ValueError) as error:
        print(f"error: {error}")
        return 2
    if netlists[0].module != netlists[1].module:
        print(f"error: modules differ ({netlists[0].module}, {netlists[1].module})")
        return 2

    if arguments.all:
        pattern = r"."
    elif arguments.pattern:
        pattern = arguments.pattern
    elif netlists[0].module in DEFAULT_PATTERN:
        pattern = DEFAULT_PATTERN[netlists[0].module]
    else:
        print(f"error: no default pattern for module {netlists[0].module}; give --pattern")
        return 2
    matcher = re.compile(pattern)
    names = {name for netlist in netlists for name in netlist.registers if matcher.search(name)}
    names = sorted(names, key=natural)
    if not names:
        print(f"error: no register matches {pattern}")
        return 2

    cones = [Cones(netlist, arguments.ignore_vt, arguments.ignore_size, arguments.commutative)
             for netlist in netlists]
    identical = 0
    missing = 0
    for name in names:
        absent = [netlist.path for netlist in netlists if name not in netlist.registers]
        if absent:
            missing += 1
            print(f"missing    {name}  (not in {', '.join(absent)})")
            continue
        try:
            (first_key, first_gates, first_leaves), (second_key, second_gates, second_leaves) = [
                cone.cone(name, arguments.pin) for cone in cones]
        except ParseError as error:
            print(f"error: {error}")
            return 2
        counts = f"{sum(first_gates.values())}/{sum(second_gates.values())} gates"
        if first_leaves == second_leaves:
            counts += f", {len(first_leaves)} leaves"
        else:
            only = f"{len(first_leaves - second_leaves)}/{len(second_leaves - first_leaves)}"
            counts += f", leaves differ ({only} not shared)"
        if first_key == second_key and first_gates == second_gates:
            identical += 1
            if not arguments.differences:
                print(f"identical  {name}  ({counts})")
        else:
            unmatched = sum(((first_gates - second_gates) + (second_gates - first_gates)).values())
            print(f"differs    {name}  ({counts}, {unmatched} unmatched)")

    print(f"cones: {identical} of {len(names)} identical" + (f", {missing} missing" if missing else ""))
    if missing:
        return 2
    return 0 if identical == len(names) else 1


if __name__ == "__main__":
    sys.exit(main())

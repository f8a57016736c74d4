#!/usr/bin/env python3
"""Splice the wiring of some nets from a routed DEF into the patched DEF that they came from.

splice_def.py PATCHED.def ROUTED.def NETS.txt OUT.def

Every other line of PATCHED.def is copied as it stands. Vias that the spliced wiring uses and
PATCHED.def lacks are added to its VIAS section.
"""

import re
import sys


def sections(lines):
    """Start and end line of each top-level section (NETS, VIAS, ...)."""
    found = {}
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if start is None and words[0] in ("NETS", "VIAS", "SPECIALNETS", "COMPONENTS", "PINS") and len(words) >= 2:
            start = (words[0], index)
        elif start is not None and words[0] == "END" and len(words) > 1 and words[1] == start[0]:
            found[start[0]] = (start[1], index)
            start = None
    return found


def entries(lines, first, last):
    """Entries of a section between its header and END lines, as (name, start, end) line spans."""
    spans = []
    index = first + 1
    while index < last:
        words = lines[index].split()
        if words and words[0] == "-":
            name = words[1]
            start = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
                if index >= last:
                    sys.exit(f"splice_def: entry {name} has no end")
            spans.append((name, start, index + 1))
        elif words:
            sys.exit(f"splice_def: cannot read line {index + 1}: {lines[index].strip()}")
        index += 1
    return spans


def pins(text):
    """Pin pairs of a net entry, which come before its first option."""
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    patched_path, routed_path, nets_path, out_path = sys.argv[1:]
    patched = open(patched_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    names = [name for name in open(nets_path).read().split() if name]
    if not names:
        sys.exit("splice_def: no nets to splice")

    patched_sections = sections(patched)
    routed_sections = sections(routed)
    for section in ("NETS", "VIAS"):
        if section not in patched_sections or section not in routed_sections:
            sys.exit(f"splice_def: no {section} section in both files")

    patched_nets = {name: (start, end) for name, start, end in entries(patched, *patched_sections["NETS"])}
    routed_nets = {name: (start, end) for name, start, end in entries(routed, *routed_sections["NETS"])}
    replacements = {}
    for name in names:
        if name not in patched_nets:
            sys.exit(f"splice_def: net {name} is not in {patched_path}")
        if name not in routed_nets:
            sys.exit(f"splice_def: net {name} is not routed in {routed_path}")
        old_text = "".join(patched[slice(*patched_nets[name])])
        new_text = "".join(routed[slice(*routed_nets[name])])
        if pins(old_text) != pins(new_text):
            sys.exit(f"splice_def: net {name} has other pins in {routed_path}")
        if len(pins(new_text)) > 1 and "ROUTED" not in new_text:
            sys.exit(f"splice_def: net {name} has no wiring in {routed_path}")
        replacements[patched_nets[name][0]] = (patched_nets[name][1], routed[slice(*routed_nets[name])])

    # Vias of the new wiring that the patched file does not define
    patched_vias = {name: "".join(patched[start:end]) for name, start, end in entries(patched, *patched_sections["VIAS"])}
    routed_vias = {name: "".join(routed[start:end]) for name, start, end in entries(routed, *routed_sections["VIAS"])}
    used = set()
    for _, lines in replacements.values():
        for line in lines:
            used.update(re.findall(r"\)\s+(\S+)(?=\s|;)", line))
    added = []
    for via in sorted(used & set(routed_vias)):
        if via not in patched_vias:
            added.append(routed_vias[via])
        elif patched_vias[via] != routed_vias[via]:
            sys.exit(f"splice_def: via {via} differs between the two files")

    out = []
    index = 0
    via_start, via_end = patched_sections["VIAS"]
    while index < len(patched):
        if index in replacements:
            end, lines = replacements[index]
            out.extend(lines)
            index = end
            continue
        line = patched[index]
        if index == via_start and added:
            count = len(patched_vias) + len(added)
            line = re.sub(r"VIAS\s+\d+", f"VIAS {count}", line)
        if index == via_end and added:
            out.extend(added)
        out.append(line)
        index += 1

    with open(out_path, "w") as file:
        file.writelines(out)
    print(f"splice_def: {len(replacements)} nets spliced, {len(added)} vias added, into {out_path}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power of the whole block by group, from the sign-off runs of the top and the partition.

Usage: power_breakdown.py TOP_RUN PARTITION_RUN [--allowance MW] [--label TEXT]

Each run folder holds report.json and power/instances.tsv. The top's sign-off adds ALLOWANCE mW
for each SRAM to its power figure (the IR allowance of its limits), which its table of instances
leaves out; the table here gives the Liberty power and states the allowance apart.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def read_run(folder):
    report_path = Path(folder) / "report.json"
    table_path = Path(folder) / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            fail(f"no {path}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path} gives no power_mw")
    rows = []
    with table_path.open() as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{table_path} has columns {header}, not {expected}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{table_path} line {number} has {len(row)} fields")
            try:
                values = [float(value) * 1000.0 for value in row[2:]]
            except ValueError:
                fail(f"{table_path} line {number} has a field that is not a number")
            rows.append((row[0], row[1], *values))
    if not rows:
        fail(f"{table_path} has no instances")
    return figures, rows


PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clkload|cclk_t|sram_clock|gate_delay_)")


# Group of a top instance
def top_group(name, cell):
    if cell.startswith("fakeram"):
        return None
    if cell.startswith("ICG") and ".u_interp." in name:
        return "interpolator clock gates"
    if cell.startswith("ICG") or name.startswith("sram_clock_buffer"):
        return "SRAM clock gates and their pin buffers"
    if CLOCK_BUFFER.match(name):
        return "top clock network (trunk, tree and leaf buffers)"
    if SEQUENTIAL.match(cell):
        if ".u_interp." in name:
            return "top registers: interpolators"
        if name.startswith("g_slice"):
            return "top registers: other slice registers"
        return "top registers: common (APB, servo, frame, outputs)"
    return "top combinational logic and repair buffers"


def partition_group(name, cell):
    if cell.startswith("ICG"):
        return "partition clock gates"
    if CLOCK_BUFFER.match(name):
        return "partition clock network"
    if SEQUENTIAL.match(cell):
        return "partition registers"
    return "partition combinational logic and repair buffers"


def sram_label(name):
    match = re.match(r"g_slice\\?\[(\d)\\?\]\.u_slice\.u_(\w+)\.u_macro", name)
    if not match:
        return name
    kind = {"even": "even bank", "odd": "odd bank", "buffer": "capture buffer"}.get(match.group(2), match.group(2))
    return f"slice {match.group(1)} {kind}"


def add(table, key, values):
    total = table.setdefault(key, [0.0, 0.0, 0.0, 0.0, 0])
    for index in range(4):
        total[index] += values[index]
    total[4] += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_run")
    parser.add_argument("partition_run")
    parser.add_argument("--allowance", type=float, default=0.0,
                        help="mW that the top's sign-off adds to each SRAM")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    top_figures, top_rows = read_run(arguments.top_run)
    partition_figures, partition_rows = read_run(arguments.partition_run)

    groups = {}
    srams = []
    copies = 0
    listed = 0.0
    for name, cell, internal, switching, leakage, total in top_rows:
        listed += total
        if cell.startswith("fakeram"):
            srams.append((sram_label(name), [internal, switching, leakage, total]))
            continue
        if cell == "stc_channel":
            copies += 1
            continue
        if PHYSICAL.match(cell):
            if total != 0.0:
                fail(f"{name}: physical cell {cell} draws {total:.6f} mW")
            continue
        add(groups, top_group(name, cell), (internal, switching, leakage, total))
    # The top's figure holds its instances and the SRAMs' allowance, which the table leaves out, and
    # in a whole run also the four partition copies at their own run's power
    expected = listed + 12 * arguments.allowance
    copies_power = 4 * partition_figures["power_mw"]
    if min(abs(expected - top_figures["power_mw"]),
           abs(expected + copies_power - top_figures["power_mw"])) > 0.05:
        fail(f"the top's instances add up to {listed:.3f} mW, which with the SRAMs' allowance of "
             f"{12 * arguments.allowance:.2f} mW, with or without the partitions' {copies_power:.3f} mW, "
             f"is not sign-off's {top_figures['power_mw']:.3f} mW")
    if len(srams) != 12:
        fail(f"{len(srams)} SRAM instances in the top's table, not 12")
    if copies != 4:
        fail(f"{copies} partition instances in the top's table, not 4")

    partition_groups = {}
    for name, cell, internal, switching, leakage, total in partition_rows:
        if PHYSICAL.match(cell):
            if total != 0.0:
                fail(f"{name}: physical cell {cell} draws {total:.6f} mW")
            continue
        add(partition_groups, partition_group(name, cell), (internal, switching, leakage, total))
    partition_total = sum(values[3] for values in partition_groups.values())
    if abs(partition_total - partition_figures["power_mw"]) > 0.01:
        fail(f"partition instances add up to {partition_total:.3f} mW, sign-off gives "
             f"{partition_figures['power_mw']:.3f} mW")

    sram_total = [sum(values[index] for _, values in srams) for index in range(4)]
    top_own = [sum(values[index] for values in groups.values()) for index in range(4)]
    block = sram_total[3] + top_own[3] + 4 * partition_total
    reported = top_figures["power_mw"]
    allowance = 12 * arguments.allowance

    print(f"Power breakdown{(' of ' + arguments.label) if arguments.label else ''}")
    print(f"top run {arguments.top_run}: power_mw {reported:.3f}; partition run "
          f"{arguments.partition_run}: power_mw {partition_figures['power_mw']:.3f}")
    print(f"block: {block:.2f} mW (SRAMs by Liberty, the top's own cells, four partitions); "
          f"with the SRAMs' IR allowance of {allowance:.1f} mW: {block + allowance:.2f} mW")
    print()
    print(f"{'group':58s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")

    def line(label, count, values):
        print(f"{label:58s} {count:6d} {values[0]:9.3f} {values[1]:9.3f} {values[2]:8.3f} {values[3]:8.3f}")

    for label, values in srams:
        line(f"SRAM {label}", 1, values)
    line("SRAMs, all twelve", 12, sram_total)
    for label in sorted(groups):
        line(label, groups[label][4], groups[label])
    line("top, own cells without SRAMs", sum(values[4] for values in groups.values()), top_own)
    for label in sorted(partition_groups):
        line(f"{label} (one copy)", partition_groups[label][4], partition_groups[label])
    partition_sums = [sum(values[index] for values in partition_groups.values()) for index in range(4)]
    line("partition, one copy", sum(values[4] for values in partition_groups.values()), partition_sums)
    line("partitions, four copies", 4 * sum(values[4] for values in partition_groups.values()),
         [4 * value for value in partition_sums])
    whole = [sram_total[index] + top_own[index] + 4 * partition_sums[index] for index in range(4)]
    line("block", 0, whole)
    print()
    print(f"leakage {whole[2]:.3f} mW ({100 * whole[2] / whole[3]:.1f}%), switching {whole[1]:.3f} mW, "
          f"internal {whole[0]:.3f} mW")
    print("power breakdown passed")


if __name__ == "__main__":
    main()

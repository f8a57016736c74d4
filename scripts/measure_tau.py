#!/usr/bin/env python3
"""Metastability time constant and capture window of the synchronizer flops at SS."""

import argparse
import itertools
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
DECKS = ROOT / "tests/cases/synchronizer_tau"
RUN = ROOT / "build/mtbf"
SUPPLY = 0.63
PDK_ROOT = Path(os.environ["PDK_ROOT"])
FLOW_HOME = Path(os.environ["FLOW_HOME"])

# Every cell that resolves in a stage of a synchronizer, with the clock edge it
# samples on. The others only end a chain, so their setup alone is used: the
# SLVT flop is the second stage of the two-stage core reset synchronizer, and
# SDFHx1 the request synchronizer's third stage once scan replaces it.
CELLS = {
    "DFFASRHQNx1_ASAP7_75t_R": "rise",
    "DFFHQNx1_ASAP7_75t_R": "rise",
    "DFFLQNx1_ASAP7_75t_R": "fall",
    "DFFLQNx1_ASAP7_75t_L": "fall",
}
SETUP_ONLY = {
    "DFFASRHQNx1_ASAP7_75t_L": "rise",
    "DFFASRHQNx1_ASAP7_75t_SL": "rise",
    "SDFHx1_ASAP7_75t_R": "rise",
}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def flavour(cell):
    return cell.rsplit("_", 1)[1]


def stem(cell):
    family = cell.split("_")[0].lower()
    return family if flavour(cell) == "R" else f"{family}_{flavour(cell).lower()}"


def write_run_folder(cell, folder):
    folder.mkdir(parents=True, exist_ok=True)
    osdi = PDK_ROOT / "asap7/models/osdi/bsimcmg.osdi"
    (folder / ".spiceinit").write_text(f"osdi {osdi}\nset num_threads=2\n")

    # N devices without W, so that the OSDI model accepts them
    source = PDK_ROOT / f"asap7/netlist/asap7sc7p5t_28_{flavour(cell)}.sp"
    lines = []
    keep = False
    for line in source.read_text().splitlines():
        if line.lower().startswith(".subckt"):
            name = line.split()[1]
            keep = name == cell or name.startswith(f"PM_{cell}%")
        if not keep:
            continue
        line = re.sub(r"\s+\$\S+", "", line).rstrip()
        if line == "+":
            continue
        if line[:1] in ("M", "m"):
            line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
        lines.append(line)
        if line.lower().startswith(".ends"):
            keep = False
    (folder / f"{stem(cell)}_n.sp").write_text("\n".join(lines) + "\n")


def crossings(time, voltage, level):
    above = voltage > level
    index = np.nonzero(above[1:] != above[:-1])[0]
    fraction = (level - voltage[index]) / (voltage[index + 1] - voltage[index])
    return time[index] + fraction * (time[index + 1] - time[index])


class Flop:
    """One cell in its own run folder. hold is how long the clock keeps its
    level after the edge under test."""

    def __init__(self, cell, run):
        self.cell = cell
        self.folder = run / cell
        self.deck = DECKS / f"{stem(cell)}_ss.sp"
        self.level = "high" if CELLS[cell] == "rise" else "low"
        write_run_folder(cell, self.folder)

    def simulate(self, offset, hold):
        command = ["ngspice", "-b", "-D", f"offset={offset:.17e}", "-D", f"{self.level}={hold:.6e}", str(self.deck)]
        result = subprocess.run(command, cwd=self.folder, capture_output=True, text=True)
        wave = self.folder / "wave.txt"
        if result.returncode != 0 or not wave.exists():
            sys.exit(f"ngspice failed on {self.cell} at offset {offset:.3e}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        data = np.loadtxt(wave)
        wave.unlink()
        time, clock, output = data[:, 0], data[:, 1], data[:, 3]
        edge = crossings(time, clock, SUPPLY / 2)[2]
        captured = output[-1] < SUPPLY / 2
        late = crossings(time, output, SUPPLY / 2)
        late = late[late > edge]
        delay = late[-1] - edge if late.size else None
        return captured, delay

    def boundary(self, hold, low, top, resolution):
        # A flop with a negative setup captures data that comes after the edge
        while self.simulate(low, hold)[0]:
            low, top = low - (top - low), low
        while top - low > resolution:
            middle = 0.5 * (low + top)
            captured, _ = self.simulate(middle, hold)
            if captured:
                top = middle
            else:
                low = middle
        return 0.5 * (low + top)

    def sweep(self, hold, center, distances):
        points = []
        for distance in distances:
            captured, delay = self.simulate(center + distance, hold)
            if captured and delay is not None:
                points.append((distance, delay))
        return points


def fit(points):
    distance = np.array([p[0] for p in points])
    delay = np.array([p[1] for p in points])
    slope, intercept = np.polyfit(-np.log(distance), delay, 1)
    residual = delay - (intercept - slope * np.log(distance))
    return slope, intercept, np.abs(residual).max()


def liberty_groups(text, head):
    for match in re.finditer(head, text):
        start = text.index("{", match.end())
        depth = 0
        for position in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                yield text[match.start():position + 1]
                break


def liberty_table(group, table, row, column):
    body = next(liberty_groups(group, rf"\b{table}\s*\("))
    index_1 = [float(v) for v in re.search(r'index_1\s*\("([^"]*)"', body).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r'index_2\s*\("([^"]*)"', body).group(1).split(",")]
    values = re.search(r"values\s*\((.*?)\);", body, re.S).group(1)
    rows = [[float(v) for v in r.split(",")] for r in re.findall(r'"([^"]*)"', values)]
    return rows[index_1.index(row)][index_2.index(column)]


def liberty_figures(cell, edge, slew, load):
    library = FLOW_HOME / f"platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{FLAVOURS[flavour(cell)]}_SS_nldm_220123.lib"
    text = library.read_text()
    group = next(liberty_groups(text, rf"cell\s*\(\s*{cell}\s*\)"))
    qn = next(liberty_groups(group, r"pin\s*\(\s*QN\s*\)"))
    d = next(liberty_groups(group, r"pin\s*\(\s*D\s*\)"))
    word = "rising" if edge == "rise" else "falling"
    clock_to_q = []
    for timing in liberty_groups(qn, r"timing\s*\(\s*\)"):
        if '"CLK"' in timing and f"{word}_edge" in timing:
            clock_to_q += [liberty_table(timing, t, slew, load) for t in ("cell_rise", "cell_fall")]
    setup = []
    for timing in liberty_groups(d, r"timing\s*\(\s*\)"):
        if f"setup_{word}" in timing:
            setup += [liberty_table(timing, t, slew, slew) for t in ("rise_constraint", "fall_constraint")]
    return max(clock_to_q) * 1e-12, max(setup) * 1e-12, library.name


def measure(cell, run, cclk):
    flop = Flop(cell, run)
    clock_to_q, setup, library = liberty_figures(cell, CELLS[cell], 20.0, 1.44)

    # Master latch: the clock keeps its level for the whole resolution
    half = round(0.5 / cclk, 13)
    _, nominal = flop.simulate(200e-12, half)
    center = flop.boundary(half, 0.0, 60e-12, 2e-19)
    master_points = flop.sweep(half, center, np.logspace(-13, -15, 9))
    master_tau, master_intercept, master_residual = fit(master_points)

    # Slave latch: the clock turns back while the master is still undecided,
    # which moves the critical offset, so it is searched again
    short = 100e-12
    slave_center = flop.boundary(short, center - 2e-12, center + 2e-12, 2e-19)
    slave_points = flop.sweep(short, slave_center, np.logspace(-14, -17, 13))
    slave_tau, _, slave_residual = fit(slave_points)

    # Window referred to the Liberty clock-to-Q, doubled for data that just
    # misses, whose internal resolution is the same but rarely moves QN past 50%
    tau = max(master_tau, slave_tau)
    window = 2 * np.exp((master_intercept - clock_to_q) / master_tau)

    edge = "rising" if CELLS[cell] == "rise" else "falling"
    report = [
        f"cell {cell}, {edge} edge, 7nm_SS.pm, SS 0.63 V 100 C, extracted netlist, cclk {cclk / 1e6:.0f} MHz",
        f"{library}: clock to QN {clock_to_q * 1e12:.2f} ps, setup {setup * 1e12:.2f} ps at 20 ps slews and 1.44 fF",
        f"clock to QN with the data 200 ps ahead {nominal * 1e12:.2f} ps",
        f"critical offset {center * 1e12:.6f} ps, with the clock turning after 100 ps {slave_center * 1e12:.6f} ps",
    ]
    for label, points in (("master", master_points), ("slave", slave_points)):
        report.append(f"{label} sweep: " + ", ".join(f"{d:.1e} s {t * 1e12:.1f} ps" for d, t in points))
    report += [
        f"tau master {master_tau * 1e12:.2f} ps (worst residual {master_residual * 1e12:.2f} ps)",
        f"tau slave {slave_tau * 1e12:.2f} ps (worst residual {slave_residual * 1e12:.2f} ps)",
        f"tau used {tau * 1e12:.2f} ps, window T_w {window * 1e12:.2f} ps",
    ]
    figures = {"tau": tau, "window": window, "clock_to_q": clock_to_q, "setup": setup}
    return figures, "\n".join(report)


def years(log_failures):
    exponent = -log_failures - np.log10(365.25 * 86400)
    if exponent < 5:
        return f"{10 ** exponent:.3g}"
    whole = int(np.floor(exponent))
    return f"{10 ** (exponent - whole):.2f}e{whole}"


def chain(figures, cells, period, first_time):
    """Resolution time and log10 of the failures per event and sampling edge.
    Each stage's share of the resolution time is divided by its own tau."""
    exponent = 0.0
    resolution = 0.0
    for index, cell in enumerate(cells[:-1]):
        share = (first_time if index == 0 else period) - figures[cell]["clock_to_q"]
        if index == len(cells) - 2:
            share -= figures[cells[-1]]["setup"]
        exponent += share / figures[cell]["tau"]
        resolution += share
    return resolution, np.log10(figures[cells[0]]["window"]) - exponent / np.log(10)


def worst_chain(figures, stages, period, first_time):
    # A stage seen in several flavours is taken at the one that fails most
    choices = itertools.product(*stages)
    return max((chain(figures, cells, period, first_time) for cells in choices), key=lambda result: result[1])


def crossings_table(figures, cclk):
    lclk, pclk = cclk / 4, 100e6
    flop = ["DFFASRHQNx1_ASAP7_75t_R"]
    pointer_third = ["DFFASRHQNx1_ASAP7_75t_R", "DFFASRHQNx1_ASAP7_75t_L", "DFFASRHQNx1_ASAP7_75t_SL"]
    fall_first = ["DFFLQNx1_ASAP7_75t_R", "DFFLQNx1_ASAP7_75t_L"]
    core_second = ["DFFASRHQNx1_ASAP7_75t_R", "DFFASRHQNx1_ASAP7_75t_SL"]
    request_flop = ["DFFHQNx1_ASAP7_75t_R"]
    request_third = ["DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R"]

    # Each reset input is taken to release at most once per millisecond. A
    # reset synchronizer sees only the release, since assertion is asynchronous.
    # Each stage lists the flavours that synthesis and the layout were seen to
    # put there.
    reset = 1e3
    rows = [
        ("lane write pointer, lclk to cclk", 16, cclk, lclk, False, [flop, flop, pointer_third]),
        ("lane write pointer, falling edge first", 16, cclk, lclk, True, [fall_first, flop, flop]),
        ("lrst_n release into lclk", 16, lclk, reset, False, [flop, flop]),
        ("lrst_n release into cclk", 4, cclk, reset, False, [flop, flop]),
        ("crst_n release into cclk", 1, cclk, reset, False, [flop, core_second]),
        ("prst_n release into pclk", 1, pclk, reset, False, [flop, flop]),
        ("crst_n and prst_n release into cclk", 1, cclk, 2 * reset, False, [flop, flop]),
        ("crst_n and prst_n release into pclk", 1, pclk, 2 * reset, False, [flop, flop]),
        ("crst_n or prst_n release into cclk", 1, cclk, 2 * reset, False, [flop, flop]),
        ("APB request toggle, pclk to cclk", 1, cclk, pclk / 2, False, [request_flop, request_flop, request_third]),
        ("APB acknowledge toggle, cclk to pclk", 1, pclk, pclk / 2, False, [flop, flop]),
        ("core_ready, cclk to pclk", 1, pclk, 4 * reset, False, [flop, flop]),
    ]
    print(f"{'crossing':40} {'n':>3} {'clock MHz':>9} {'rate Hz':>9} {'t_res ps, 2 and 3':>18} {'MTBF 2 stages y':>16} {'MTBF 3 stages y':>16}")
    totals = {"two": 0.0, "built": 0.0}
    for name, count, clock, rate, falling, stages in rows:
        period = 1 / clock
        first = period / 2 if falling else period
        events = np.log10(rate * clock)
        two_time, two = worst_chain(figures, stages[:2], period, first)
        three_time, three = worst_chain(figures, stages if len(stages) == 3 else stages[:1] + [flop, flop], period, first)
        totals["two"] += count * 10 ** (two + events)
        totals["built"] += count * 10 ** ((three if len(stages) == 3 else two) + events)
        times = f"{two_time * 1e12:.1f} {three_time * 1e12:.1f}"
        print(f"{name:40} {count:3d} {clock / 1e6:9.0f} {rate:9.3g} {times:>18} {years(two + events):>16} {years(three + events):>16}")
    print(f"block, two stages everywhere: {years(np.log10(totals['two']))} y")
    print(f"block as built, three stages on the pointers and the request: {years(np.log10(totals['built']))} y")
    for name, count, clock, rate, falling, stages in rows:
        share = count * 10 ** (worst_chain(figures, stages, 1 / clock, 0.5 / clock if falling else 1 / clock)[1] + np.log10(rate * clock))
        print(f"share of the block's failures, {name}: {share / totals['built']:.2e}")

    # lclk is locked to cclk/4, so a lane keeps its phase. One whose edges sit
    # on the critical offset fails more often than the uniform average by
    # T_cclk / (sqrt(2 pi) sigma), taken here with 1 ps rms of relative jitter.
    jitter = 1e-12
    factor = np.log10(1 / (cclk * np.sqrt(2 * np.pi) * jitter))
    for name, count, clock, rate, falling, stages in rows[:2]:
        first = 0.5 / clock if falling else 1 / clock
        for length in (2, 3):
            _, log_failures = worst_chain(figures, stages[:length], 1 / clock, first)
            log_failures += np.log10(rate * clock) + factor
            print(f"{name}, lane at the critical phase, {length} stages: {years(log_failures)} y")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", type=int, choices=(1120, 1250), default=1120, help="cclk in MHz")
    parser.add_argument("--cell", choices=sorted(CELLS), action="append", help="measure this cell only (repeatable)")
    parser.add_argument("--jobs", type=int, default=2, help="cells simulated at once, two threads each")
    arguments = parser.parse_args()
    cclk = arguments.grade * 1e6
    run = RUN if arguments.grade == 1120 else ROOT / f"build/{arguments.grade}/mtbf"
    cells = arguments.cell or list(CELLS)

    figures = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for cell, (cell_figures, report) in zip(cells, pool.map(lambda cell: measure(cell, run, cclk), cells)):
            figures[cell] = cell_figures
            print(report, end="\n\n", flush=True)
    if arguments.cell:
        return

    for cell, edge in SETUP_ONLY.items():
        _, setup, library = liberty_figures(cell, edge, 20.0, 1.44)
        figures[cell] = {"setup": setup}
        print(f"{library}: {cell} setup {setup * 1e12:.2f} ps at 20 ps slews")
    print()
    crossings_table(figures, cclk)


if __name__ == "__main__":
    main()

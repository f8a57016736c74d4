#!/usr/bin/env python3
"""Metastability time constant and capture window of the synchronizer flop at SS."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
DECK = ROOT / "tests/cases/synchronizer_tau/dffasrhqnx1_ss.sp"
RUN = ROOT / "build/mtbf"
CELL = "DFFASRHQNx1_ASAP7_75t_R"
SUPPLY = 0.63
PDK_ROOT = Path(os.environ["PDK_ROOT"])
FLOW_HOME = Path(os.environ["FLOW_HOME"])


def write_run_folder():
    RUN.mkdir(parents=True, exist_ok=True)
    osdi = PDK_ROOT / "asap7/models/osdi/bsimcmg.osdi"
    (RUN / ".spiceinit").write_text(f"osdi {osdi}\nset num_threads=2\n")

    # N devices without W, so that the OSDI model accepts them
    source = PDK_ROOT / "asap7/netlist/asap7sc7p5t_28_R.sp"
    lines = []
    keep = False
    for line in source.read_text().splitlines():
        if line.lower().startswith(".subckt"):
            name = line.split()[1]
            keep = name == CELL or name.startswith(f"PM_{CELL}%")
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
    (RUN / "dffasrhqnx1_n.sp").write_text("\n".join(lines) + "\n")


def crossings(time, voltage, level):
    above = voltage > level
    index = np.nonzero(above[1:] != above[:-1])[0]
    fraction = (level - voltage[index]) / (voltage[index + 1] - voltage[index])
    return time[index] + fraction * (time[index + 1] - time[index])


def simulate(offset, high):
    command = ["ngspice", "-b", "-D", f"offset={offset:.17e}", "-D", f"high={high:.6e}", str(DECK)]
    result = subprocess.run(command, cwd=RUN, capture_output=True, text=True)
    wave = RUN / "wave.txt"
    if result.returncode != 0 or not wave.exists():
        sys.exit(f"ngspice failed at offset {offset:.3e}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    data = np.loadtxt(wave)
    wave.unlink()
    time, clock, output = data[:, 0], data[:, 1], data[:, 3]
    edge = crossings(time, clock, SUPPLY / 2)[2]
    captured = output[-1] < SUPPLY / 2
    late = crossings(time, output, SUPPLY / 2)
    late = late[late > edge]
    delay = late[-1] - edge if late.size else None
    return captured, delay


def boundary(high, low, top, resolution):
    while top - low > resolution:
        middle = 0.5 * (low + top)
        captured, _ = simulate(middle, high)
        if captured:
            top = middle
        else:
            low = middle
    return 0.5 * (low + top)


def sweep(high, center, distances):
    points = []
    for distance in distances:
        captured, delay = simulate(center + distance, high)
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


def liberty_figures(slew, load):
    library = FLOW_HOME / "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
    text = library.read_text()
    cell = next(liberty_groups(text, rf"cell\s*\(\s*{CELL}\s*\)"))
    qn = next(liberty_groups(cell, r"pin\s*\(\s*QN\s*\)"))
    d = next(liberty_groups(cell, r"pin\s*\(\s*D\s*\)"))
    clock_to_q = []
    for timing in liberty_groups(qn, r"timing\s*\(\s*\)"):
        if '"CLK"' in timing and "rising_edge" in timing:
            clock_to_q += [liberty_table(timing, t, slew, load) for t in ("cell_rise", "cell_fall")]
    setup = []
    for timing in liberty_groups(d, r"timing\s*\(\s*\)"):
        if "setup_rising" in timing:
            setup += [liberty_table(timing, t, slew, slew) for t in ("rise_constraint", "fall_constraint")]
    return max(clock_to_q) * 1e-12, max(setup) * 1e-12, library.name


def resolution_time(period, stages, clock_to_q, setup):
    return (stages - 1) * (period - clock_to_q) - setup


def log_rate(rate, clock, window, resolution, tau):
    return np.log10(rate * clock * window) - resolution / tau / np.log(10)


def years(log_failures):
    exponent = -log_failures - np.log10(365.25 * 86400)
    if exponent < 5:
        return f"{10 ** exponent:.3g}"
    whole = int(np.floor(exponent))
    return f"{10 ** (exponent - whole):.2f}e{whole}"


def crossings_table(tau, window, clock_to_q, setup, cclk):
    lclk, pclk = cclk / 4, 100e6

    # Each reset input is taken to release at most once per millisecond. A
    # reset synchronizer sees only the release, since assertion is asynchronous.
    reset = 1e3
    rows = [
        ("lane write pointer, lclk to cclk", 16, cclk, lclk, 3),
        ("lrst_n release into lclk", 16, lclk, reset, 2),
        ("lrst_n release into cclk", 16, cclk, reset, 2),
        ("crst_n release into cclk", 1, cclk, reset, 2),
        ("prst_n release into pclk", 1, pclk, reset, 2),
        ("crst_n and prst_n release into cclk", 1, cclk, 2 * reset, 2),
        ("crst_n and prst_n release into pclk", 1, pclk, 2 * reset, 2),
        ("crst_n or prst_n release into cclk", 1, cclk, 2 * reset, 2),
        ("APB request toggle, pclk to cclk", 1, cclk, pclk / 2, 3),
        ("APB acknowledge toggle, cclk to pclk", 1, pclk, pclk / 2, 2),
        ("core_ready, cclk to pclk", 1, pclk, 4 * reset, 2),
    ]
    print(f"{'crossing':38} {'n':>3} {'clock MHz':>9} {'rate Hz':>9} {'t_res ps':>8} {'MTBF 2 stages y':>16} {'MTBF 3 stages y':>16}")
    totals = {"two": 0.0, "proposed": 0.0}
    for name, count, clock, rate, proposed in rows:
        two = log_rate(rate, clock, window, resolution_time(1 / clock, 2, clock_to_q, setup), tau)
        three = log_rate(rate, clock, window, resolution_time(1 / clock, 3, clock_to_q, setup), tau)
        totals["two"] += count * 10 ** two
        totals["proposed"] += count * 10 ** (three if proposed == 3 else two)
        resolution = resolution_time(1 / clock, 2, clock_to_q, setup)
        print(f"{name:38} {count:3d} {clock / 1e6:9.0f} {rate:9.3g} {resolution * 1e12:8.1f} {years(two):>16} {years(three):>16}")
    print(f"block, two stages everywhere: {years(np.log10(totals['two']))} y")
    print(f"block, three stages on the pointers and the request: {years(np.log10(totals['proposed']))} y")

    # lclk is locked to cclk/4, so a lane keeps its phase. One whose edges sit
    # on the critical offset fails more often than the uniform average by
    # T_cclk / (sqrt(2 pi) sigma), taken here with 1 ps rms of relative jitter.
    jitter = 1e-12
    factor = np.log10(1 / (cclk * np.sqrt(2 * np.pi) * jitter))
    for stages in (2, 3):
        resolution = resolution_time(1 / cclk, stages, clock_to_q, setup)
        worst = log_rate(lclk, cclk, window, resolution, tau) + factor
        print(f"lane at the critical phase, {stages} stages: {years(worst)} y")


def main():
    global RUN
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", type=int, choices=(1120, 1250), default=1120, help="cclk in MHz")
    grade = parser.parse_args().grade
    cclk = grade * 1e6
    if grade != 1120:
        RUN = ROOT / f"build/{grade}/mtbf"

    write_run_folder()
    clock_to_q, setup, library = liberty_figures(20.0, 1.44)

    # Master latch: the clock stays high for the whole resolution
    cclk_high = round(0.5 / cclk, 13)
    _, nominal = simulate(200e-12, cclk_high)
    center = boundary(cclk_high, 0.0, 60e-12, 2e-19)
    master_points = sweep(cclk_high, center, np.logspace(-13, -15, 9))
    master_tau, master_intercept, master_residual = fit(master_points)

    # Slave latch: the clock falls while the master is still undecided, which
    # moves the critical offset, so it is searched again
    short_high = 100e-12
    slave_center = boundary(short_high, center - 2e-12, center + 2e-12, 2e-19)
    slave_points = sweep(short_high, slave_center, np.logspace(-14, -17, 13))
    slave_tau, _, slave_residual = fit(slave_points)

    # Window referred to the Liberty clock-to-Q, doubled for data that just
    # misses, whose internal resolution is the same but rarely moves QN past 50%
    tau = max(master_tau, slave_tau)
    window = 2 * np.exp((master_intercept - clock_to_q) / master_tau)

    print(f"cell {CELL}, 7nm_SS.pm, SS 0.63 V 100 C, extracted netlist, cclk {grade} MHz")
    print(f"{library}: clock to QN {clock_to_q * 1e12:.2f} ps, setup {setup * 1e12:.2f} ps at 20 ps slews and 1.44 fF")
    print(f"clock to QN with the data 200 ps ahead {nominal * 1e12:.2f} ps")
    print(f"critical offset {center * 1e12:.6f} ps, with the clock falling after 100 ps {slave_center * 1e12:.6f} ps")
    for label, points in (("master", master_points), ("slave", slave_points)):
        print(f"{label} sweep: " + ", ".join(f"{d:.1e} s {t * 1e12:.1f} ps" for d, t in points))
    print(f"tau master {master_tau * 1e12:.2f} ps (worst residual {master_residual * 1e12:.2f} ps)")
    print(f"tau slave {slave_tau * 1e12:.2f} ps (worst residual {slave_residual * 1e12:.2f} ps)")
    print(f"tau used {tau * 1e12:.2f} ps, window T_w {window * 1e12:.2f} ps")
    print()
    crossings_table(tau, window, clock_to_q, setup, cclk)


if __name__ == "__main__":
    main()

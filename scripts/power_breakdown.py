import argparse
import csv
import json
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser(description="sign-off's power by class and by unit, for one run or two side by side")
parser.add_argument("runs", nargs="+", metavar="NAME=FOLDER", help="a sign-off output folder with report.json and power/")
arguments = parser.parse_args()

CLASSES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
# top-level cells of the clock tree, by the names the tree steps give them
CLOCK_TREE = re.compile(r"^(clkbuf|clknet|clkload|delaybuf|delaynet)")


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def read(folder):
    folder = Path(folder)
    try:
        figures = json.load(open(folder / "report.json"))["figures"]
        rows = list(csv.DictReader(open(folder / "power" / "instances.tsv"), delimiter="\t"))
    except (OSError, KeyError, ValueError) as error:
        fail(f"{folder}: {error}")
    missing = [name for name in CLASSES if name not in figures]
    if missing:
        fail(f"{folder}: no figure {', '.join(missing)}")
    units = Counter()
    cells = Counter()
    for row in rows:
        name = row["instance"]
        if CLOCK_TREE.match(name):
            unit = "clock tree"
        elif "/" in name:
            unit = re.split(r"\\?/", name)[0]
        else:
            unit = "top-level logic and buffers"
        units[unit] += float(row["total_w"]) * 1e3
        cells[unit] += 1
    total = sum(units.values())
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"{folder}: instances add to {total:.3f} mW against power_mw {figures['power_mw']:.3f}")
    return figures, units, cells


runs = []
for entry in arguments.runs:
    name, _, folder = entry.partition("=")
    if not folder:
        fail(f"{entry} is not NAME=FOLDER")
    runs.append((name, *read(folder)))


def table(header, lines):
    widths = [max(len(str(row[index])) for row in [header] + lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in lines]
    return "\n".join(out + [rule])


names = [run[0] for run in runs]
change = ["change"] if len(runs) == 2 else []
lines = []
for figure in CLASSES:
    values = [run[1][figure] for run in runs]
    row = [figure] + [f"{value:.3f}" for value in values]
    if change:
        row.append(f"{values[1] - values[0]:+.3f}")
    lines.append(row)
print(table(["class (mW)"] + names + change, lines))
print()

order = sorted(set().union(*[run[2] for run in runs]), key=lambda unit: -runs[0][2].get(unit, 0.0))
lines = []
for unit in order:
    row = [unit]
    for run in runs:
        row += [f"{run[3].get(unit, 0):,}", f"{run[2].get(unit, 0.0):.3f}"]
    if change:
        row.append(f"{runs[1][2].get(unit, 0.0) - runs[0][2].get(unit, 0.0):+.3f}")
    lines.append(row)
header = ["unit"]
for name in names:
    header += [f"{name} cells", f"{name} mW"]
print(table(header + change, lines))

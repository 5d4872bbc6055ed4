import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="port slack of the timing models and hand-off constraints against flat timing")
parser.add_argument("--work", default="build/views/work")
parser.add_argument("--worse", type=float, default=0.1, help="how much worse than flat a view may read, in ns")
parser.add_argument("--better", type=float, default=0.005, help="how much better than flat a view may read, in ns")
parser.add_argument("--report", default="")
# in the views themselves a difference is reported, not a failure
parser.add_argument("--allow-misses", action="store_true")
arguments = parser.parse_args()

# what is compared: the records of the view, and the flat timing under the committed constraints
COMPARISONS = [
    ("model func", "model_func", "flat_func"),
    ("model shift", "model_shift", "flat_shift"),
    ("func constraints", "handoff_func", "flat_func"),
    ("shift constraints", "handoff_shift", "flat_shift"),
]
CORNERS = ("slow", "fast")


def fail(message):
    print(f"VIEWS COMPARE FAIL: {message}")
    sys.exit(1)


def crash(kind, value, traceback):
    fail(f"the comparison stopped on {kind.__name__}: {value}")


sys.excepthook = crash


def load(name):
    path = Path(arguments.work) / f"{name}.tsv"
    if not path.is_file():
        fail(f"no record {path}")
    records = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            fail(f"unparsed line '{line}' in {path}")
        port, direction, setup, hold = fields
        records[port] = (direction, slack(setup, path), slack(hold, path))
    if not records:
        fail(f"no ports in {path}")
    return records


def slack(text, path):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed slack '{text}' in {path}")


# ports of one bus or kind are summarised together
def group(port):
    return re.sub(r"\[\d+\]$", "", port)


lines = []
misses = []
summary = ["comparison         corner  ports  most better, setup (ns)          most better, hold (ns)"]
for label, view, reference in COMPARISONS:
    for corner in CORNERS:
        ours = load(f"{view}_{corner}")
        theirs = load(f"{reference}_{corner}")
        if set(ours) != set(theirs):
            misses.append(f"{label} {corner}: ports {' '.join(sorted(set(ours) ^ set(theirs)))} in one record only")
        lines.append(f"{label}, {corner} corner: slack under the view less flat slack under the committed constraints,")
        lines.append("the least flat slack of each group and its largest differences either way")
        lines.append("  port group       setup flat  better   worse   hold flat  better   worse")
        worst = {"setup": (None, "-"), "hold": (None, "-")}
        groups = {}
        for port in sorted(set(ours) & set(theirs)):
            direction, *view_slacks = ours[port]
            _, *flat_slacks = theirs[port]
            for side, mine, flat in zip(("setup", "hold"), view_slacks, flat_slacks):
                if (mine is None) != (flat is None):
                    misses.append(f"{label} {corner}: {port} has a {side} figure in only one of the two timings")
                    continue
                if mine is None:
                    continue
                difference = mine - flat
                key = (group(port), side)
                least, better, worse = groups.get(key, (flat, difference, difference))
                groups[key] = (min(least, flat), max(better, difference), min(worse, difference))
                if worst[side][0] is None or difference > worst[side][0]:
                    worst[side] = (difference, port)
                if difference > arguments.better:
                    misses.append(f"{label} {corner}: {port} {side} reads {difference:+.3f} ns better")
                elif difference < -arguments.worse:
                    misses.append(f"{label} {corner}: {port} {side} reads {difference:+.3f} ns worse")
        for name in sorted({name for name, side in groups}):
            cells = []
            for side in ("setup", "hold"):
                flat, better, worse = groups.get((name, side), (None, None, None))
                cells.append(f"{'none':>12}{'':16}" if flat is None else f"{flat:12.3f} {better:+7.3f} {worse:+7.3f}")
            lines.append(f"  {name:15}{cells[0]}{cells[1]}")
        lines.append("")
        figures = [("   none" if value is None else f"{value:+7.3f}", port) for value, port in worst.values()]
        summary.append(f"{label:18} {corner:6}  {len(ours):5}  {figures[0][0]} {figures[0][1]:24} "
                       f"{figures[1][0]} {figures[1][1]}")

output = summary + [f"a view may read up to {arguments.better} ns better and {arguments.worse} ns worse", ""] + lines
for miss in misses:
    output.append(f"miss: {miss}")
if misses:
    verdict = "OPEN" if arguments.allow_misses else "FAIL"
    output.append(f"VIEWS COMPARE {verdict}: {misses[0]} (and {len(misses) - 1} more)")
else:
    output.append(f"VIEWS COMPARE PASS: no figure over {arguments.better} ns better or {arguments.worse} ns worse")
print("\n".join(output))
if arguments.report:
    Path(arguments.report).write_text("\n".join(output) + "\n")
sys.exit(1 if misses and not arguments.allow_misses else 0)

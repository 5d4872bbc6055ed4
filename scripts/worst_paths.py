import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="the worst setup and hold paths of sign-off's timing reports")
parser.add_argument("--signoff", default="build/signoff/churr_demod", help="sign-off's output folder")
parser.add_argument("--count", type=int, default=5)
parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"worst_paths: {message}")


def paths(report):
    if not report.is_file():
        fail(f"no report {report}")
    found = []
    for block in re.split(r"\n(?=Startpoint: )", report.read_text()):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.MULTILINE)
        end = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE)
        group = re.search(r"^Path Group: (\S+)", block, re.MULTILINE)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.MULTILINE)
        if not (start and end and group and slack):
            fail(f"unparsed path in {report}: {block.splitlines()[0]}")
        found.append((float(slack.group(1)), start.group(1), end.group(1), group.group(1)))
    if not found:
        fail(f"no paths in {report}")
    return sorted(found)


# the unit is the endpoint's top-level instance; a port or a cell of the top itself stands for the top
def unit(endpoint):
    return endpoint.split("/")[0] if "/" in endpoint else "top level"


print(f"{'mode':6} {'corner':16} {'check':6} {'slack (ns)':>10}  {'group':12} {'unit':18} startpoint -> endpoint")
for mode in ("func", "shift"):
    for corner in arguments.corners:
        for check in ("setup", "hold"):
            for slack, start, end, group in paths(Path(arguments.signoff) / "timing" / mode / corner / f"{check}.rpt")[
                    :arguments.count]:
                print(f"{mode:6} {corner:16} {check:6} {slack:10.4f}  {group:12} {unit(end):18} {start} -> {end}")

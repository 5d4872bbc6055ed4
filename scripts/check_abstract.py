import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="the LEF abstract against the floorplan's outline, pin edges and layers")
parser.add_argument("--lef", default="build/views/churr_demod.lef")
parser.add_argument("--netlist", default="build/views/churr_demod.v")
parser.add_argument("--def", dest="def_file", required=True, help="the layout whose outline the abstract must have")
parser.add_argument("--top", default="churr_demod")
arguments = parser.parse_args()
misses = []


def fail(message):
    print(f"ABSTRACT FAIL: {message}")
    sys.exit(1)


def crash(kind, value, traceback):
    fail(f"the check stopped on {kind.__name__}: {value}")


sys.excepthook = crash

# the floorplan's pin plan: edge by port, horizontal pins on Metal3 and vertical ones on Metal2
EDGES = [(r"rx|rst_rx", "west"), (r"out_", "east"), (r"scan_|test_mode", "south"), (r"", "north")]
LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
FREE = "TopMetal2"

for path in (arguments.lef, arguments.netlist, arguments.def_file):
    if not Path(path).is_file():
        fail(f"no file {path}")

# outline of the layout, in microns
with open(arguments.def_file) as layout:
    units = die = None
    for line in layout:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) for value in found.groups()]
            break
if not units or not die:
    fail(f"no DIEAREA in {arguments.def_file}")
width = (die[2] - die[0]) / units
height = (die[3] - die[1]) / units

# ports of the netlist's top module, buses by bit
netlist = Path(arguments.netlist).read_text()
module = re.search(rf"module {arguments.top} \((.*?)\);(.*?)endmodule", netlist, re.S)
if not module:
    fail(f"no module {arguments.top} in {arguments.netlist}")
ports = set()
for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
    for port in names.split(","):
        port = port.strip()
        if bus:
            high, low = (int(value) for value in bus[1:-1].split(":"))
            ports.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(port)

# macro, pins and obstructions of the abstract
text = Path(arguments.lef).read_text()
macro = re.search(rf"^MACRO {arguments.top}$(.*?)^END {arguments.top}$", text, re.S | re.M)
if not macro:
    fail(f"no MACRO {arguments.top} in {arguments.lef}")
body = macro.group(1)
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
if not size:
    fail("no SIZE")
pins = {}
for name, pin in re.findall(r"^  PIN (\S+)$(.*?)^  END \1$", body, re.S | re.M):
    use = re.search(r"USE (\w+) ;", pin)
    shapes = []
    layer = None
    for line in pin.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found:
            shapes.append((layer, *(float(value) for value in found.groups())))
    pins[name] = (use.group(1) if use else "", shapes)
obstruction = re.search(r"^  OBS$(.*?)^  END$", body, re.S | re.M)
obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()

# outline
lef_width, lef_height = float(size.group(1)), float(size.group(2))
if abs(lef_width - width) > 0.001 or abs(lef_height - height) > 0.001:
    misses.append(f"outline {lef_width} x {lef_height} um, the layout's is {width} x {height}")
print(f"outline {lef_width} x {lef_height} um, as the layout's")


def edge(rectangle):
    layer, left, bottom, right, top = rectangle
    touching = [side for side, at in (("west", left <= 0), ("east", right >= lef_width), ("south", bottom <= 0),
                                      ("north", top >= lef_height)) if at]
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


# signal pins: every port, each on its planned edge and layer
signals = {name: pin for name, pin in pins.items() if pin[0] == "SIGNAL"}
for port in sorted(ports - set(signals)):
    misses.append(f"port {port} of the netlist has no signal pin")
for name in sorted(set(signals) - ports):
    misses.append(f"pin {name} is no port of the netlist")
for name, (use, shapes) in sorted(signals.items()):
    planned = next(side for pattern, side in EDGES if re.match(pattern, name))
    if len(shapes) != 1:
        misses.append(f"pin {name} has {len(shapes)} shapes")
        continue
    side = edge(shapes[0])
    if side != planned or shapes[0][0] != LAYERS[planned]:
        misses.append(f"pin {name} on {shapes[0][0]} at the {side} edge, planned on {LAYERS[planned]} at the {planned} edge")
print(f"{len(signals)} signal pins, {len(ports)} ports in the netlist")

# supplies on TopMetal1 only, obstructions below it, nothing on TopMetal2
for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
    if name not in pins or pins[name][0] != kind:
        misses.append(f"no {kind} pin {name}")
        continue
    layers = {shape[0] for shape in pins[name][1]}
    if layers != {SUPPLY_LAYER}:
        misses.append(f"{name} has shapes on {', '.join(sorted(layers))}, planned on {SUPPLY_LAYER} alone")
    print(f"{name}: {len(pins[name][1])} stripes on {', '.join(sorted(layers))}")
if obstructed != OBSTRUCTED:
    misses.append(f"obstructions on {', '.join(sorted(obstructed))}, planned on {', '.join(sorted(OBSTRUCTED))}")
print(f"obstructions on {', '.join(sorted(obstructed))}")
if re.search(rf"LAYER {FREE} ;", body):
    misses.append(f"the abstract uses {FREE}, which is left to the chip")

for miss in misses:
    print(f"miss: {miss}")
if misses:
    fail(misses[0] + (f" (and {len(misses) - 1} more)" if len(misses) > 1 else ""))
print(f"ABSTRACT PASS: {arguments.lef}")

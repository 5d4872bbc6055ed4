import argparse
import re
import sys

parser = argparse.ArgumentParser(description="a new LEF abstract against the released one: outline, pins, layers and shapes")
parser.add_argument("released")
parser.add_argument("new")
parser.add_argument("--top", default="churr_demod")
arguments = parser.parse_args()


def fail(message):
    print(f"LEF COMPARE FAIL: {message}")
    sys.exit(1)


def crash(kind, value, traceback):
    fail(f"the comparison stopped on {kind.__name__}: {value}")


sys.excepthook = crash


# outline and pins of the top macro; every line inside it must be understood
def read(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"no file {path} ({error.strerror})")
    macro = {"size": None, "origin": None, "pins": {}}
    inside = False
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for number, raw in enumerate(lines, 1):
        line = " ".join(raw.split())
        if not inside:
            inside = line == f"MACRO {arguments.top}"
            continue
        if line == f"END {arguments.top}":
            break
        if not line or line.startswith("#"):
            continue
        if in_obs:
            in_obs = line != "END"
            continue
        if pin is None:
            if match := re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line):
                macro["size"] = (float(match.group(1)), float(match.group(2)))
            elif match := re.fullmatch(r"ORIGIN (\S+) (\S+) ;", line):
                macro["origin"] = (float(match.group(1)), float(match.group(2)))
            elif match := re.fullmatch(r"PIN (\S+)", line):
                pin = match.group(1)
                if pin in macro["pins"]:
                    fail(f"{path}:{number}: pin {pin} twice")
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            elif line == "OBS":
                in_obs = True
            elif not re.fullmatch(r"(FOREIGN|CLASS|SYMMETRY|SITE) .*;", line):
                fail(f"{path}:{number}: unread line '{line}'")
            continue
        entry = macro["pins"][pin]
        if line == f"END {pin}":
            pin = None
        elif match := re.fullmatch(r"DIRECTION (\S+) ;", line):
            entry["direction"] = match.group(1)
        elif match := re.fullmatch(r"USE (\S+) ;", line):
            entry["use"] = match.group(1)
        elif line == "PORT":
            in_port = True
        elif line == "END" and in_port:
            in_port = False
        elif match := re.fullmatch(r"LAYER (\S+) ;", line):
            layer = match.group(1)
        elif match := re.fullmatch(r"RECT (\S+) (\S+) (\S+) (\S+) ;", line):
            entry["shapes"].append((layer, tuple(round(float(value), 4) for value in match.groups())))
        elif not re.fullmatch(r"(SHAPE|ANTENNA\w*) .*;", line):
            fail(f"{path}:{number}: unread line '{line}' in pin {pin}")
    if not inside:
        fail(f"{path}: no macro {arguments.top}")
    if macro["size"] is None or not macro["pins"]:
        fail(f"{path}: no outline or no pins")
    return macro


released = read(arguments.released)
new = read(arguments.new)
misses = []
if released["size"] != new["size"]:
    misses.append(f"outline {new['size'][0]} x {new['size'][1]} um, released {released['size'][0]} x {released['size'][1]} um")
if released["origin"] != new["origin"]:
    misses.append(f"origin {new['origin']}, released {released['origin']}")
for name in sorted(set(released["pins"]) | set(new["pins"])):
    if name not in new["pins"]:
        misses.append(f"pin {name} is gone")
        continue
    if name not in released["pins"]:
        misses.append(f"pin {name} is new")
        continue
    old_pin, new_pin = released["pins"][name], new["pins"][name]
    for key in ("direction", "use"):
        if old_pin[key] != new_pin[key]:
            misses.append(f"pin {name}: {key} {new_pin[key]}, released {old_pin[key]}")
    if sorted(old_pin["shapes"]) != sorted(new_pin["shapes"]):
        moved = sorted(set(new_pin["shapes"]) - set(old_pin["shapes"]))[:2]
        misses.append(f"pin {name}: shapes differ ({len(new_pin['shapes'])} against {len(old_pin['shapes'])}; new {moved})")

signals = [name for name, pin in new["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
supplies = [name for name in new["pins"] if name not in signals]
print(f"outline: released {released['size'][0]} x {released['size'][1]} um, new {new['size'][0]} x {new['size'][1]} um")
print(f"pins: {len(signals)} signal pins and {len(supplies)} supply pins ({', '.join(sorted(supplies))}) compared by name, "
      f"direction, use, layer and rectangle")
for miss in misses:
    print(f"miss: {miss}")
if misses:
    fail(f"{len(misses)} differences")
shapes = sum(len(pin["shapes"]) for pin in new["pins"].values())
print(f"LEF COMPARE PASS: outline and all {len(new['pins'])} pins ({shapes} shapes) equal to the released abstract")

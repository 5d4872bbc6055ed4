import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description="each clock gate's enable straight from a flip-flop, in a flat netlist")
parser.add_argument("netlist")
parser.add_argument("--gate", default="sg13g2_slgcp_1")
parser.add_argument("--table", help="writes one line per gate here")
parser.add_argument("--allow", action="append", default=[], metavar="GATE=REASON",
                    help="a gate whose enable may pass logic, with the reason printed beside it")
arguments = parser.parse_args()

FLOP = re.compile(r"sg13g2_s?dfrbp\w*")
# a register with a set is mapped as a reset flop behind an inverter, so single-input stages are followed
STAGE = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")


def fail(message):
    print(f"GATE ENABLE FAIL: {message}")
    sys.exit(1)


def crash(kind, value, traceback):
    fail(f"the check stopped on {kind.__name__}: {value}")


sys.excepthook = crash

try:
    text = open(arguments.netlist).read()
except OSError as error:
    fail(f"no netlist {arguments.netlist} ({error.strerror})")

# modules, their ports, cells and submodule instances; a net is a plain or escaped name with an optional
# bit select, written without the escape and spaces
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = rf"{NAME}\s*(?:\[\d+\])?"


def clean(net):
    return re.sub(r"\s+", "", net).lstrip("\\")


modules = {}
for module in re.finditer(r"^module (\w+)\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
    name, body = module.group(1), module.group(3)
    widths = {}
    for port in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.MULTILINE):
        widths[clean(port.group(3))] = (int(port.group(1)), int(port.group(2))) if port.group(1) else None
    cells = {}
    for match in re.finditer(rf"^\s*(\w+)\s+({NAME})\s*\((.*?)\);", body, re.MULTILINE | re.DOTALL):
        master, instance, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "reg", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)(?=\s*(?:,|$))", connections, re.DOTALL):
            value = pin.group(2).strip()
            if value.startswith("{"):
                pins[pin.group(1)] = [clean(item) for item in value[1:-1].split(",")]
            elif value:
                pins[pin.group(1)] = clean(value)
        cells[clean(instance)] = (master, pins)
    modules[name] = (widths, cells)
if "churr_demod" not in modules:
    fail("no module churr_demod in the netlist")
if re.search(r"^\s*assign\s", text, re.MULTILINE):
    fail("the netlist has assign statements, which this check does not follow")

# flattened: cell pins on global nets, a submodule's port nets joined to the nets of its instance
parent = {}


def find(net):
    while parent.get(net, net) != net:
        net = parent[net]
    return net


def join(inner, outer):
    inner, outer = find(inner), find(outer)
    if inner != outer:
        parent[inner] = outer


instances = {}


def flatten(module, prefix):
    widths, cells = modules[module]
    for name, (master, pins) in cells.items():
        if master in modules:
            inner_widths = modules[master][0]
            for port, value in pins.items():
                if port not in inner_widths:
                    fail(f"{prefix}{name}: {master} has no port {port}")
                bits = inner_widths[port]
                inner = [f"{prefix}{name}/{port}"] if bits is None else \
                    [f"{prefix}{name}/{port}[{index}]" for index in range(bits[0], bits[1] - 1, -1)]
                outer = value if isinstance(value, list) else \
                    ([prefix + value] if bits is None or "[" in value else
                     [f"{prefix}{value}[{index}]" for index in range(bits[0], bits[1] - 1, -1)])
                outer = [item if item.startswith(prefix) else prefix + item for item in outer]
                if len(inner) != len(outer):
                    fail(f"{prefix}{name}.{port}: {len(outer)} bits for a port of {len(inner)}")
                for inner_bit, outer_bit in zip(inner, outer):
                    join(inner_bit, outer_bit)
            flatten(master, f"{prefix}{name}/")
        else:
            # a macro's bus pins, bit by bit
            flat = {}
            for pin, value in pins.items():
                for index, net in enumerate(reversed(value) if isinstance(value, list) else [value]):
                    flat[f"{pin}[{index}]" if isinstance(value, list) else pin] = prefix + net
            instances[prefix + name] = (master, flat)


flatten("churr_demod", "")
instances = {name: (master, {pin: find(net) for pin, net in pins.items()}) for name, (master, pins) in instances.items()}

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
driver = {}
loads = Counter()
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = (name, master)
        elif FLOP.fullmatch(master) and pin == "CLK":
            loads[net] += 1

gates = [(name, pins) for name, (master, pins) in instances.items() if master == arguments.gate]
if not gates:
    fail(f"no {arguments.gate} in the netlist")

rows = []
misses = []
for name, pins in sorted(gates):
    for pin in ("CLK", "GATE", "GCLK", "SCE"):
        if pin not in pins:
            fail(f"{name} has no {pin} connection")
    net = pins["GATE"]
    source = None
    for _ in range(16):
        if net not in driver:
            misses.append(f"{name}: enable net {net} has no driving cell")
            break
        cell, master = driver[net]
        if FLOP.fullmatch(master):
            source = cell
            break
        if not STAGE.fullmatch(master):
            misses.append(f"{name}: enable {pins['GATE']} comes from {master} {cell}, not from a flip-flop")
            break
        net = instances[cell][1]["A"]
    rows.append((name, pins["GATE"], source or "-", loads[pins["GCLK"]], pins["SCE"]))
    if pins["SCE"] != find("scan_en"):
        misses.append(f"{name}: test enable on {pins['SCE']}, not scan_en")

allowed = {}
for entry in arguments.allow:
    gate, _, reason = entry.partition("=")
    if not reason.strip():
        fail(f"--allow {entry} gives no reason")
    if gate not in instances or instances[gate][0] != arguments.gate:
        fail(f"--allow names {gate}, which is no {arguments.gate} of the netlist")
    allowed[gate] = reason.strip()
excused = [miss for miss in misses if miss.split(":")[0] in allowed]
misses = [miss for miss in misses if miss.split(":")[0] not in allowed]
for miss in excused:
    print(f"allowed: {miss} ({allowed[miss.split(':')[0]]})")

lines = [f"{name}\t{enable}\t{source}\t{flops}\t{test}" for name, enable, source, flops, test in rows]
if arguments.table:
    with open(arguments.table, "w") as file:
        file.write("gate\tenable\tregister\tflops\ttest_enable\n" + "\n".join(lines) + "\n")
for name, enable, source, flops, test in rows:
    print(f"{name}: enable from {source}, {flops} flip-flops behind it")
for miss in misses:
    print(f"miss: {miss}")
if misses:
    fail(f"{len(misses)} of {len(gates)} gates")
print(f"GATE ENABLE PASS: {len(gates) - len(excused)} of {len(gates)} gates take their enable from a flip-flop through buffers or inverters only and their test enable from scan_en, "
      f"{sum(row[3] for row in rows)} flip-flops behind them")

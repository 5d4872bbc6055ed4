import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TAG = "ACCUMULATE"

# accumulator widths of the interface specification (Arithmetic), one bank per finger
FINGERS = 12
WIDTHS = {"r00": 24, "r11": 24, "ar": 25, "ai": 25, "h0i": 16, "h0q": 16, "h1i": 16, "h1q": 16}


def crash(kind, value, traceback):
    print(f"{TAG} FAIL: the check stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crash


def fail(message):
    print(f"{TAG} FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="every covariance accumulator bit feeds back to itself through logic alone")
parser.add_argument("--netlist", default="build/flow/1_synth.v")
parser.add_argument("--build", default="build/checks/accumulate")
parser.add_argument("--top", default="churr_demod")
parser.add_argument("--prefix", default="u_cov_estimator/g_bank")
arguments = parser.parse_args()

netlist = Path(arguments.netlist)
if not netlist.is_file():
    fail(f"no netlist {netlist}")
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
liberties = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             kit / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
             kit / "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"]
for liberty in liberties:
    if not liberty.is_file():
        fail(f"no Liberty {liberty}")

# cells with state: flops, latches, clock gates and the macros
sequential = set()
for liberty in liberties:
    name = None
    for line in liberty.read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            name = match.group(1)
            if "sg13g2_sram" in str(liberty):
                sequential.add(name)
            continue
        if name and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
            sequential.add(name)
        if name and "clock_gating_integrated_cell" in line:
            sequential.add(name)
if not any(cell.startswith("sg13g2_dfrbp") for cell in sequential):
    fail("no flip-flop found in the Liberty")

# netlist as json, flat
build = Path(arguments.build)
build.mkdir(parents=True, exist_ok=True)
json_file = build / "netlist.json"
script = "".join(f"read_liberty -lib {liberty}; " for liberty in liberties)
script += f"read_verilog {netlist}; hierarchy -top {arguments.top}; flatten; delete t:$scopeinfo; write_json {json_file}"
try:
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"yosys did not finish: {error}")
if result.returncode != 0:
    fail(f"yosys could not read the netlist: {result.stderr.strip()[-400:]}")
module = json.loads(json_file.read_text())["modules"].get(arguments.top)
if module is None:
    fail(f"no module {arguments.top} in the netlist")

# driver of each net bit
driver = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            driver[bit] = ("port", name)
cells = module["cells"]
for name, cell in cells.items():
    directions = cell.get("port_directions")
    if not directions:
        fail(f"cell {name} of type {cell['type']} has no pin directions")
    for pin, bits in cell["connections"].items():
        if directions[pin] == "output":
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = ("cell", name)

# registers and their data input
# one generate block per finger, an accumulator register bit each: PREFIX[finger].family[bit]
pattern = re.compile(re.escape(arguments.prefix) + r"\[(\d+)\]\.(\w+)\[(\d+)\]")
accumulators = {}
for name, cell in cells.items():
    match = pattern.match(name)
    # the placer names tie cells after the register that they serve
    if match and match.group(2) in WIDTHS and cell["type"] in sequential:
        if "D" not in cell["connections"]:
            fail(f"register {name} has no D pin")
        accumulators[name] = match.group(2)

counts = defaultdict(int)
for family in accumulators.values():
    counts[family] += 1
for family, width in WIDTHS.items():
    print(f"{family}: {counts[family]} register bits, expected {FINGERS} x {width} = {FINGERS * width}")
missing = [family for family, width in WIDTHS.items() if counts[family] != FINGERS * width]
if missing:
    fail(f"accumulator register count differs from the specification's widths for {', '.join(missing)}")


# registers, ports and constants that reach a net through logic alone, with the logic depth to each register
def fan_in(bits):
    depth = {}
    sources = {}
    frontier = [bit for bit in bits if isinstance(bit, int)]
    seen = set(frontier)
    level = 0
    while frontier:
        next_frontier = []
        for bit in frontier:
            kind, name = driver.get(bit, ("undriven", None))
            if kind != "cell":
                sources[(kind, name)] = level
                continue
            cell = cells[name]
            if cell["type"] in sequential:
                sources.setdefault(("register", name), level)
                continue
            depth[name] = level
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for pin_bit in pin_bits:
                        if isinstance(pin_bit, int) and pin_bit not in seen:
                            seen.add(pin_bit)
                            next_frontier.append(pin_bit)
        frontier = next_frontier
        level += 1
    return sources


# the accumulate is one cycle when each register's own output reaches its input through logic alone
failures = []
deepest = 0
for name in sorted(accumulators):
    sources = fan_in(cells[name]["connections"]["D"])
    if ("register", name) not in sources:
        failures.append(name)
        if len(failures) <= 10:
            others = sorted(source for kind, source in sources if kind == "register" and source in accumulators)
            print(f"{name}: its output does not reach its input through logic alone"
                  f" (accumulator registers in its input cone: {len(others)})")
        continue
    deepest = max(deepest, sources[("register", name)])

print(f"{len(accumulators)} accumulator register bits checked, {len(accumulators) - len(failures)} feed back to "
      f"themselves through logic alone, the longest of their shortest loops {deepest} cells deep")
if failures:
    fail(f"{len(failures)} accumulator bits have no one-register loop, the first {failures[0]}")
print(f"{TAG} PASS: all {len(accumulators)} covariance accumulator bits accumulate in one cycle in {netlist}")

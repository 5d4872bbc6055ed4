import argparse
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TAG = "SCAN SHIFT"

# chain clocks of the interface specification: the dclk chains first, then rxclk0, rxclk1 and rclk
LANE_AND_RING = ["rxclk0", "rxclk1", "rclk"]
PERIOD_NS = 40.0
PATTERN_EXTRA = 96


def crash(kind, value, traceback):
    print(f"{TAG} FAIL: the check stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crash


def fail(message):
    print(f"{TAG} FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]} did not finish: {error}")
    Path(log).write_text(result.stdout + result.stderr)
    return result


parser = argparse.ArgumentParser(description="scan chains traced in the netlist and shifted in simulation")
parser.add_argument("--database", default="build/flow/5_place.odb")
parser.add_argument("--build", default="build/checks/scan")
parser.add_argument("--top", default="churr_demod")
parser.add_argument("--corrupt-chain", type=int, default=None)
arguments = parser.parse_args()

database = Path(arguments.database)
if not database.is_file():
    fail(f"no database {database}")
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
cell_liberty = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
macro_liberties = [kit / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
                   kit / "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"]
for liberty in [cell_liberty, *macro_liberties]:
    if not liberty.is_file():
        fail(f"no Liberty {liberty}")
build = Path(arguments.build)
build.mkdir(parents=True, exist_ok=True)

# netlist of the database
netlist = build / "netlist.v"
netlist.unlink(missing_ok=True)
script = build / "write_netlist.tcl"
script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
result = run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], build / "openroad.log", 600)
if result.returncode != 0 or not netlist.is_file():
    fail(f"openroad could not write the netlist of {database}, see {build / 'openroad.log'}")

# netlist as json, with the pin directions of the kit's cells and macros
json_file = build / "netlist.json"
yosys_script = "".join(f"read_liberty -lib {liberty}; " for liberty in [cell_liberty, *macro_liberties])
yosys_script += f"read_verilog {netlist}; hierarchy -top {arguments.top}; write_json {json_file}"
result = run(["yosys", "-q", "-p", yosys_script], build / "yosys.log", 600)
if result.returncode != 0:
    fail(f"yosys could not read the netlist, see {build / 'yosys.log'}")
module = json.loads(json_file.read_text())["modules"].get(arguments.top)
if module is None:
    fail(f"no module {arguments.top} in the netlist")

driver = {}
loads = defaultdict(list)
port_of_bit = {}
for name, port in module["ports"].items():
    for index, bit in enumerate(port["bits"]):
        if not isinstance(bit, int):
            continue
        label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        if port["direction"] == "input":
            driver[bit] = ("port", label, None)
        else:
            loads[bit].append(("port", label, None))
        port_of_bit[label] = bit
cells = module["cells"]
for name, cell in cells.items():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        if pin not in directions:
            fail(f"cell {name} of type {cell['type']} has no direction for pin {pin}")
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if directions[pin] == "output":
                driver[bit] = ("cell", name, pin)
            else:
                loads[bit].append(("cell", name, pin))


def kind(name):
    cell_type = cells[name]["type"]
    if re.fullmatch(r"sg13g2_(buf|dlygate\w*|clkbuf)_\d+|sg13g2_dlygate4sd\d_1", cell_type):
        return "buffer"
    if re.fullmatch(r"sg13g2_(inv|clkinv)_\d+", cell_type):
        return "inverter"
    if re.fullmatch(r"sg13g2_\w*lgcp_\d+", cell_type):
        return "clock_gate"
    if cell_type.startswith("sg13g2_sdf"):
        return "scan_flop"
    if re.fullmatch(r"sg13g2_(df|dl|sdl)\w*", cell_type):
        return "other_register"
    if cell_type.startswith("sg13g2_tie"):
        return "tie"
    return "logic"


def pin_bit(name, pin):
    bits = cells[name]["connections"].get(pin, [])
    if len(bits) != 1 or not isinstance(bits[0], int):
        return None
    return bits[0]


# clock port and edge of a register, traced back through buffers, inverters and clock gates
def clock_of(name):
    bit = pin_bit(name, "CLK")
    inverted = False
    for _ in range(200):
        if bit is None or bit not in driver:
            return None, inverted
        source, source_name, pin = driver[bit]
        if source == "port":
            return source_name, inverted
        source_kind = kind(source_name)
        if source_kind == "inverter":
            inverted = not inverted
            bit = pin_bit(source_name, "A")
        elif source_kind == "buffer":
            bit = pin_bit(source_name, "A")
        elif source_kind == "clock_gate":
            bit = pin_bit(source_name, "CLK")
        else:
            return None, inverted
    return None, inverted


# the next chain element: the scan input pins or scan output ports that a net reaches through buffers and inverters
def next_elements(bit):
    found = []
    frontier = [(bit, False)]
    seen = {bit}
    while frontier:
        current, inverted = frontier.pop()
        for load_kind, load_name, pin in loads.get(current, []):
            if load_kind == "port":
                if load_name.startswith("scan_out"):
                    found.append((load_kind, load_name, inverted))
                continue
            load_type = kind(load_name)
            if load_type == "scan_flop" and pin == "SCD":
                found.append(("flop", load_name, inverted))
            elif load_type in ("buffer", "inverter") and pin == "A":
                output = pin_bit(load_name, "X" if load_type == "buffer" else "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    frontier.append((output, inverted != (load_type == "inverter")))
    return found


scan_flops = [name for name in cells if kind(name) == "scan_flop"]
others = [name for name in cells if kind(name) == "other_register"]
if others:
    fail(f"{len(others)} registers are not scan flops, the first {others[0]} ({cells[others[0]]['type']})")
domain = {}
falling = {}
for name in scan_flops:
    clock, inverted = clock_of(name)
    if clock is None:
        fail(f"no clock port found for {name}")
    domain[name] = clock
    falling[name] = inverted


# a synchronizer's first stage takes a register of another domain or a constant, or is named as the
# first stage of the synchronizer wrapper
def first_stage(name):
    if re.search(r"u_sync/stage\$", name):
        return True
    bit = pin_bit(name, "D")
    for _ in range(50):
        if bit is None or bit not in driver:
            return False
        source, source_name, pin = driver[bit]
        if source == "port":
            return False
        source_kind = kind(source_name)
        if source_kind == "buffer":
            bit = pin_bit(source_name, "A")
            continue
        if source_kind == "tie":
            return True
        if source_kind == "scan_flop":
            return domain[source_name] != domain[name]
        return False
    return False


scan_inputs = sorted((label for label in port_of_bit if re.fullmatch(r"scan_in\[\d+\]", label)),
                     key=lambda label: int(label[8:-1]))
scan_outputs = {label for label in port_of_bit if re.fullmatch(r"scan_out\[\d+\]", label)}
width = len(scan_inputs)
if width < 4 or len(scan_outputs) != width:
    fail(f"{width} scan inputs and {len(scan_outputs)} scan outputs")
expected_clocks = ["dclk"] * (width - 3) + LANE_AND_RING

# trace every chain from its scan input to its scan output
chains = []
problems = []
in_chain = {}
for index, label in enumerate(scan_inputs):
    members = []
    parity = False
    bit = port_of_bit[label]
    while True:
        found = next_elements(bit)
        if len(found) != 1:
            problems.append(f"chain {index} forks or ends after {len(members)} flops: {[item[1] for item in found][:4]}")
            break
        element_kind, element_name, inverted = found[0]
        parity = parity != inverted
        if element_kind == "port":
            if element_name != f"scan_out[{index}]":
                problems.append(f"chain {index} ends at {element_name}")
            break
        if element_name in in_chain:
            problems.append(f"{element_name} is in chain {in_chain[element_name]} and chain {index}")
            break
        in_chain[element_name] = index
        members.append(element_name)
        bit = pin_bit(element_name, "Q")
    chains.append((members, parity))
if problems:
    fail("; ".join(problems[:5]))
outside = [name for name in scan_flops if name not in in_chain]
if outside:
    fail(f"{len(outside)} scan flops are in no chain, the first {outside[0]}")

# chain rules: one clock, falling-edge flops first, no synchronizer first stage at the end
for index, (members, parity) in enumerate(chains):
    clocks = sorted({domain[name] for name in members})
    edges = [falling[name] for name in members]
    falls = sum(edges)
    print(f"chain {index}: {len(members)} flops on {', '.join(clocks) or 'no clock'}, {falls} on the falling edge"
          f"{', inverting' if parity else ''}, last {members[-1] if members else 'none'}")
    if not members:
        problems.append(f"chain {index} is empty")
        continue
    if clocks != [expected_clocks[index]]:
        problems.append(f"chain {index} is clocked by {', '.join(clocks)}, expected {expected_clocks[index]}")
    if edges != sorted(edges, reverse=True):
        first_rising = edges.index(False)
        problems.append(f"chain {index} has a falling-edge flop after the rising-edge flop {members[first_rising]}")
    if first_stage(members[-1]):
        problems.append(f"chain {index} ends on the synchronizer first stage {members[-1]}")
print(f"{len(scan_flops)} scan flops in {width} chains")
if problems:
    fail("; ".join(problems))


# cycles from a bit on a scan input, changed a quarter period after the rising edge, to the scan output,
# sampled just before a rising edge
def latency(members):
    time = 0.25
    for name in members:
        phase = 0.5 if falling[name] else 0.0
        step = int(time - phase) + 1 if time >= phase else 0
        time = step + phase
    return int(-(-(time - 0.95) // 1))


latencies = [latency(members) for members, parity in chains]
generator = random.Random(7)
lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
for clock in ["dclk", *LANE_AND_RING]:
    lines.append(f"  reg {clock} = 1'b0;")
lines += [f"  reg [{width - 1}:0] scan_in = {width}'d0;", f"  wire [{width - 1}:0] scan_out;",
          f"  reg [{width - 1}:0] still;", "  integer errors = 0;", "  integer cycle;", ""]

# shift enabled, test mode on, resets released, every other input at 0
connections = []
for name, port in module["ports"].items():
    size = len(port["bits"])
    if name in ("dclk", *LANE_AND_RING, "scan_in", "scan_out"):
        connections.append(f".{name}({name})")
    elif port["direction"] == "input":
        high = name in ("scan_en", "test_mode") or name.startswith("rst_")
        connections.append(f".{name}({size}'d{(1 << size) - 1 if high else 0})")
    else:
        connections.append(f".{name}()")
lines += [f"  {arguments.top} dut (", "    " + ",\n    ".join(connections), "  );", ""]

# one clock at a time: its chains shift a random pattern, the chains of the other clocks must hold
shifted = 0
lines += ["  initial begin", "    #5;"]
for clock in ["dclk", *LANE_AND_RING]:
    members = [index for index in range(width) if expected_clocks[index] == clock]
    length = max(latencies[index] for index in members) + PATTERN_EXTRA
    shifted += length
    hold_mask = sum(1 << index for index in range(width) if index not in members)
    lines.append(f"    // {clock}, chains {', '.join(map(str, members))}")
    lines.append("    still = scan_out;")
    lines.append(f"    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin")
    lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{PERIOD_NS / 4};")
    for index in members:
        pattern = [generator.randint(0, 1) for _ in range(length)]
        driven = list(pattern)
        if arguments.corrupt_chain == index:
            driven[10] ^= 1
        lines.append(f"      scan_in[{index}] = {length}'b{''.join(map(str, reversed(driven)))} >> cycle;")
        lines.append(f"      expected[{index}] = {length}'b{''.join(map(str, reversed(pattern)))} >> (cycle - {latencies[index]}) ^ {int(chains[index][1])};")
    lines.append(f"      #{PERIOD_NS / 4};")
    lines.append(f"      {clock} = 1'b0;")
    lines.append(f"      #{PERIOD_NS * 0.45};")
    for index in members:
        lines.append(f"      if (cycle >= {latencies[index]} && scan_out[{index}] !== expected[{index}]) begin")
        lines.append("        errors = errors + 1;")
        lines.append(f"        if (errors <= 10) $display(\"chain {index} cycle %0d: scan_out %b, expected %b\", cycle, scan_out[{index}], expected[{index}]);")
        lines.append("      end")
    lines.append(f"      if ((scan_out & {width}'d{hold_mask}) !== (still & {width}'d{hold_mask})) begin")
    lines.append("        errors = errors + 1;")
    lines.append(f"        if (errors <= 10) $display(\"cycle %0d of {clock}: a chain of another clock moved, %b\", cycle, scan_out);")
    lines.append("      end")
    lines.append(f"      #{PERIOD_NS * 0.05};")
    lines.append("    end")
lines += ["    if (errors == 0) $display(\"SHIFT PASS\");", "    else $display(\"SHIFT FAIL %0d\", errors);",
          "    $finish;", "  end", "", "endmodule", ""]
lines.insert(lines.index("  integer errors = 0;"), f"  reg [{width - 1}:0] expected = {width}'d0;")
bench = build / "scan_shift_tb.v"
bench.write_text("\n".join(lines))

# the kit's clock gate has no Liberty function, so its model is written here: the enable is latched while the
# clock is low, and the test enable opens it
gate_model = build / "clock_gate_model.v"
gate_model.write_text("""module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
""")

# cell models from the kit's Liberty, and the macros as their pins alone
models = build / "cell_models.v"
stubs = build / "macro_stubs.v"
result = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_liberty}; write_verilog -noattr {models}; "
              f"design -reset; {''.join(f'read_liberty -lib {liberty}; ' for liberty in macro_liberties)}"
              f"write_verilog -noattr -blackboxes {stubs}"], build / "models.log", 300)
if result.returncode != 0:
    fail(f"yosys could not write the cell models, see {build / 'models.log'}")
model_text = models.read_text()
model_text = re.sub(r"module sg13g2_slgcp_1\b.*?endmodule\n", "", model_text, flags=re.S)
models.write_text(model_text)

simulation = build / "scan_shift.vvp"
result = run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb", str(bench), str(netlist),
              str(models), str(gate_model), str(stubs)], build / "iverilog.log", 900)
if result.returncode != 0:
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
    fail(f"iverilog could not compile the netlist: {errors[0] if errors else 'see ' + str(build / 'iverilog.log')}")
result = run(["vvp", "-n", str(simulation)], build / "simulation.log", 1800)
output = [line.strip() for line in result.stdout.splitlines() if line.strip()]
for line in output:
    if line.startswith("chain "):
        print(line)
verdicts = [line for line in output if line.startswith("SHIFT ")]
if result.returncode != 0 or len(verdicts) != 1:
    fail(f"the simulation ended without a verdict (exit {result.returncode}), see {build / 'simulation.log'}")
if verdicts[0] != "SHIFT PASS":
    fail(f"{verdicts[0].split()[-1]} scan output samples wrong or moved, see {build / 'simulation.log'}")
print(f"{TAG} PASS: {width} chains of {', '.join(str(len(members)) for members, parity in chains)} flops traced "
      f"from {database} and shifted, {shifted} cycles in all")

import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from bench_build import design_files, fail, sram_models

TAG = "DUTY"
MONITOR = Path(__file__).parent / "duty_monitor.sv"
GATE_MODULE = "clock_gate"
WINDOW = "dclk_rst_n"


def crash(kind, value, traceback):
    print(f"{TAG} FAIL: the check stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crash

# work of each unit: the cycle counts as work when any of the named signals (relative to the unit's instance)
# has a bit set at the rising edge of the unit's clock
UNITS = [
    ("u_combiner", "dclk", ["busy", "tag_valid", "skid_count", "out_valid", "w_valid"]),
    ("u_weight_solver", "dclk", ["stage_valid", "pending"]),
    ("u_cov_estimator", "dclk", ["partial_valid", "product_valid"]),
    ("u_despreader", "dclk", ["eval_valid", "job_valid_pipe", "rd_en", "read_pipe", "boundary", "zero_write",
                              "pil_valid", "sym_valid"]),
    ("u_symbol_store", "dclk", ["sym_valid", "ram_en"]),
    ("u_sample_store", "dclk", ["tick", "smp_wr_en"]),
    ("u_slot_timer", "dclk", ["strobe", "tick_end", "pn_step", "cfg_pn_load"]),
    ("u_ring_if", "dclk", ["transfer", "acknowledge_delay"]),
    ("u_ring_if", "rclk", ["in_valid", "ring_out_valid", "idle"]),
]

parser = argparse.ArgumentParser(description="duty of every unit, clock gate and SRAM pin group over a bench run")
parser.add_argument("--build", default="build/duty")
parser.add_argument("--run", default="workload")
parser.add_argument("--cases", default="tests/cases")
parser.add_argument("--period", default="8.477")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--unit", action="append", default=[], metavar="NAME=SIGNAL[,SIGNAL]",
                    help="replace the work signals of a dclk unit, or add one")
arguments = parser.parse_args()

started = time.monotonic()
build = Path(arguments.build)
build.mkdir(parents=True, exist_ok=True)
design, files = design_files(TAG)
top = design["top"]
models = sram_models(TAG)
bench = [Path(name) for name in design["bench"]["files"]] + [Path("tb/sg13g2_slgcp_1.sv")]
for source in bench + [MONITOR]:
    if not source.is_file():
        fail(TAG, f"no file {source}")

units = [list(entry) for entry in UNITS]
for option in arguments.unit:
    match = re.fullmatch(r"(\w+)=([\w,\[\]\.]+)", option)
    if not match:
        fail(TAG, f"cannot read --unit {option}")
    signals = match.group(2).split(",")
    found = [entry for entry in units if entry[0] == match.group(1) and entry[1] == "dclk"]
    if found:
        found[0][2] = signals
    else:
        units.append([match.group(1), "dclk", signals])


# elaborated hierarchy
def run_tool(command, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(TAG, f"{command[0]} did not finish: {error}")
    return result.returncode


tree_folder = build / "tree"
command = ["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top,
           "+define+FUNCTIONAL", "tb/sg13g2_slgcp_1.sv", *map(str, files), *map(str, models),
           "-Mdir", str(tree_folder)]
if run_tool(command, build / "tree.log", 300) != 0:
    fail(TAG, f"verilator could not elaborate the design, see {build / 'tree.log'}")
tree = json.loads((tree_folder / f"V{top}.tree.json").read_text())
modules = {module["addr"]: module for module in tree["modulesp"]}


# names of one module: variables and instances, generate blocks flattened into dotted names
def scope(node, prefix, names):
    if isinstance(node, list):
        for item in node:
            scope(item, prefix, names)
        return names
    if not isinstance(node, dict):
        return names
    kind = node.get("type")
    if kind == "VAR":
        names[prefix + node["name"]] = ("var", None)
        return names
    if kind == "CELL":
        names[prefix + node["name"]] = ("cell", modules[node["modp"]])
        return names
    if kind == "GENBLOCK":
        prefix = prefix + node["name"] + "."
        scope(node.get("itemsp"), prefix, names)
        return names
    for key in ("stmtsp", "itemsp"):
        if key in node:
            scope(node[key], prefix, names)
    return names


scopes = {}


def names_of(module):
    if module["addr"] not in scopes:
        scopes[module["addr"]] = scope(module.get("stmtsp"), "", {})
    return scopes[module["addr"]]


top_module = [module for module in tree["modulesp"] if module["name"] == top and module.get("level") == 1]
if len(top_module) != 1:
    fail(TAG, f"no top module {top} in the elaborated design")
top_module = top_module[0]

instances = []


def walk(module, path):
    for name, (kind, child) in names_of(module).items():
        if kind == "cell":
            instances.append((path + name, child))
            walk(child, path + name + ".")


walk(top_module, "")
by_path = {path: module for path, module in instances}


def lookup(path):
    module = top_module
    parts = path.split(".")
    position = 0
    while position < len(parts):
        names = names_of(module)
        # generate names carry dots, so the longest match is taken
        for end in range(len(parts), position, -1):
            name = ".".join(parts[position:end])
            if name in names:
                kind, child = names[name]
                break
        else:
            return None
        position = end
        if kind == "var":
            return "var" if position == len(parts) else None
        module = child
    return "cell"


def require_signal(path, owner):
    if lookup(path) != "var":
        fail(TAG, f"{owner} names {path}, which the design {top} does not have")


for signal in (WINDOW, "dclk", "rclk"):
    require_signal(signal, "the run window")

# units, the SRAMs among them found by their macro
macros = set(design["macros"])
sram_instances = [(path, module) for path, module in instances if module["origName"] in macros]
if not sram_instances:
    fail(TAG, f"no instance of {', '.join(sorted(macros))} in the design")

port_groups = {}
for path, module in sram_instances:
    pins = {name for name, (kind, _) in names_of(module).items() if kind == "var"}
    groups = sorted(match.group(1) for match in map(re.compile(r"([A-Z])_MEN").fullmatch, pins) if match)
    if not groups:
        fail(TAG, f"macro {module['origName']} has no memory enable pin")
    for group in groups:
        for pin in ("CLK", "ADDR", "DIN", "BM"):
            if f"{group}_{pin}" not in pins:
                fail(TAG, f"macro {module['origName']} has {group}_MEN but no {group}_{pin}")
    port_groups[module["origName"]] = groups
    owner = path.split(".")[0]
    inner = path[len(owner) + 1:]
    units.append([owner, "dclk", [f"{inner}.{group}_MEN" for group in groups]])

for name, clock, signals in units:
    if lookup(name) != "cell":
        fail(TAG, f"unit {name} is not an instance of {top}")
    for signal in signals:
        require_signal(f"{name}.{signal}", f"unit {name}")

def natural(path):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", path)]


gates = sorted((path for path, module in instances if module["origName"] == GATE_MODULE), key=natural)
gate_module = [module for path, module in instances if module["origName"] == GATE_MODULE]
for pin in ("clk", "enable", "gated_clk"):
    if gate_module and pin not in names_of(gate_module[0]):
        fail(TAG, f"{GATE_MODULE} has no port {pin}")

# probes bound into the design
window = f"{top}.{WINDOW}"
lines = [f"bind {GATE_MODULE} duty_gate_probe duty_gate (.clk(clk), .window({window}), .enable(enable), "
         f".gated_clk(gated_clk));"]
for macro, groups in sorted(port_groups.items()):
    for group in groups:
        lines.append(
            f"bind {macro} duty_port_probe #(.GROUP(\"{group}\"), .ADDRESS_BITS($bits({group}_ADDR)), "
            f".DATA_BITS($bits({group}_DIN))) duty_port_{group.lower()} (.clk({group}_CLK), .window({window}), "
            f".enable({group}_MEN), .address({group}_ADDR), .data({group}_DIN), .mask({group}_BM));")
for index, (name, clock, signals) in enumerate(units):
    terms = ", ".join(f"|{name}.{signal}" for signal in reversed(signals))
    lines.append(f"bind {top} duty_unit_probe #(.NAME(\"{name}@{clock}\"), .TERMS({len(signals)})) duty_unit_{index} "
                 f"(.clk({clock}), .window({WINDOW}), .terms({{{terms}}}));")
binds = build / "duty_binds.sv"
binds.write_text("\n".join(lines) + "\n")

# simulator, rebuilt when a source or the probes change
sources = bench + files + models + [MONITOR, binds]
digest = hashlib.sha256()
for source in sources:
    digest.update(str(source).encode())
    digest.update(Path(source).read_bytes())
binary = build / "obj" / "bench"
stamp = build / "bench.digest"
if not (binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest()):
    stamp.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(arguments.threads),
               "--top-module", design["bench"]["top"], "+define+FUNCTIONAL", *map(str, sources),
               "-Mdir", str(build / "obj"), "-o", "bench"]
    if run_tool(command, build / "build.log", 900) != 0 or not binary.is_file():
        fail(TAG, f"verilator build failed, see {build / 'build.log'}")
    stamp.write_text(digest.hexdigest())
built = time.monotonic()

command = [str(binary), f"+test={arguments.run}", f"+cases={arguments.cases}", f"+period_ns={arguments.period}",
           "+verilator+quiet"]
log = build / f"{arguments.run}.log"
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(TAG, f"run {arguments.run} did not finish: {error}")
log.write_text(result.stdout + result.stderr)
finished = time.monotonic()
output = [line.strip() for line in result.stdout.splitlines() if line.strip()]
verdicts = [line for line in output if line.startswith("BENCH")]
if result.returncode != 0 or verdicts != ["BENCH PASS"]:
    fail(TAG, f"run {arguments.run} did not end with BENCH PASS (exit {result.returncode}), see {log}")

# reports of the probes
unit_reports = {}
gate_reports = {}
port_reports = {}
prefix = None
for line in output:
    if not line.startswith("DUTY "):
        continue
    fields = line.split()
    if fields[1] == "unit" and len(fields) >= 6 and all(field.isdigit() for field in fields[4:]):
        if fields[2] in unit_reports:
            fail(TAG, f"unit {fields[2]} reported twice")
        unit_reports[fields[2]] = [int(field) for field in fields[3:]]
    elif fields[1] == "gate" and len(fields) == 6 and all(field.isdigit() for field in fields[3:]):
        path = fields[2].rsplit(".", 1)[0]
        gate_reports[path] = [int(field) for field in fields[3:]]
    elif fields[1] == "port" and len(fields) == 10 and all(field.isdigit() for field in fields[4:]):
        path = fields[2].rsplit(".", 1)[0]
        port_reports[(path, fields[3])] = [int(field) for field in fields[4:]]
    else:
        fail(TAG, f"unparsed line '{line}'")

# the probe paths start at the testbench, so the instance of the design is found from the SRAMs
dut = None
for path, groups in port_reports:
    for sram, _ in sram_instances:
        if path.endswith("." + sram):
            dut = path[:-len(sram)]
if dut is None:
    fail(TAG, "no SRAM pin group reported")


def local(path):
    if not path.startswith(dut):
        fail(TAG, f"probe {path} lies outside the design instance {dut.rstrip('.')}")
    return path[len(dut):]


gate_reports = {local(path): counts for path, counts in gate_reports.items()}
port_reports = {(local(path), group): counts for (path, group), counts in port_reports.items()}
missing = sorted(set(gates) - set(gate_reports))
extra = sorted(set(gate_reports) - set(gates))
if missing or extra:
    fail(TAG, f"clock gates of the hierarchy and of the run differ: not reported {missing}, not in the hierarchy {extra}")
for path, module in sram_instances:
    for group in port_groups[module["origName"]]:
        if (path, group) not in port_reports:
            fail(TAG, f"no report of {path} pin group {group}")


def share(part, whole, label):
    if whole == 0:
        fail(TAG, f"{label}: no cycles in the run window")
    return part / whole


rows = []
table = []
cycles = None
for name, clock, signals in units:
    counts = unit_reports.pop(f"{name}@{clock}", None)
    if counts is None or len(counts) != len(signals) + 2:
        fail(TAG, f"no report of unit {name} on {clock}")
    total, working = counts[0], counts[1]
    if clock == "dclk":
        if cycles is not None and total != cycles:
            fail(TAG, f"unit {name} counted {total} dclk cycles, others {cycles}")
        cycles = total
    fraction = share(working, total, f"unit {name}")
    label = name if clock == "dclk" else f"{name} ({clock})"
    table.append((label, clock, total, working, fraction, " or ".join(signals)))
    rows.append(["unit", label, "work", working, total, f"{fraction:.6f}"])
    for signal, count in zip(signals, counts[2:]):
        rows.append(["signal", f"{name}.{signal}", "set", count, total, f"{share(count, total, name):.6f}"])
if unit_reports:
    fail(TAG, f"reports of units that were not defined: {sorted(unit_reports)}")

gate_table = []
for path in gates:
    total, enabled, pulses = gate_reports[path]
    fraction = share(enabled, total, f"gate {path}")
    if pulses != enabled:
        fail(TAG, f"gate {path}: enable high in {enabled} cycles but {pulses} gated edges")
    gate_table.append((path, total, enabled, pulses, fraction))
    rows.append(["gate", path, "enable", enabled, total, f"{fraction:.6f}"])
    rows.append(["gate", path, "gated_edges", pulses, total, f"{share(pulses, total, path):.6f}"])

port_table = []
for (path, group), counts in sorted(port_reports.items()):
    total, active, address_moves, data_moves, mask_moves, any_moves = counts
    idle = total - active
    fraction = share(any_moves, idle, f"{path} pin group {group} idle")
    port_table.append((path, group, total, idle, address_moves, data_moves, mask_moves, any_moves, fraction))
    name = f"{path}.{group}"
    rows.append(["sram_port", name, "idle", idle, total, f"{share(idle, total, name):.6f}"])
    rows.append(["sram_port", name, "address_change_idle", address_moves, idle, f"{address_moves / idle:.6f}"])
    rows.append(["sram_port", name, "data_change_idle", data_moves, idle, f"{data_moves / idle:.6f}"])
    rows.append(["sram_port", name, "mask_change_idle", mask_moves, idle, f"{mask_moves / idle:.6f}"])
    rows.append(["sram_port", name, "address_or_data_change_idle", any_moves, idle, f"{fraction:.6f}"])

rows.insert(0, ["run", arguments.run, "dclk_cycles", cycles, cycles, "1.000000"])
with open(build / "duty.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["section", "name", "quantity", "count", "out_of", "fraction"])
    writer.writerows(rows)

text = [f"run {arguments.run}: {cycles} dclk cycles after the dclk reset", "",
        f"{'unit':<24} {'clock':<5} {'cycles':>8} {'work':>8} {'duty':>8}  work is"]
for label, clock, total, working, fraction, signals in table:
    text.append(f"{label:<24} {clock:<5} {total:>8} {working:>8} {100 * fraction:>7.2f}%  {signals}")
text += ["", f"{'clock gate':<44} {'cycles':>8} {'enabled':>8} {'duty':>8}"]
for path, total, enabled, pulses, fraction in gate_table:
    text.append(f"{path:<44} {total:>8} {enabled:>8} {100 * fraction:>7.2f}%")
text += ["", f"{'SRAM pin group':<18} {'idle':>8} {'address':>8} {'data':>8} {'mask':>8} {'either':>8} "
         f"{'of idle':>8}"]
for path, group, total, idle, address_moves, data_moves, mask_moves, any_moves, fraction in port_table:
    text.append(f"{path + ' ' + group:<18} {idle:>8} {address_moves:>8} {data_moves:>8} {mask_moves:>8} "
                f"{any_moves:>8} {100 * fraction:>7.2f}%")
text += ["", f"build {built - started:.1f} s, run {finished - built:.1f} s"]
(build / "duty.txt").write_text("\n".join(text) + "\n")
print("\n".join(text))
print(f"{TAG} PASS: {len(table)} units, {len(gate_table)} clock gates and {len(port_table)} SRAM pin groups "
      f"measured over {cycles} dclk cycles, table in {build / 'duty.txt'} and {build / 'duty.csv'}")

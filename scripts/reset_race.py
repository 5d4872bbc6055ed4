import argparse
import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from bench_build import fail, sram_models

TAG = "RESET RACE"


def crash(kind, value, traceback):
    print(f"{TAG} FAIL: the check stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crash

parser = argparse.ArgumentParser(description="lane and ring resets whose two clears arrive apart, and dclk "
                                             "resets that fall next to the edge that takes a status read, "
                                             "also with test_mode high, or just after a PN_PHASE write")
parser.add_argument("--build", default="build/checks/reset_race")
parser.add_argument("--bench", default="tests/reset_race_tb.sv")
parser.add_argument("--root", default=".", help="folder holding design.json and the RTL it lists")
parser.add_argument("--part", default="all", choices=["all", "lane", "ring", "status", "pn", "testmode"])
parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the bench, a force point")
arguments = parser.parse_args()

root = Path(arguments.root)
try:
    design = json.loads((root / "design.json").read_text())
except (OSError, ValueError) as error:
    fail(TAG, f"cannot read {root / 'design.json'}: {error}")
files = [root / name for name in design["files"]]
models = sram_models(TAG)
kit = models[0].parents[2]
liberties = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             kit / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
             kit / "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"]
cell_models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
bench = Path(arguments.bench)
for path in files + liberties + cell_models + [bench]:
    if not path.is_file():
        fail(TAG, f"no file {path}")
build = Path(arguments.build)
build.mkdir(parents=True, exist_ok=True)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(TAG, f"{command[0]} did not finish: {error}")
    Path(log).write_text(result.stdout + result.stderr)
    return result


# the RTL goes through Yosys as for the reset-x check, since Icarus cannot elaborate rtl/combiner.sv itself
rtl = build / "rtl.v"
script = "".join(f"read_liberty -lib {liberty}; " for liberty in liberties)
script += (f"read_slang --keep-hierarchy --top {design['top']} {' '.join(map(str, files))}; "
           f"hierarchy -top {design['top']}; proc; bwmuxmap; opt_clean; write_verilog -noattr {rtl}")
result = run(["yosys", "-q", "-p", script], build / "yosys.log", 600)
if result.returncode != 0 or not rtl.is_file():
    fail(TAG, f"yosys could not read the RTL, see {build / 'yosys.log'}")

simulation = build / "reset_race.vvp"
defines = [f"-D{define}" for define in arguments.define]
result = run(["iverilog", "-g2012", *defines, "-o", str(simulation), "-s", bench.stem, str(bench), str(rtl),
              *map(str, models), *map(str, cell_models)], build / "iverilog.log", 600)
if result.returncode != 0:
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    fail(TAG, f"iverilog could not compile: {errors[0] if errors else result.stderr.strip()[-300:]}")

result = run(["vvp", "-n", str(simulation), f"+part={arguments.part}"], build / "simulation.log", 1800)
lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
for line in lines:
    if "$finish called" not in line and line != f"{TAG} PASS":
        print(line)
verdicts = [line for line in lines if line.startswith(TAG)]
if result.returncode != 0 or not verdicts:
    fail(TAG, f"the simulation ended without a verdict (exit {result.returncode}), see {build / 'simulation.log'}")
assertions = [line for line in lines if line.startswith("ERROR:")]
if assertions:
    fail(TAG, f"{len(assertions)} assertions of the RTL failed, the first {assertions[0]}")
if verdicts != [f"{TAG} PASS"]:
    sys.exit(1)
print(f"{TAG} PASS: lane and ring resets with their clears apart in either order left the counts, samples, "
      f"pulses and shadows undisturbed, status reads racing a dclk reset returned the old value or zero, and "
      f"zero with test_mode high, and a strobe after a short dclk reset locked the code only where PN_PHASE was "
      f"written after it")

import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from bench_build import design_files, fail, sram_models

TAG = "RESET X"


def crash(kind, value, traceback):
    print(f"{TAG} FAIL: the check stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crash

parser = argparse.ArgumentParser(description="four-state simulation: no control output unknown after reset")
parser.add_argument("--build", default="build/checks/reset_x")
parser.add_argument("--bench", default="tests/reset_x_tb.sv")
parser.add_argument("--cycles", type=int, default=140000)
parser.add_argument("--force-x", default="")
parser.add_argument("--unknown-input", default="")
arguments = parser.parse_args()

design, files = design_files(TAG)
models = sram_models(TAG)
kit = models[0].parents[2]
liberties = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             kit / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
             kit / "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"]
cell_models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
bench = Path(arguments.bench)
for path in liberties + cell_models + [bench]:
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


# Icarus cannot elaborate an indexed part-select of a variably indexed packed array (rtl/combiner.sv, the
# weight selection), so Yosys reads the RTL and writes it out as processes and expressions without
# optimization, and Icarus simulates that with the kit's models of the clock gate and the SRAMs
rtl = build / "rtl.v"
script = "".join(f"read_liberty -lib {liberty}; " for liberty in liberties)
script += (f"read_slang --keep-hierarchy --top {design['top']} {' '.join(map(str, files))}; "
           f"hierarchy -top {design['top']}; proc; bwmuxmap; opt_clean; write_verilog -noattr {rtl}")
result = run(["yosys", "-q", "-p", script], build / "yosys.log", 600)
if result.returncode != 0 or not rtl.is_file():
    fail(TAG, f"yosys could not read the RTL, see {build / 'yosys.log'}")

simulation = build / "reset_x.vvp"
result = run(["iverilog", "-g2012", "-o", str(simulation), "-s", bench.stem, str(bench), str(rtl),
              *map(str, models), *map(str, cell_models)], build / "iverilog.log", 600)
if result.returncode != 0:
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    fail(TAG, f"iverilog could not compile: {errors[0] if errors else result.stderr.strip()[-300:]}")

command = ["vvp", "-n", str(simulation), f"+cycles={arguments.cycles}"]
if arguments.force_x:
    command.append(f"+force_x={arguments.force_x}")
if arguments.unknown_input:
    command.append(f"+unknown_input={arguments.unknown_input}")
result = run(command, build / "simulation.log", 900)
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
print(f"{TAG} PASS: no control output unknown over {arguments.cycles} dclk cycles, after the resets together "
      f"and each alone")

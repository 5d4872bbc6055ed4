import argparse
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from bench_build import bench_binary, fail

TAG = "BENCH CASES"


def crash(kind, value, traceback):
    print(f"{TAG} FAIL: the check stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crash

parser = argparse.ArgumentParser(description="runs of the sign-off bench by case name, each to end in BENCH PASS")
parser.add_argument("runs", nargs="+")
parser.add_argument("--build", default="build/checks/bench")
parser.add_argument("--cases", default="tests/cases")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--period", default="8.477")
parser.add_argument("--root", default=".", help="folder holding design.json and the RTL it lists")
arguments = parser.parse_args()

binary = bench_binary(TAG, arguments.build, arguments.threads, arguments.root)

failures = []
for run in arguments.runs:
    command = [str(binary), f"+test={run}", f"+cases={arguments.cases}", f"+period_ns={arguments.period}",
               "+verilator+quiet"]
    log = Path(arguments.build) / f"{run}.log"
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(TAG, f"run {run} did not finish: {error}")
    seconds = time.monotonic() - started
    output = result.stdout + result.stderr
    log.write_text(output)
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH")]

    # the sign-off bench's rule: BENCH PASS as the bench's last line (verilator's own $finish line follows it),
    # with no failure, error or crash
    bench_lines = [line for line in lines if not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    passed = (result.returncode == 0 and verdicts == ["BENCH PASS"] and bench_lines[-1:] == ["BENCH PASS"]
              and not errors)
    print(f"{run}: {'BENCH PASS' if passed else 'failed'} in {seconds:.1f} s")
    for line in (verdicts + errors)[:6]:
        if line != "BENCH PASS":
            print(f"    {line}")
    if not passed:
        failures.append(run)

if failures:
    fail(TAG, f"{', '.join(failures)} did not end with BENCH PASS, see the logs in {arguments.build}")
print(f"{TAG} PASS: {', '.join(arguments.runs)}")

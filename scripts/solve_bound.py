import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from bench_build import bench_binary, fail

TAG = "SOLVE BOUND"


def crash(kind, value, traceback):
    print(f"{TAG} FAIL: the check stopped on {kind.__name__}: {value}")
    sys.exit(1)


sys.excepthook = crash

parser = argparse.ArgumentParser(description="weight solve figure of the bench runs held to the solve bound")
parser.add_argument("--build", default="build/checks/bench")
parser.add_argument("--runs", nargs="+", default=["workload", "one_offset"])
parser.add_argument("--limit", type=int, default=96)
parser.add_argument("--cases", default="tests/cases")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--period", default="8.477")
arguments = parser.parse_args()

binary = bench_binary(TAG, arguments.build, arguments.threads)

failures = []
for run in arguments.runs:
    command = [str(binary), f"+test={run}", f"+cases={arguments.cases}", f"+period_ns={arguments.period}",
               "+verilator+quiet"]
    log = Path(arguments.build) / f"{run}.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(TAG, f"run {run} did not finish: {error}")
    log.write_text(result.stdout + result.stderr)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH")]

    # figures of a run that did not pass are not taken
    if result.returncode != 0 or not verdicts or verdicts != ["BENCH PASS"]:
        fail(TAG, f"run {run} did not end with BENCH PASS (exit {result.returncode}), see {log}")

    figures = []
    for line in lines:
        if line.startswith("FIGURE solve_cycles"):
            match = re.fullmatch(r"FIGURE solve_cycles (\d+)", line)
            if not match:
                fail(TAG, f"run {run}: unparsed line '{line}'")
            figures.append(int(match.group(1)))
    if not figures:
        failures.append(f"run {run} prints no FIGURE solve_cycles")
        print(f"{run}: no solve_cycles figure")
        continue
    for figure in figures:
        verdict = "ok" if figure <= arguments.limit else "over"
        print(f"{run}: solve_cycles {figure}, limit {arguments.limit}, {verdict}")
        if figure > arguments.limit:
            failures.append(f"run {run}: solve_cycles {figure} over {arguments.limit}")

if failures:
    fail(TAG, "; ".join(failures))
print(f"{TAG} PASS: every solve_cycles figure of {', '.join(arguments.runs)} within {arguments.limit} cycles")

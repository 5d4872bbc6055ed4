#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# name: RTL file, its module, the line as it stands and the line that replaces it (None removes it)
MUTATIONS = {
    "output_mask_unreset": (
        "rtl/weight_solver.sv", "weight_solver",
        "      output_mask <= 12'd0;",
        None,
    ),
    "solve_done_unreset": (
        "rtl/weight_solver.sv", "weight_solver",
        "      solve_done <= 1'b0;",
        None,
    ),
    "ram_en4_stuck_1": (
        "rtl/symbol_store.sv", "symbol_store",
        "      assign ram_en[2*c+a] = reading | pop;",
        "      assign ram_en[2*c+a] = (2*c+a == 4) ? 1'b1 : reading | pop;",
    ),
    "ram_en4_no_read": (
        "rtl/symbol_store.sv", "symbol_store",
        "      assign ram_en[2*c+a] = reading | pop;",
        "      assign ram_en[2*c+a] = (2*c+a == 4) ? pop : reading | pop;",
    ),
}


def fail(message):
    print(f"MUTATE FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("mutation", choices=sorted(MUTATIONS))
parser.add_argument("output")
parser.add_argument("--root", default=".")
args = parser.parse_args()

source, module, before, after = MUTATIONS[args.mutation]
path = Path(args.root) / source
if not path.is_file():
    fail(f"no file {path}")
lines = path.read_text().split("\n")

# the edit must hit exactly one line, so that a change of the RTL stops the proof
hits = [number for number, line in enumerate(lines) if line == before]
if len(hits) != 1:
    fail(f"{source}: {len(hits)} lines read '{before.strip()}', expected exactly one")
if after is None:
    del lines[hits[0]]
else:
    lines[hits[0]] = after

# the mutant is a module of its own beside the original
header = re.compile(rf"^module {module}\b")
heads = [number for number, line in enumerate(lines) if header.match(line)]
if len(heads) != 1:
    fail(f"{source}: no single 'module {module}' line")
lines[heads[0]] = header.sub(f"module {module}_mutant", lines[heads[0]])

output = Path(args.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(lines))
print(f"{args.mutation}: {source}:{hits[0] + 1} '{before.strip()}' -> "
      f"'{after.strip() if after else 'removed'}', module {module}_mutant in {output}")

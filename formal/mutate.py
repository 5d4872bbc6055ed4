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
    "pn_history_q7_hold_inverted": (
        "rtl/slot_timer.sv", "slot_timer",
        "    end else if (pn_advance && !cfg_pn_load) begin",
        "    end else if (!(pn_advance && !cfg_pn_load)) begin\n"
        "      pn_history_q[7] <= !pn_history_q[7];\n"
        "    end else begin",
    ),
    "pn_history_q0_shift_inverted": (
        "rtl/slot_timer.sv", "slot_timer",
        "      pn_history_q <= {pn_history_q[40:0], pn_chip_q};",
        "      pn_history_q <= {pn_history_q[40:0], !pn_chip_q};",
    ),
    "entry_gate_c2e3_test_stuck_1": (
        "rtl/symbol_store.sv", "symbol_store",
        "        .test_enable (scan_en),",
        "        .test_enable ((c == 2 && e == 3) ? 1'b1 : scan_en),",
    ),
    "entry_gate_c2e3_enable_stuck_0": (
        "rtl/symbol_store.sv", "symbol_store",
        "        .enable      (tail_select[e]),",
        "        .enable      ((c == 2 && e == 3) ? 1'b0 : tail_select[e]),",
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
shown = " ".join(row.strip() for row in after.split("\n")) if after else "removed"
print(f"{args.mutation}: {source}:{hits[0] + 1} '{before.strip()}' -> '{shown}', module {module}_mutant in {output}")

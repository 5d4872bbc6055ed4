import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description="late and early timing models of one mode and corner from flat timing")
parser.add_argument("--timer", required=True, help="the timer's own model, for pins, loads and transitions")
parser.add_argument("--arcs", required=True, help="raw figures of views.tcl's measure_arcs")
parser.add_argument("--pins", default="", help="driving cell delays into the model's pins; none for a first draft")
parser.add_argument("--constraints", required=True, help="the committed constraints that set the derates")
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--origin", required=True)
parser.add_argument("--max", required=True, help="the late model, for setup")
parser.add_argument("--min", required=True, help="the early model, for hold")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"timing_model: {message}")


def read_rows(path, width):
    if not Path(path).is_file():
        fail(f"no file {path}")
    rows = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != width:
            fail(f"unparsed line '{line}' in {path}")
        rows.append(fields)
    return rows


# the top's derates fall on the model's delays but not on its checks
derates = {}
for side in ("early", "late"):
    found = re.findall(rf"^set_timing_derate -{side} -cell_delay ([0-9.]+)$", Path(arguments.constraints).read_text(),
                       re.MULTILINE)
    if len(found) != 1:
        fail(f"{arguments.constraints} sets the {side} cell derate {len(found)} times")
    derates[side] = float(found[0])

# what the hand-off driving cell takes into the model's pins, which the flat figures already count; a draft
# has none
class Delays(dict):
    def __missing__(self, key):
        if arguments.pins:
            fail(f"{arguments.pins} has no driving cell delay for {' '.join(key)}")
        return 0.0


clock_pin = Delays()
data_pin = Delays()
if arguments.pins:
    for kind, name, transition, delay, value in read_rows(arguments.pins, 5):
        if kind == "clock":
            clock_pin[name, transition, delay] = float(value)
        elif kind == "data":
            data_pin[name, transition, delay] = float(value)
        else:
            fail(f"unknown pin record {kind}")

EDGES = {"rise": "rising", "fall": "falling"}

# constraint values: {(port, clock, timing type): {transition: ns}}
checks = defaultdict(dict)
# output delays: {(port, clock, side): {transition: {load: ns}}}
outputs = defaultdict(lambda: defaultdict(dict))
for kind, port, transition, clock, edge, delay, first, second, third, _ in read_rows(arguments.arcs, 10):
    first, second, third = float(first), float(second), float(third)
    # a check: data from the port, clock latency from the source, the register's own check
    if kind == "check" and delay == "max":
        value = first - data_pin[port, transition, "max"] - second + clock_pin[clock, edge, "min"] + third
        checks[port, clock, f"setup_{EDGES[edge]}"][transition] = value
    elif kind == "check" and delay == "min":
        value = second - clock_pin[clock, edge, "max"] - first + data_pin[port, transition, "min"] + third
        checks[port, clock, f"hold_{EDGES[edge]}"][transition] = value

    # a reset pin's bound ignores clock latency, so its arc leaves the clock tree out
    elif kind == "bound":
        checks[port, clock, "setup_rising"][transition] = first - data_pin[port, transition, "max"] + third

    # an output: arrival from the clock's source at one load
    elif kind == "output":
        side = "late" if delay == "max" else "early"
        arrival = first - clock_pin[clock, "rise", delay]
        outputs[port, clock, side][transition][second] = arrival / derates[side]
    else:
        fail(f"unknown arc record {kind} {delay}")

text = Path(arguments.timer).read_text()
if not text.rstrip().endswith("}"):
    fail(f"{arguments.timer} is cut short")
loads = sorted({load for tables in outputs.values() for table in tables.values() for load in table})
if not loads:
    fail(f"no output figures in {arguments.arcs}")


# the extent of the group that opens at start
def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    fail("a group of the timer's model never closes")


def timing_groups(body):
    found = []
    for match in re.finditer(r"timing\(\) \{", body):
        found.append((match.start(), group_end(body, match.start())))
    return found


def numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def check_group(port, clock, kind):
    lines = ["      timing() {", f'        related_pin : "{clock}";', f"        timing_type : {kind};"]
    for transition, value in sorted(checks[port, clock, kind].items(), reverse=True):
        lines += [f"        {transition}_constraint(scalar) {{", f'          values("{value:.5f}");', "        }"]
    return "\n".join(lines + ["      }"])


def output_group(port, clock, side, transitions):
    lines = ["      timing() {", f'        related_pin : "{clock}";', "        timing_type : rising_edge;"]
    for transition in ("rise", "fall"):
        table = outputs[port, clock, side].get(transition)
        if table is None:
            continue
        if sorted(table) != loads:
            fail(f"{port} has {transition} figures at loads {sorted(table)}, not at {loads}")
        lines += [f"        cell_{transition}(output_load) {{", f'          index_1("{numbers(loads)}");',
                  f'          values("{numbers(table[load] for load in loads)}");', "        }"]
        if transition not in transitions:
            fail(f"the timer's model has no {transition} transition of {port} from {clock}")
        lines.append(transitions[transition])
    return "\n".join(lines + ["      }"])


def model(side):
    body = text
    pins = list(re.finditer(r'(?<!\w)pin\("([^"]+)"\) \{', body))
    edits = []
    written = set()
    for match in pins:
        port = match.group(1)
        end = group_end(body, match.start())
        pin = body[match.start():end]
        arcs = [(clock, kind) for (name, clock, kind) in checks if name == port]
        delays = [clock for (name, clock, group_side) in outputs if name == port and group_side == side]
        if re.search(r"^\s*clock : true;", pin, re.MULTILINE):
            continue
        existing = timing_groups(pin)
        transitions = {}
        for start, stop in existing:
            for transition in ("rise", "fall"):
                table = re.search(rf"\n\s*{transition}_transition\([^)]*\) \{{[^{{}}]*\}}", pin[start:stop])
                if table:
                    transitions[transition] = table.group(0).strip("\n")
        head = (pin[:existing[0][0]] if existing else pin[:pin.rindex("}")]).rstrip()

        # the timer gives an output the port net's load, which the tables already hold
        if delays:
            head, count = re.subn(r"capacitance : [0-9.]+;", "capacitance : 0.0000;", head)
            if count != 1:
                fail(f"the timer's model gives {port} {count} capacitances")
        groups = [check_group(port, clock, kind) for clock, kind in sorted(arcs)]
        groups += [output_group(port, clock, side, transitions) for clock in sorted(delays)]
        edits.append((match.start(), end, "\n".join([head] + groups + ["    }"])))
        written.add(port)
    missing = {name for name, _, _ in checks} | {name for name, _, _ in outputs}
    if missing - written:
        fail(f"the timer's model has no pin {' '.join(sorted(missing - written))}")
    for start, end, replacement in reversed(edits):
        body = body[:start] + replacement + body[end:]

    name = f"churr_demod_{arguments.mode}_{arguments.corner}_{'max' if side == 'late' else 'min'}"
    use = "setup, read with -max" if side == "late" else "hold, read with -min"
    comment = (f"churr_demod, mode {arguments.mode}, {arguments.corner} corner, {side} side ({use}); generated by "
               f"flow/timing_model.py from flat timing of {arguments.origin}")
    template = ("  lu_table_template(output_load) {\n    variable_1 : total_output_net_capacitance;\n"
                f'    index_1("{numbers(loads)}");\n  }}\n')
    for pattern, replacement in ((r"^library \(\S+\) \{", f"library ({name}) {{"),
                                 (r'comment : "[^"]*";', f'comment : "{comment}";'),
                                 (r"(\n  lu_table_template\()", f"\n{template}\\1")):
        body, count = re.subn(pattern, lambda found: replacement.replace("\\1", found.group(1)) if found.groups()
                              else replacement, body, count=1, flags=re.MULTILINE)
        if not count:
            fail(f"the timer's model has no match for {pattern}")
    return body


Path(arguments.max).write_text(model("late"))
Path(arguments.min).write_text(model("early"))

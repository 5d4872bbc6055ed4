import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="constraints of one mode that read no other file")
parser.add_argument("mode_file")
parser.add_argument("--arrivals", nargs="+", required=True, help="CORNER=FILE of clock and mean arrival in ns")
parser.add_argument("--origin", required=True, help="the database and parasitics that the arrivals come from")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"views_sdc: {arguments.mode_file}: {message}")


# each mode file sources the common and scan files beside it, and those source the sign-off helper
def inline(path):
    if not path.is_file():
        fail(f"no file {path}")
    lines = []
    for line in path.read_text().splitlines():
        found = re.fullmatch(r"source \[file join \[file dirname \[info script\]\] (\S+)\]", line.strip())
        if found:
            lines.extend(inline(path.parent / found.group(1)))
        else:
            lines.append(line)
    return lines


corners = {}
registers = {}
for item in arguments.arrivals:
    corner, _, file = item.partition("=")
    figures = {}
    for line in Path(file).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"unparsed line '{line}' in {file}")
        clock, early, late, register, mean = fields
        figures[clock] = (float(early), float(late))
        registers[corner, clock] = register
    if not figures:
        fail(f"no clock arrivals in {file}")
    corners[corner] = figures
clocks = sorted(next(iter(corners.values())))
if any(sorted(figures) != clocks for figures in corners.values()):
    fail("the corners give arrivals of different clocks")

# The committed constraints count the port budgets from the clock arrival at a register near the mean, which
# the helper finds on the layout. The top does not have the layout, so the early and late arrival at that
# register are written in as figures of each corner.
arrival_block = [
    "# Port budgets count from the mean clock arrival at the registers: the early and late arrival, in ns, at",
    f"# the register nearest the mean, on {arguments.origin}:",
]
for corner in corners:
    for clock in clocks:
        arrival_block.append(f"#   {corner:6}{clock:8}{registers[corner, clock]}")
arrival_block += [
    "# Set churr_demod_corner to fast before reading this file to time the fast corner.",
    "if {![info exists ::churr_demod_corner]} {",
    "    set ::churr_demod_corner slow",
    "}",
]
for side, index in (("early", 0), ("late", 1)):
    arrival_block.append(f"array set churr_demod_{side} [dict get {{")
    for corner, figures in corners.items():
        arrival_block.append(f"    {corner} {{{' '.join(f'{clock} {figures[clock][index]:.3f}' for clock in clocks)}}}")
    arrival_block.append("} $::churr_demod_corner]")

text = "\n".join(inline(Path(arguments.mode_file))) + "\n"
replacements = [
    # the helper and the comment above it
    (r"# port budgets count from the mean clock arrival at the registers once the tree is built\n"
     r"source /opt/signoff/sdc\.tcl\n", "\n".join(arrival_block) + "\n"),
    # a routed block's clocks are propagated
    (r"# propagated once the tree is built\n"
     r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
     r"    set_propagated_clock \[all_clocks\]\n\}\n",
     "# propagated through the block's own tree\nset_propagated_clock [all_clocks]\n"),
    # the variable that held the helper's words now holds the clock
    (r"\[at_mean_arrival (\S+)\]", r"\1"),
    # An input launches that much after the arrival and an output is captured that much before it, counted
    # from the late arrival for a -max delay and the early one for a -min delay, as the timer takes the
    # reference register's arrival in the committed constraints.
    (r"set_input_delay \{\*\}\$(\w+) -max (\S+) ",
     r"set_input_delay -clock $\1 -max [expr {\2 + $churr_demod_late($\1)}] "),
    (r"set_input_delay \{\*\}\$(\w+) -min (\S+) ",
     r"set_input_delay -clock $\1 -min [expr {\2 + $churr_demod_early($\1)}] "),
    (r"set_output_delay \{\*\}\$(\w+) -max (\S+) ",
     r"set_output_delay -clock $\1 -max [expr {\2 - $churr_demod_late($\1)}] "),
    (r"set_output_delay \{\*\}\$(\w+) -min (\S+) ",
     r"set_output_delay -clock $\1 -min [expr {\2 - $churr_demod_early($\1)}] "),
    # The bounds of the lane, rclk and dclk reset round trips name the block's own cells, which the top does
    # not have; they lie inside the block, where its sign-off times them.
    (r"# A lane or rclk reset reaches the dclk side as data.*?\n\n",
     "# the bounds of the lane and rclk reset round trip lie inside the block and are left to its sign-off\n\n"),
    (r"# A dclk reset reaches the rclk side of the configuration crossing as data.*?\n\n",
     "# the bounds of the dclk reset's round trip lie inside the block and are left to its sign-off\n\n"),
]
for pattern, replacement in replacements:
    text, count = re.subn(pattern, replacement, text, flags=re.DOTALL)
    if not count:
        fail(f"no match for {pattern!r}")

# anything left that reads outside the file or needs the helper
for pattern in (r"\bsource\b", r"get_cells", r"/opt/", r"at_mean_arrival", r"mean_clock_arrival", r"\{\*\}", r"info script",
                r"clock_tree_built"):
    for number, line in enumerate(text.splitlines(), 1):
        if re.search(pattern, line) and not line.lstrip().startswith("#"):
            fail(f"line {number} still reads '{line.strip()}'")

Path(arguments.output).write_text(text)

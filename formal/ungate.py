#!/usr/bin/env python3
import re
import sys


def fail(message):
    print(f"UNGATE FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: ungate.py CLOCK INPUT.il OUTPUT.il")
clock = "\\" + sys.argv[1]
source, target = sys.argv[2:]
lines = open(source).read().split("\n")

# cell blocks: (first line, last line, type, parameters, connections)
cells = []
start = None
for number, line in enumerate(lines):
    head = re.match(r"^  cell (\S+) (\S+)$", line)
    if head:
        start = number
        kind = head.group(1)
        parameters = {}
        connections = {}
    elif start is not None and line == "  end":
        cells.append((start, number, kind, parameters, connections))
        start = None
    elif start is not None:
        parameter = re.match(r"^    parameter \\(\S+) (.*)$", line)
        connection = re.match(r"^    connect \\(\S+) (.*)$", line)
        if parameter:
            parameters[parameter.group(1)] = parameter.group(2)
        elif connection:
            connections[connection.group(1)] = connection.group(2)

# A flip-flop on a latch-based clock gate's output takes D at the rising clock edge after a low phase in
# which the gate's enable (GATE | SCE) was high. With every signal stable around the edge, as for the
# dclk registers and pins that drive these enables, that is a flip-flop on the clock itself with that
# enable. The rewrite lets the proof run on one clock, without clk2fflogic.
# latches open while the clock is low, and the clocks that they gate
latch_data = {}
for _, _, kind, parameters, connections in cells:
    if kind == "$dlatch" and connections.get("EN") == clock and parameters.get("EN_POLARITY") == "0":
        latch_data[connections["Q"]] = connections["D"]

gate_enable = {}
for _, _, kind, _, connections in cells:
    if kind != "$and":
        continue
    inputs = (connections.get("A"), connections.get("B"))
    for mine, other in (inputs, inputs[::-1]):
        if mine == clock and other in latch_data:
            gate_enable[connections["Y"]] = latch_data[other]
if not gate_enable:
    fail("no latch-based clock gate found")

# every user of a gated clock must be a flip-flop's clock pin, with or without an asynchronous reset or load
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
users = {net: 0 for net in gate_enable}
edits = {}
for first, last, kind, parameters, connections in cells:
    for port, signal in connections.items():
        if signal not in gate_enable:
            continue
        if port == "Y" and kind == "$and":
            continue
        if kind not in ENABLED or port != "CLK" or parameters.get("CLK_POLARITY") != "1":
            fail(f"gated clock {signal} drives {kind} port {port}")
        users[signal] += 1
        edits[first] = (last, signal, kind)

output = []
number = 0
while number < len(lines):
    if number in edits:
        last, signal, kind = edits[number]
        block = lines[number:last]
        block[0] = block[0].replace(f"cell {kind} ", f"cell {ENABLED[kind]} ", 1)
        block = [f"    connect \\CLK {clock}" if row.startswith("    connect \\CLK ") else row for row in block]
        block.insert(1, "    parameter \\EN_POLARITY 1")
        block.append(f"    connect \\EN {gate_enable[signal]}")
        output.extend(block)
        number = last
    else:
        output.append(lines[number])
        number += 1

open(target, "w").write("\n".join(output))
for net, count in sorted(users.items()):
    print(f"ungate: {count} flip-flops on {net} take enable {gate_enable[net]}")
if min(users.values()) == 0:
    fail("a gated clock drives no flip-flop")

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


def parse(lines):
    """Wire widths, module-level connections and cell blocks of one flattened module."""
    if sum(1 for line in lines if line.startswith("module ")) != 1:
        fail("expected one flattened module")
    if any(line.startswith("  process ") for line in lines):
        fail("processes left in the design")
    widths = {}
    connects = []
    cells = []
    start = None
    for number, line in enumerate(lines):
        wire = re.match(r"^  wire (.*?)(\S+)$", line)
        head = re.match(r"^  cell (\S+) (\S+)$", line)
        if wire:
            options = wire.group(1).split()
            widths[wire.group(2)] = int(options[options.index("width") + 1]) if "width" in options else 1
        elif head:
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
        elif line.startswith("  connect "):
            connects.append(line[len("  connect "):])
    return widths, connects, cells


def split_connect(text):
    """The two signals of a module-level connect line."""
    tokens = text.split()
    depth = 0
    for index, token in enumerate(tokens):
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        if depth == 0 and index + 1 < len(tokens) and not tokens[index + 1].startswith("["):
            return " ".join(tokens[:index + 1]), " ".join(tokens[index + 1:])
    fail(f"unparsed connect: {text}")


def bits(signal, widths):
    """Bits of a signal, least significant first; constant bits are None."""
    tokens = signal.split()
    parts = []
    stack = [parts]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "{":
            stack.append([])
        elif token == "}":
            group = stack.pop()
            stack[-1].append([bit for part in reversed(group) for bit in part])
        elif re.match(r"^[0-9]+'[01xzm-]*$", token):
            stack[-1].append([None] * int(token.split("'")[0]))
        elif re.match(r"^-?[0-9]+$", token):
            stack[-1].append([None] * 32)
        elif token[0] in "\\$":
            if token not in widths:
                fail(f"unknown wire {token}")
            # slices count bit positions from zero, whatever the declared range
            width = widths[token]
            lsb, msb = 0, width - 1
            if index + 1 < len(tokens) and tokens[index + 1].startswith("["):
                index += 1
                select = re.match(r"^\[([0-9]+)(?::([0-9]+))?\]$", tokens[index])
                if not select:
                    fail(f"unparsed slice {tokens[index]}")
                msb = int(select.group(1))
                lsb = int(select.group(2)) if select.group(2) else msb
            if not 0 <= lsb <= msb < width:
                fail(f"slice out of range in {signal}")
            stack[-1].append([(token, bit) for bit in range(lsb, msb + 1)])
        else:
            fail(f"unparsed signal {signal}")
        index += 1
    if len(stack) != 1:
        fail(f"unbalanced signal {signal}")
    return [bit for part in reversed(parts) for bit in part]


def aliases(widths, connects):
    """Each bit's representative among the bits that module-level connects join."""
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for text in connects:
        left, right = split_connect(text)
        left_bits, right_bits = bits(left, widths), bits(right, widths)
        if len(left_bits) != len(right_bits):
            fail(f"connect of unequal widths: {text}")
        for one, other in zip(left_bits, right_bits):
            if one is not None and other is not None and find(one) != find(other):
                parent[find(one)] = find(other)
    return find


def gated_clocks(widths, cells, find):
    """Output bit of each latch-based clock gate on the clock, with the gate's enable signal."""
    clock_bit = find((clock, 0))
    latch_data = {}
    for _, _, kind, parameters, connections in cells:
        if kind == "$dlatch" and parameters.get("EN_POLARITY") == "0":
            enable = bits(connections["EN"], widths)
            if len(enable) == 1 and enable[0] is not None and find(enable[0]) == clock_bit:
                latch_data[find(bits(connections["Q"], widths)[0])] = connections["D"]
    gates = {}
    for first, _, kind, _, connections in cells:
        if kind != "$and":
            continue
        inputs = [bits(connections[port], widths) for port in ("A", "B")]
        if any(len(signal) != 1 or signal[0] is None for signal in inputs):
            continue
        roots = [find(signal[0]) for signal in inputs]
        for mine, other in (roots, roots[::-1]):
            if mine == clock_bit and other in latch_data:
                gates[find(bits(connections["Y"], widths)[0])] = (first, latch_data[other])
    return gates


def readers(widths, cells, find, gates):
    """Every cell port, other than a gate's own output, that carries a gated clock bit."""
    found = []
    for first, last, kind, parameters, connections in cells:
        for port, signal in connections.items():
            if kind == "$and" and port == "Y" and any(gates[root][0] == first for root in gates):
                continue
            hit = [find(bit) for bit in bits(signal, widths) if bit is not None and find(bit) in gates]
            if hit:
                found.append((first, last, kind, parameters, port, signal, hit))
    return found


lines = open(source).read().split("\n")
widths, connects, cells = parse(lines)
find = aliases(widths, connects)
gates = gated_clocks(widths, cells, find)
if not gates:
    fail("no latch-based clock gate found")

# A flip-flop on a latch-based clock gate's output takes D at the rising clock edge after a low phase in
# which the gate's enable (GATE | SCE) was high. With every signal stable around the edge, as for the
# dclk registers and pins that drive these enables, that is a flip-flop on the clock itself with that
# enable. The rewrite lets the proof run on one clock, without clk2fflogic.
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
users = {root: 0 for root in gates}
edits = {}
for first, last, kind, parameters, port, signal, hit in readers(widths, cells, find, gates):
    if kind in ENABLED and port == "CLK" and parameters.get("CLK_POLARITY") == "1" and len(hit) == 1:
        users[hit[0]] += 1
        edits[first] = (last, kind, gates[hit[0]][1])

output = []
number = 0
while number < len(lines):
    if number in edits:
        last, kind, enable = edits[number]
        block = lines[number:last]
        block[0] = block[0].replace(f"cell {kind} ", f"cell {ENABLED[kind]} ", 1)
        block = [f"    connect \\CLK {clock}" if row.startswith("    connect \\CLK ") else row for row in block]
        block.insert(1, "    parameter \\EN_POLARITY 1")
        block.append(f"    connect \\EN {enable}")
        output.extend(block)
        number = last
    else:
        output.append(lines[number])
        number += 1

# Check the rewritten design on its own: any cell that still reads a gated clock (a memory's write port,
# an enable flip-flop, a concatenated or aliased clock) would otherwise be clocked every cycle by the
# proof's flow and silently lose its gate.
widths, connects, cells = parse(output)
find = aliases(widths, connects)
left = readers(widths, cells, find, gated_clocks(widths, cells, find))
for first, _, kind, _, port, _, hit in left:
    clocks = " ".join(sorted({root[0] for root in hit}))
    print(f"ungate: {kind} {output[first].split()[2]} port {port} still on gated clock {clocks}")
if left:
    fail(f"{len(left)} cell ports still on a gated clock after the rewrite")

open(target, "w").write("\n".join(output))
for root, count in sorted(users.items()):
    print(f"ungate: {count} flip-flops on {root[0]} take enable {gates[root][1]}")
if min(users.values()) == 0:
    fail("a gated clock drives no flip-flop")

#!/usr/bin/env python3
import re
import sys


def fail(message):
    print(f"CUT FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: cut_products.py REFERENCE DESIGN INPUT.il OUTPUT.il")
reference = "\\" + sys.argv[1] + "."
design = "\\" + sys.argv[2] + "."
source, target = sys.argv[3:]
lines = open(source).read().split("\n")

if sum(1 for line in lines if line.startswith("module ")) != 1:
    fail("expected one flattened module")

# multiplier cells: (first line, last line, parameters, connections)
cells = []
start = None
for number, line in enumerate(lines):
    head = re.match(r"^  cell (\S+) (\S+)$", line)
    if head:
        start = number if head.group(1) == "$mul" else None
        parameters = {}
        connections = {}
    elif start is not None and line == "  end":
        cells.append((start, number, parameters, connections))
        start = None
    elif start is not None:
        parameter = re.match(r"^    parameter \\(\S+) (.*)$", line)
        connection = re.match(r"^    connect \\(\S+) (.*)$", line)
        if parameter:
            parameters[parameter.group(1)] = parameter.group(2)
        elif connection:
            connections[connection.group(1)] = connection.group(2)


def owner(signal):
    names = set(re.findall(r"\\\S+", signal))
    if names and all(name.startswith(reference) for name in names):
        return "reference"
    if names and all(name.startswith(design) for name in names):
        return "design"
    return None


def key(parameters, connections, prefix):
    operands = tuple(connections[port].replace(prefix, "@") for port in ("A", "B"))
    return (tuple(sorted(parameters.items())), operands)


# Every product of two variable operands in the reference copy becomes a free value, and the
# design's matching product (same operand bits, widths and signs) reads that value.
references = {}
designs = []
for first, last, parameters, connections in cells:
    sides = {owner(connections["A"]), owner(connections["B"])}
    if sides == {"reference"}:
        signature = key(parameters, connections, reference)
        if signature in references:
            fail(f"two reference products on {connections['A']} and {connections['B']}")
        references[signature] = (first, last, parameters, connections)
    elif sides == {"design"}:
        designs.append((first, last, parameters, connections))

if not references:
    fail("no product of two reference registers found")

replaced = {}
joins = []
for first, last, parameters, connections in designs:
    signature = key(parameters, connections, design)
    if signature not in references:
        fail(f"design product on {connections['A']} and {connections['B']} has no reference product")
    replaced[first] = (last, None)
    joins.append(f"  connect {connections['Y']} {references[signature][3]['Y']}")
if len(joins) != len(references):
    fail(f"{len(references)} reference products against {len(joins)} design products")

for first, last, parameters, connections in references.values():
    cut = [f"  cell $anyseq $product_cut{first}", f"    parameter \\WIDTH {parameters['Y_WIDTH']}",
           f"    connect \\Y {connections['Y']}", "  end"]
    replaced[first] = (last, cut)

output = []
number = 0
while number < len(lines):
    if number in replaced:
        last, block = replaced[number]
        if block:
            output.extend(block)
        else:
            while output and output[-1].startswith("  attribute "):
                output.pop()
        number = last + 1
    else:
        output.append(lines[number])
        number += 1

end = len(output) - 1 - output[::-1].index("end")
output[end:end] = joins
open(target, "w").write("\n".join(output))
print(f"cut_products: {len(references)} products cut and shared by {sys.argv[1]} and {sys.argv[2]}")

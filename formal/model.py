# ============================================================================
# model.py : clock gates as register enables, copies started alike
# ============================================================================

import argparse
import itertools
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"

parser = argparse.ArgumentParser(prog="model.py")
parser.add_argument("design", help="Yosys JSON after proc and flatten")
parser.add_argument("model", help="JSON written for sby")
parser.add_argument("--pair", nargs=2, metavar=("FIRST", "SECOND"),
                    help="instances whose registers start with equal values")
options = parser.parse_args(sys.argv[1:])

design = json.load(open(options.design))
tops = [name for name, module in design["modules"].items() if "top" in module["attributes"]]
if len(tops) != 1:
    raise SystemExit(f"model: FAIL {len(tops)} top modules in {options.design}")
top = design["modules"][tops[0]]
cells = top["cells"]
nets = top["netnames"]

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

added = itertools.count()
last_bit = max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int))
last_bit = max([last_bit] + [bit for cell in cells.values() for bits in cell["connections"].values()
                             for bit in bits if isinstance(bit, int)])


# Read back, a bit joins cells only through a net that names it
def fresh(width=1):
    global last_bit
    last_bit += width
    bits = list(range(last_bit - width + 1, last_bit + 1))
    nets[f"$formal$net{last_bit}"] = {"hide_name": 1, "bits": bits, "attributes": {}}
    return bits


def number(value, width=32):
    return format(value, f"0{width}b")


def add(kind, parameters, inputs, outputs):
    name = f"$formal$cell{next(added)}"
    cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                   "port_directions": {**dict.fromkeys(inputs, "input"), **dict.fromkeys(outputs, "output")},
                   "connections": {**inputs, **outputs}}
    return name


def binary(kind, a, b):
    y = fresh()
    add(kind, {"A_SIGNED": number(0), "A_WIDTH": number(len(a)), "B_SIGNED": number(0),
               "B_WIDTH": number(len(b)), "Y_WIDTH": number(1)}, {"A": a, "B": b}, {"Y": y})
    return y


# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The cell's latch is open while CLK is low, so at each rising edge GCLK
# pulses exactly when ENA or SE was high before the edge. A register on GCLK
# is the same as a register on CLK enabled by ENA | SE, and chained gates
# multiply their enables.

gates = {cell["connections"]["GCLK"][0]: name for name, cell in cells.items() if cell["type"] == GATE}
resolved = {}


def root_clock(bit):
    if bit not in gates:
        return bit, None
    if bit not in resolved:
        pins = cells[gates[bit]]["connections"]
        clock, upstream = root_clock(pins["CLK"][0])
        enable = binary("$or", pins["ENA"], pins["SE"])
        resolved[bit] = clock, enable if upstream is None else binary("$and", upstream, enable)
    return resolved[bit]


gated = 0
for name, cell in list(cells.items()):
    pins = cell["connections"]
    if cell["type"] == GATE or not set(pins.get("CLK", [])) & gates.keys():
        continue
    if cell["type"] not in ("$dff", "$dffe") or not cell["parameters"]["CLK_POLARITY"].endswith("1"):
        raise SystemExit(f"model: FAIL {cell['type']} {name} on a gated clock")
    clock, enable = root_clock(pins["CLK"][0])
    if cell["type"] == "$dffe":
        own = pins["EN"]
        if not cell["parameters"]["EN_POLARITY"].endswith("1"):
            own = fresh()
            add("$not", {"A_SIGNED": number(0), "A_WIDTH": number(1), "Y_WIDTH": number(1)}, {"A": pins["EN"]}, {"Y": own})
        enable = binary("$and", own, enable)
    cell["type"] = "$dffe"
    cell["parameters"]["EN_POLARITY"] = number(1, 1)
    cell["port_directions"]["EN"] = "input"
    pins["CLK"] = [clock]
    pins["EN"] = enable
    gated += 1

for name in gates.values():
    del cells[name]

read = {bit for cell in cells.values() for port, bits in cell["connections"].items()
        if cell["port_directions"].get(port) == "input" for bit in bits}
read |= {bit for port in top["ports"].values() if port["direction"] == "output" for bit in port["bits"]}
if read & gates.keys():
    raise SystemExit("model: FAIL a gated clock is read as data")

print(f"model: {len(gates)} clock gates taken as enables of {gated} registers")

# ----------------------------------------------------------------------------
# Equal start of two copies
# ----------------------------------------------------------------------------
# Each register of the second copy reads, in the initial state only, the
# value of its namesake in the first, so the copies start alike without an
# assumption on the first state. A register named in both copies is shared
# and left alone.

if options.pair:
    first, second = (prefix + "." for prefix in options.pair)
    bit_of = {(name, index): bit for name, net in nets.items() for index, bit in enumerate(net["bits"])}
    names_of = {}
    for name, net in nets.items():
        for index, bit in enumerate(net["bits"]):
            names_of.setdefault(bit, []).append((name, index))

    def owner(bit):
        named = names_of.get(bit, [])
        copies = {prefix for prefix in (first, second) for net, _ in named if net.startswith(prefix)}
        return copies.pop() if len(copies) == 1 else None

    registers = [cell for cell in cells.values() if cell["type"] in ("$dff", "$dffe")]
    in_first = {bit for cell in registers for bit in cell["connections"]["Q"] if owner(bit) == first}
    start = fresh()
    add("$initstate", {}, {}, {"Y": start})

    paired = 0
    for cell in registers:
        bits = cell["connections"]["Q"]
        if not any(owner(bit) == second for bit in bits):
            continue
        partners = []
        for bit in bits:
            named = [(net, index) for net, index in names_of.get(bit, []) if net.startswith(second)]
            partner = bit_of.get((first + named[0][0][len(second):], named[0][1])) if named else None
            if owner(bit) != second or partner not in in_first:
                raise SystemExit(f"model: FAIL {named[0][0] if named else 'a register'} has no namesake in {options.pair[0]}")
            partners.append(partner)
        own = fresh(len(bits))
        add("$mux", {"WIDTH": number(len(bits))}, {"A": own, "B": partners, "S": start}, {"Y": bits})
        cell["connections"]["Q"] = own
        paired += len(bits)

    if paired != len(in_first):
        raise SystemExit(f"model: FAIL {len(in_first)} register bits in {options.pair[0]}, {paired} in {options.pair[1]}")
    print(f"model: {paired} register bits of {options.pair[1]} start equal to {options.pair[0]}")

json.dump(design, open(options.model, "w"), indent=1)

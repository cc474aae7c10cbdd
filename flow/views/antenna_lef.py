# Antenna values of the abstract

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--check-only", action="store_true")
arguments = parser.parse_args()


# Sum the areas that a pin reaches inside the block
# A pin's gate area is that of every cell input on its net, its diffusion area that of every
# driver and diode on it, and its metal area that of the net's routed wire on each layer.
def pin_antenna(block, bterm):
    gate = 0.0
    diffusion = 0.0
    metal = {}
    net = bterm.getNet()
    if net is None:
        return gate, diffusion, metal
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model is not None:
            gate += sum(area for area, _layer in model.getGateArea())
        diffusion += sum(area for area, _layer in mterm.getDiffArea())
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                area = shape.getDX() * shape.getDY() / block.getDbUnitsPerMicron() ** 2
                metal[layer] = metal.get(layer, 0.0) + area
    return gate, diffusion, metal


# Compute every signal pin's values
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
expected = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    expected[bterm.getName()] = pin_antenna(block, bterm)
print(f"antenna: {len(expected)} signal pins, "
      f"{sum(1 for gate, diffusion, metal in expected.values() if gate or diffusion)} with gate or diffusion area")

# Write the values into the abstract
# write_abstract_lef gives the pins no antenna values, so a chip-level antenna check would see
# none of the block's gates or diodes behind them.
if not arguments.check_only:
    with open(arguments.lef) as handle:
        lines = handle.read().split("\n")
    output = []
    pin = None
    for line in lines:
        output.append(line)
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
            continue
        if pin is not None and re.match(r"\s*DIRECTION\s", line):
            if pin in expected:
                gate, diffusion, metal = expected[pin]
                for layer in sorted(metal):
                    output.append(f"    ANTENNAPARTIALMETALAREA {metal[layer]:.4f} LAYER {layer} ;")
                if diffusion > 0:
                    output.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
                if gate > 0:
                    output.append("    ANTENNAMODEL OXIDE1 ;")
                    output.append(f"      ANTENNAGATEAREA {gate:.4f} ;")
            pin = None
    with open(arguments.lef, "w") as handle:
        handle.write("\n".join(output))
    print(f"antenna: values written to {arguments.lef}")

# Read the abstract back and compare
# OpenDB gives no access to a pin's partial metal area, so those values are read from the text.
written_metal = {}
pin = None
with open(arguments.lef) as handle:
    for line in handle:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*ANTENNAPARTIALMETALAREA\s+(\S+)\s+LAYER\s+(\S+)\s*;", line)
        if match and pin is not None:
            written_metal.setdefault(pin, {})[match.group(2)] = float(match.group(1))
check = odb.dbDatabase.create()
odb.read_lef(check, arguments.tech_lef)
odb.read_lef(check, arguments.lef)
master = check.findMaster(block.getName())
if master is None:
    sys.exit(f"antenna: {arguments.lef} holds no macro {block.getName()}")
problems = []
for name, (gate, diffusion, metal) in sorted(expected.items()):
    mterm = master.findMTerm(name)
    if mterm is None:
        problems.append(f"{name}: missing from the abstract")
        continue
    model = mterm.getDefaultAntennaModel()
    read_gate = sum(area for area, _layer in model.getGateArea()) if model is not None else 0.0
    read_diffusion = sum(area for area, _layer in mterm.getDiffArea())
    read_metal = written_metal.get(name, {})
    if abs(read_gate - gate) > 1e-3 or abs(read_diffusion - diffusion) > 1e-3:
        problems.append(f"{name}: gate {read_gate:.4f} and diffusion {read_diffusion:.4f} um2 in the abstract, "
                        f"{gate:.4f} and {diffusion:.4f} um2 on the net")
    for layer in set(metal) | set(read_metal):
        if abs(read_metal.get(layer, 0.0) - metal.get(layer, 0.0)) > 1e-3:
            problems.append(f"{name}: {layer} metal {read_metal.get(layer, 0.0):.4f} um2 in the abstract, "
                            f"{metal.get(layer, 0.0):.4f} um2 on the net")
for problem in problems[:20]:
    print(f"FAIL {problem}")
if problems:
    sys.exit(f"ANTENNA LEF FAIL: {len(problems)} differences")
largest = max(expected, key=lambda name: expected[name][0])
print(f"antenna: largest gate area {expected[largest][0]:.4f} um2 at {largest}")
print(f"ANTENNA LEF PASS: {len(expected)} signal pins read back with their values")

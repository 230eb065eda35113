# Routed length of clock nets by layer, with their non-default rule
# Usage: openroad -python flow/clock_wires.py DATABASE
import collections
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]


def lengths(net):
    # wire lengths by layer from the routed shapes, vias aside
    wire = net.getWire()
    total = collections.Counter()
    if wire is None:
        return total
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            total[shape.layer.getName()] += max(shape.shape.getDX(), shape.shape.getDY()) / unit
    return total


# trunk nets by name, then every other clock net by signal type
trunk = sorted((net for net in block.getNets() if re.fullmatch(r"trunk(_[01])*_clk", net.getName())),
               key=lambda net: net.getName())
if not trunk:
    sys.exit("no trunk nets (trunk*_clk) in the database")
# A net with a driver alone has no wire to report.
idle = [net for net in trunk if net.getITermCount() + net.getBTermCount() < 2]
for net in idle:
    print(f"{net.getName()}: no loads")
trunk = [net for net in trunk if net not in idle]
unrouted = [net.getName() for net in trunk if net.getWire() is None]
if unrouted:
    sys.exit(f"trunk nets without wires: {' '.join(unrouted)}")

print("net " + " ".join(f"{layer:>8}" for layer in layers) + "  rule")
for net in trunk:
    per_layer = lengths(net)
    rule = net.getNonDefaultRule()
    print(f"{net.getName()} " + " ".join(f"{per_layer[layer]:8.1f}" for layer in layers)
          + f"  {rule.getName() if rule else 'none'}")

others = collections.Counter()
count = 0
for net in block.getNets():
    if net.getSigType() == "CLOCK" and net not in trunk:
        others.update(lengths(net))
        count += 1
print(f"{count} other clock nets " + " ".join(f"{others[layer]:8.1f}" for layer in layers))

# Placed-design check against the floorplan and scan targets
import argparse
import fnmatch
import json
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--stage", choices=["floorplan", "stitched", "placed"], default="placed")
parser.add_argument("--floorplan", help="2_1_floorplan.json of the run")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
scale = (core.yMax() - core.yMin()) / dbu / 590.0
misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def um(value):
    return value / dbu


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


# flow settings
settings = {
    "CORE_WIDTH_UM": ("130.248", lambda value: float(value) == 130.248),
    "CORE_HEIGHT_UM": ("651.24", lambda value: float(value) == 651.24),
    "CORE_MARGIN_UM": ("1.08", lambda value: float(value) == 1.08),
    "MACRO_CHANNEL_UM": ("at least 8", lambda value: float(value) >= 8),
    "MACRO_HALO_UM": ("at least 2", lambda value: float(value) >= 2),
    "MIN_ROUTING_LAYER": ("M2", lambda value: value == "M2"),
    "MAX_ROUTING_LAYER": ("M7", lambda value: value == "M7"),
    "PIN_LAYER_H": ("M4", lambda value: value == "M4"),
    "PIN_LAYER_V": ("M5", lambda value: value == "M5"),
    "SCAN_CHAINS": ("16", lambda value: int(value) == 16),
}
for name, (target, accept) in settings.items():
    value = os.environ.get(name)
    if value is None or not accept(value):
        miss(f"setting {name} is {value}, target {target}")

# outline and utilization
width = um(core.xMax() - core.xMin())
height = um(core.yMax() - core.yMin())
die_width = um(die.xMax() - die.xMin())
die_height = um(die.yMax() - die.yMin())
if abs(width - 130.248) > 0.001 or abs(height - 651.24) > 0.001:
    miss(f"core {width:.3f} x {height:.3f} um, target 130.248 x 651.24")
if abs(die_width - 132.408) > 0.001 or abs(die_height - 653.40) > 0.001:
    miss(f"die {die_width:.3f} x {die_height:.3f} um, target 132.408 x 653.40")
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def area(insts):
    return sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in insts)


macro_area = area(macros)
placed_utilization = 100 * (area(cells) + macro_area) / (width * height)
print(f"core {width:.2f} x {height:.2f} um, {len(cells)} cells, {len(macros)} macros, "
      f"utilization {placed_utilization:.1f}% with taps and added cells")
if arguments.floorplan:
    with open(arguments.floorplan) as record:
        plan = json.load(record)
    planned = 100 * (plan["cell_area_um2"] + plan["macro_area_um2"]) / (width * height)
    print(f"utilization of the synthesized cells and macros {planned:.1f}%")
    if abs(planned - 52) > 1:
        miss(f"utilization of the synthesized cells and macros is {planned:.1f}%, target 52%")
    if abs(plan["core_width_um"] - width) > 0.01 or abs(plan["core_height_um"] - height) > 0.01:
        miss("core outline differs from the floorplan's")
if placed_utilization > 75:
    miss(f"placed utilization {placed_utilization:.1f}% is over 75%")

# macros: legal, oriented, banded, with halos and west channels
expected = [
    ("fakeram7_2048x39", "*tone_table*", 4, "MX", "north"),
    ("fakeram7_2048x39", "*deinterleav*", 4, "R0", "south"),
    ("fakeregfile_64x64", "*stage1*", 2, "R0", "upper middle"),
    ("fakeregfile_64x64", "*stage2*", 2, "R0", "lower middle"),
    ("fakeregfile_128x64", "*", 2, "R0", "middle"),
    ("fakeram7_256x32", "*", 2, "R0", "south middle"),
]
# The macro rows keep their height, and the bands between them scale with the core.
top = height
bands = {
    "north": (top - 172, top), "upper middle": (310 * scale, 420 * scale),
    "middle": (255 * scale, 345 * scale), "lower middle": (210 * scale, 275 * scale),
    "south middle": (165, 215 * scale), "south": (0, 170),
}
for master, pattern, count, orient, band in expected:
    group = [inst for inst in macros
             if inst.getMaster().getName() == master and fnmatch.fnmatch(inst.getName(), pattern)]
    if len(group) != count:
        miss(f"{len(group)} macros of {master} {pattern}, expected {count}")
    low, high = (core.yMin() / dbu + value for value in bands[band])
    for inst in group:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getOrient() != orient:
            miss(f"macro {name} is {inst.getOrient()}, expected {orient}")
        if um(box.yMin()) < low - 1 or um(box.yMax()) > high + 1:
            miss(f"macro {name} at y {um(box.yMin()):.1f} to {um(box.yMax()):.1f} is outside the {band} band")
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        miss(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        miss(f"macro {name} is not inside the core")
    grid = tech.getManufacturingGrid()
    if box.xMin() % grid or box.yMin() % grid:
        miss(f"macro {name} is off the manufacturing grid")
    for other in macros:
        if other.getId() > inst.getId() and overlaps(box, other.getBBox()):
            miss(f"macros {name} and {other.getName()} overlap")
    halo = inst.getHalo()
    if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < float(os.environ.get("MACRO_HALO_UM", 2)) * dbu - 1:
        miss(f"macro {name} has no halo of {os.environ.get('MACRO_HALO_UM', 2)} um")
    if inst.getMaster().getName() == "fakeram7_2048x39":
        channel = odb.Rect(box.xMin() - int(8 * dbu), box.yMin(), box.xMin(), box.yMax())
        if channel.xMin() < core.xMin() or any(overlaps(channel, other.getBBox()) for other in macros if other != inst):
            miss(f"macro {name} has no 8 um channel west of its pins")

# keep-outs: no cell and no row inside a macro's halo
keepouts = []
for inst in macros:
    box = inst.getBBox()
    halo = int(float(os.environ.get("MACRO_HALO_UM", 2)) * dbu)
    keepouts.append((inst.getName(), odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)))
for row in block.getRows():
    for name, keepout in keepouts:
        if overlaps(row.getBBox(), keepout):
            miss(f"row {row.getName()} enters the keep-out of {name}")
placed_cells = [inst for inst in cells if inst.isPlaced()] if arguments.stage == "placed" else []
for inst in placed_cells:
    for name, keepout in keepouts:
        if overlaps(inst.getBBox(), keepout):
            miss(f"cell {inst.getName()} is in the keep-out of {name}")
            break
if arguments.stage != "floorplan":
    unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
    if unplaced:
        miss(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")

# supplies
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or not net.isSpecial():
                miss(f"supply pin {inst.getName()}/{iterm.getMTerm().getName()} is unconnected")
                break

# pin sides and layers
sides = [
    (r"feq_.*|clk_(hi|sys|fe|scan)|rst_.*", "west", 260, 320, os.environ.get("PIN_LAYER_H", "M4")),
    (r"dfr_.*|sts_.*", "east", 170, 230, os.environ.get("PIN_LAYER_H", "M4")),
    (r"scan_.*|test_mode", "south", None, None, os.environ.get("PIN_LAYER_V", "M5")),
]
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    rule = next((rule for rule in sides if re.fullmatch(rule[0], name)), None)
    if rule is None:
        miss(f"pin {name} has no side")
        continue
    _, side, low, high, layer = rule
    pins = list(term.getBPins())
    if not pins:
        miss(f"pin {name} is not placed")
        continue
    for box in pins[0].getBoxes():
        at = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
              "south": box.yMin() == die.yMin()}[side]
        if not at:
            miss(f"pin {name} is not on the {side} edge")
        if box.getTechLayer().getName() != layer:
            miss(f"pin {name} is on {box.getTechLayer().getName()}, not {layer}")
        if low is not None:
            y = um((box.yMin() + box.yMax()) // 2 - core.yMin())
            if not low * scale <= y <= high * scale:
                miss(f"pin {name} at y {y:.1f} um is outside {low * scale:.0f} to {high * scale:.0f}")

# supply pins on the top supply layer, and no supply wire above it
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    pin_layers = {box.getTechLayer().getName() for term in net.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()}
    if pin_layers != {"M7"}:
        miss(f"supply {net.getName()} has pins on {sorted(pin_layers)}, expected M7")
    for wire in net.getSWires():
        for box in wire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None and layer.getRoutingLevel() > 7:
                miss(f"supply {net.getName()} has a wire on {layer.getName()}")
                break

# scan chains, traced from each scan input through buffers, SI and QN
# A chain holds no latch, and the flops of each clock tree form one run in it,
# so that it enters every tree at most once.
TREES = ("clk_in", "clk", "clk_out")
tree_cache = {}


def tree_of(clock_pin):
    """Root net of the tree that drives a clock pin, through clock gates and buffers."""
    net = clock_pin.getNet()
    path = []
    while net is not None and net.getName() not in TREES and net.getId() not in tree_cache and net.getId() not in path:
        path.append(net.getId())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif master.startswith("BUF"):
            net = cell.findITerm("A").getNet()
        else:
            break
    if net is not None and net.getId() in tree_cache:
        root = tree_cache[net.getId()]
    elif net is not None and net.getName() in TREES:
        root = net.getName()
    else:
        stop = "no net" if net is None else f"net {net.getName()}"
        miss(f"{clock_pin.getInst().getName()} is on no clock tree, its clock stops at {stop}")
        root = None
    for passed in path:
        tree_cache[passed] = root
    return root


def onward(net):
    """Next chain flop or scan output reached from a net through buffers, with the latches passed on the way."""
    pending = [(net, ())]
    seen = set()
    while pending:
        current, latches = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out["):
                return None, bterm.getName(), latches
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                return inst, None, latches
            if inst.getMaster().getName().startswith("BUF"):
                pending.append((inst.findITerm("Y").getNet(), latches))
            elif inst.getMaster().getName().startswith(("DLL", "DHL")) and pin == "D":
                pending.append((inst.findITerm("Q").getNet(), latches + (inst,)))
    return None, None, ()


flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
if arguments.stage != "floorplan" and not flops:
    miss("no scan flops")
if arguments.stage != "floorplan" and flops:
    chained = set()
    chains = 0
    crossings = {}
    latch_count = 0
    for term in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", term.getName())
        if not match:
            continue
        net = term.getNet()
        length = 0
        end = None
        previous = None
        entered = []
        while True:
            flop, end, latches = onward(net)
            for latch in latches:
                miss(f"latch {latch.getName()} is on the chain from {term.getName()}, "
                     f"after {previous.getName() if previous else 'the port'}")
            latch_count += len(latches)
            if flop is None or flop.getName() in chained:
                break
            tree = tree_of(flop.findITerm("CLK"))
            if tree is not None and (not entered or entered[-1] != tree):
                if tree in entered:
                    miss(f"chain from {term.getName()} enters tree {tree} a second time at {flop.getName()}, "
                         f"after {previous.getName()} on tree {entered[-1]}")
                entered.append(tree)
            chained.add(flop.getName())
            length += 1
            previous = flop
            net = flop.findITerm("QN").getNet()
        crossings[int(match.group(1))] = max(len(entered) - 1, 0)
        if end == f"scan_out[{match.group(1)}]" and length > 0:
            chains += 1
        elif length > 0:
            miss(f"chain from {term.getName()} ends after {length} flops without reaching scan_out[{match.group(1)}]")
    print(f"{chains} scan chains hold {len(chained)} of {len(flops)} scan flops, "
          f"{sum(crossings.values())} crossings between trees, {latch_count} latches"
          + "".join(f", chain {index}: {count}" for index, count in sorted(crossings.items()) if count))
    if chains != int(os.environ.get("SCAN_CHAINS", 16)):
        miss(f"{chains} scan chains, target {os.environ.get('SCAN_CHAINS', 16)}")
    if chained != flops:
        miss(f"{len(flops - chained)} scan flops in no chain")

if misses:
    print(f"check_placed: {len(misses)} misses in {arguments.database}")
    sys.exit(1)
print(f"check_placed: {arguments.database} meets the floorplan and scan targets")

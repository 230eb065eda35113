"""Figure tables of the integration notes, from the final database, its views and its sign-off report."""
import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--views", required=True, help="folder of the hand-off views")
parser.add_argument("--config", required=True, help="sign-off configuration")
parser.add_argument("--report", required=True, help="sign-off report.json of this database")
parser.add_argument("--pending", required=True, help="open items of the sign-off")
parser.add_argument("--run", required=True, help="name of the run that built the database, such as R05")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"error: {message}")


if not re.fullmatch(r"R\d+\w*", args.run):
    fail(f"--run takes a run name such as R05, not {args.run!r}")

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
design = block.getName()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / scale


def table(title, header, rows, widths=None, of_run=True):
    lines = [f".. list-table:: {title}, run {args.run}" if of_run else f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines


sections = {}

# ports and their sides
die_edges = {"west": die.xMin(), "east": die.xMax(), "south": die.yMin(), "north": die.yMax()}
ports = []
supplies = {}
for term in block.getBTerms():
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if term.getSigType() in ("POWER", "GROUND"):
        supplies[term.getName()] = boxes
        continue
    if len(boxes) != 1:
        fail(f"port {term.getName()} has {len(boxes)} pin shapes, not one")
    box = boxes[0]
    touching = [side for side, edge in die_edges.items()
                if edge in ((box.xMin(), box.xMax()) if side in ("west", "east") else (box.yMin(), box.yMax()))]
    if len(touching) != 1:
        fail(f"port {term.getName()} lies on {len(touching)} die edges")
    side = touching[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    ports.append({"name": term.getName(), "direction": term.getIoType().lower(), "side": side,
                  "layer": box.getTechLayer().getName(), "x": x, "y": y, "width": box.getDX(), "height": box.getDY(),
                  "along": y if side in ("west", "east") else x})

side_order = ["west", "south", "east", "north"]
pin_rows = []
side_rows = []
for side in side_order:
    on_side = sorted((port for port in ports if port["side"] == side), key=lambda port: (port["along"], port["name"]))
    if not on_side:
        continue
    layers = sorted({port["layer"] for port in on_side})
    steps = [b["along"] - a["along"] for a, b in zip(on_side, on_side[1:])]
    axis = "y" if side in ("west", "east") else "x"
    sizes = sorted({f"{um(port['width']):.3f} x {um(port['height']):.3f}" for port in on_side})
    side_rows.append([side, len(on_side), ", ".join(layers), ", ".join(sizes),
                      f"{axis} = {um(on_side[0]['along']):.3f} to {um(on_side[-1]['along']):.3f}",
                      f"{um(min(steps)):.3f}" if steps else "n/a"])
    for order, port in enumerate(on_side, 1):
        pin_rows.append([side, order, f"``{port['name']}``", port["direction"], port["layer"],
                         f"{um(port['x']):.3f}", f"{um(port['y']):.3f}"])

outline_rows = [
    ["Die", f"{um(die.dx()):.3f} x {um(die.dy()):.3f}", f"origin at ({um(die.xMin()):.3f}, {um(die.yMin()):.3f})"],
    ["Core", f"{um(core.dx()):.3f} x {um(core.dy()):.3f}",
     f"({um(core.xMin()):.3f}, {um(core.yMin()):.3f}) to ({um(core.xMax()):.3f}, {um(core.yMax()):.3f})"],
    ["Signal ports", str(len(ports)), f"on the {', '.join(row[0] for row in side_rows)} edges"],
]
sections["outline"] = table("Outline", ["Item", "Size (um)", "Position (um)"], outline_rows)
sections["sides"] = table("Ports by edge", ["Edge", "Ports", "Layer", "Pin, x by y (um)", "Span (um)", "Closest pitch (um)"],
                          side_rows)
sections["pins"] = table("Port positions", ["Edge", "Order", "Port", "Direction", "Layer", "x (um)", "y (um)"],
                         pin_rows)

# supply pins
strap_rows = []
straps = {}
for net in ("VDD", "VSS"):
    boxes = supplies.get(net)
    if not boxes:
        fail(f"no supply pin on {net}")
    layers = {box.getTechLayer().getName() for box in boxes}
    widths = {box.getDX() for box in boxes}
    if len(layers) != 1 or len(widths) != 1:
        fail(f"{net} pins mix layers {sorted(layers)} or widths")
    centres = sorted((box.xMin() + box.xMax()) / 2 for box in boxes)
    steps = sorted({centre - previous for previous, centre in zip(centres, centres[1:])})
    pitch = f"{um(steps[0]):.3f}" if len(steps) == 1 else "uneven"
    straps[net] = (layers.pop(), boxes)
    strap_rows.append([net, straps[net][0], len(boxes), f"{um(widths.pop()):.3f}", pitch,
                       f"{um(centres[0]):.3f} to {um(centres[-1]):.3f}",
                       f"{um(min(box.yMin() for box in boxes)):.3f} to {um(max(box.yMax() for box in boxes)):.3f}"])
sections["supply"] = table("Supply pins", ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres, x (um)",
                                          "Extent, y (um)"], strap_rows)

# feed points of the IR-drop check
config_path = Path(args.config)
with open(config_path, "rb") as source:
    config = tomllib.load(source)
settings = {}
for include in ([config["include"]] if isinstance(config.get("include"), str) else config.get("include", [])):
    with open(include, "rb") as source:
        settings.update(tomllib.load(source))
sources = config.get("power", {}).get("sources", {})
feed_rows = []
for net in ("VDD", "VSS"):
    points = sources.get(net)
    if not points:
        fail(f"{config_path} gives no power.sources for {net}")
    layer, boxes = straps[net]
    for point_layer, x, y in points:
        on_strap = point_layer == layer and any(
            box.xMin() <= x * scale <= box.xMax() and box.yMin() <= y * scale <= box.yMax() for box in boxes)
        if not on_strap:
            fail(f"feed point {point_layer} ({x}, {y}) of {net} lies on no {layer} strap of this database; "
                 "write the points again with flow/power_sources.py")
    rows = sorted({y for _, _, y in points})
    steps = sorted({round(b - a, 3) for a, b in zip(rows, rows[1:])})
    feed_rows.append([net, len(points), len({x for _, x, _ in points}), len(rows),
                      f"{steps[0]:.3f}" if len(steps) == 1 else "uneven",
                      f"{rows[0] - um(core.yMin()):.3f}"])
sections["feed"] = table("Feed of the IR-drop check", ["Net", "Feed points", "Straps fed", "Chip straps", "Chip strap pitch (um)",
                          "First chip strap above the core's south edge (um)"], feed_rows)

power = settings.get("power", {})
macro_power = power.get("macro_mw", {})
instances_by_master = {}
for inst in block.getInsts():
    instances_by_master.setdefault(inst.getMaster().getName(), []).append(inst)
macro_rows = []
for master, milliwatts in sorted(macro_power.items()):
    count = len(instances_by_master.get(master, []))
    macro_rows.append([f"``{master}``", count, f"{milliwatts:g}", f"{count * milliwatts:g}"])
sections["macro_power"] = table("Macro power", ["Macro", "Instances", "Assumed power (mW each)", "Total (mW)"], macro_rows)

# drop from the sign-off report, which must be of this database
with open(args.report) as source:
    report = json.load(source)
digest = hashlib.sha256()
with open(args.database, "rb") as source:
    for chunk in iter(lambda: source.read(1 << 24), b""):
        digest.update(chunk)
recorded = [value for name, value in report.get("inputs", {}).items() if name.endswith(".odb")]
if digest.hexdigest() not in recorded:
    fail(f"{args.report} was not made from {args.database}")
ir = report.get("checks", {}).get("ir")
if not ir or not ir.get("items"):
    fail(f"{args.report} has no ir check")
limit = settings.get("limits", {}).get("ir_drop_pct")
drop_rows = []
for item in ir["items"]:
    match = re.fullmatch(r"drop/(\w+)", item["name"])
    if not match:
        continue
    parsed = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
    if not parsed:
        fail(f"unread ir item {item['name']}: {item['text']}")
    percent, bar, millivolts, instance, x, y = parsed.groups()
    drop_rows.append([match[1], f"{float(percent):.2f}", f"{float(millivolts):.1f}", bar,
                      "met" if item["status"] == "pass" else "missed", f"``{instance}`` ({x}, {y})"])
if len(drop_rows) != 2:
    fail(f"{args.report} gives the drop of {len(drop_rows)} nets, not of VDD and VSS")
sections["drop"] = table(f"Static IR drop at {power.get('corner', 'the power corner')}",
                         ["Net", "Drop (%)", "Drop (mV)", "Limit (%)", "Limit", "Worst instance (x, y in um)"], drop_rows)
if limit is not None and any(float(row[3]) != float(limit) for row in drop_rows):
    fail(f"the report's drop limit differs from ir_drop_pct = {limit}")
figures = report.get("figures", {})
if "power_mw" not in figures or "macro_power_mw" not in figures:
    fail(f"{args.report} has no power figures")
totals = next((item["text"] for item in report["checks"].get("power", {}).get("items", []) if item["name"] == "total"), "")
workload = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", totals)
if not workload:
    fail(f"unread power total in {args.report}: {totals!r}")
sections["power_totals"] = [
    f"In run {args.run} the sign-off puts the block's power at {figures['power_mw']:.1f} mW, "
    f"{figures['macro_power_mw']:.1f} mW of it in the macros, on the bench run ``{workload[1]}`` "
    f"in {workload[2]} at {workload[3]}."]

# clock pins
with open(config.get("design", "design.json")) as source:
    clock_ports = [clock["port"] for clock in json.load(source).get("clocks", [])]
by_name = {port["name"]: port for port in ports}
clock_rows = []
for name in clock_ports:
    if name not in by_name:
        fail(f"clock port {name} is not a port of {design}")
    port = by_name[name]
    clock_rows.append([f"``{name}``", port["side"], port["layer"], f"{um(port['x']):.3f}", f"{um(port['y']):.3f}"])
if not clock_rows:
    fail("the design names no clock port")
sections["clock_pins"] = table("Clock pins", ["Port", "Edge", "Layer", "x (um)", "y (um)"], clock_rows)

# clock insertion from the plain SDCs' headers
insertion_rows = []
pattern = re.compile(r"#\s+(\S+)\s+(\d+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+(\d+)$")
for mode in config.get("mode", []):
    key = Path(mode["sdc"][0]).stem.removeprefix(f"{design}_")
    for corner in ("ss", "ff"):
        path = Path(args.views) / f"{design}_{key}_{corner}.sdc"
        if not path.exists():
            fail(f"no view {path}")
        lines = path.read_text().splitlines()
        try:
            start = next(index for index, line in enumerate(lines) if line.startswith("#   clock ") and "latest" in line)
        except StopIteration:
            fail(f"{path} has no insertion table")
        found = 0
        for line in lines[start + 1:]:
            match = pattern.match(line)
            if not match:
                break
            clock, sinks, earliest, mean, latest, ahead = match.groups()
            insertion_rows.append([f"``{clock}``", mode["name"], corner.upper(), sinks, earliest, mean, latest,
                                   f"{float(latest) - float(earliest):.1f}", ahead])
            found += 1
        if not found:
            fail(f"{path} has an empty insertion table")
sections["insertion"] = table("Clock insertion", ["Clock", "Mode", "Corner", "Sinks", "Earliest (ps)", "Mean (ps)", "Latest (ps)",
                               "Skew (ps)", "Ahead of the selection"], insertion_rows)


# scan chains, traced through buffers and inverters
def signal_inputs(master):
    return [term for term in master.getMTerms() if term.getIoType() == "INPUT" and term.getSigType() == "SIGNAL"]


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    return outputs[0].getNet() if len(outputs) == 1 else None


def is_latch(master):
    names = {term.getName() for term in signal_inputs(master)}
    return master.getName().startswith(("DLL", "DHL")) and "D" in names


def next_scan_inputs(net):
    found, latches, seen, frontier = [], [], set(), [net]
    while frontier:
        following = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if iterm.getMTerm().getName() == "SI":
                    found.append(inst)
                elif is_latch(master) and iterm.getMTerm().getName() == "D":
                    latches.append(inst)
                    following.append(output_net(inst))
                elif len(signal_inputs(master)) == 1:
                    following.append(output_net(inst))
        frontier = following
    return found, latches


# From a chain's last flop to its port: repair's wire buffers (three on
# scan_out[0] in R09), the AND with test_mode and the port buffer.
def scan_output(net, depth=8):
    frontier, seen = [net], set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            names = [term.getName() for term in current.getBTerms() if term.getName().startswith("scan_out")]
            if names:
                return names
            for iterm in current.getITerms():
                if iterm.isInputSignal() and iterm.getInst().findITerm("SI") is None:
                    following.append(output_net(iterm.getInst()))
        frontier = following
    return []


TREES = ("clk", "clk_in", "clk_out")


def tree_of(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None or net.getName() in TREES:
            break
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
    if net is None or net.getName() not in TREES:
        fail(f"the clock of {flop.getName()} reaches none of the trees {', '.join(TREES)}")
    return net.getName()


scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SI") is not None}
chained = set()
chain_rows = []
inputs = sorted((term for term in block.getBTerms() if term.getName().startswith("scan_in")),
                key=lambda term: int(re.search(r"\d+", term.getName())[0]))
for term in inputs:
    flops = []
    net = term.getNet()
    while True:
        found, latches = next_scan_inputs(net)
        if latches:
            fail(f"{term.getName()} chain passes latch {latches[0].getName()} after {len(flops)} flops")
        if not found:
            break
        if len(found) > 1:
            fail(f"{term.getName()} chain forks after {len(flops)} flops")
        flop = found[0]
        if flop.getName() in chained:
            fail(f"{flop.getName()} is on two chains or a loop")
        chained.add(flop.getName())
        flops.append(flop)
        net = flop.findITerm("QN").getNet() if flop.findITerm("QN") else flop.findITerm("Q").getNet()
    outputs = scan_output(net)
    if len(outputs) != 1:
        fail(f"{term.getName()} ends at {outputs or 'no port'} after {len(flops)} flops")
    trees = [tree_of(flop) for flop in flops]
    crossings = sum(left != right for left, right in zip(trees, trees[1:]))
    chain_rows.append([f"``{term.getName()}``", f"``{outputs[0]}``", len(flops), crossings])
if not chain_rows:
    fail("no scan_in port")
unchained = len(scan_flops - chained)
if unchained:
    fail(f"{unchained} scan flops are on no chain")
sequential = sum(len(insts) for master, insts in instances_by_master.items() if master.startswith(("DFF", "SDF")))
sections["chains"] = table("Scan chains", ["Input", "Output", "Flops", "Crossings between clock trees"], chain_rows)
crossing_count = sum(row[3] for row in chain_rows)
sections["chain_totals"] = [
    f"Run {args.run} has {len(chain_rows)} chains with {len(chained):,} scan flops in all, "
    f"{min(row[2] for row in chain_rows)} to {max(row[2] for row in chain_rows)} a chain, "
    f"and {crossing_count or 'no'} crossing{'s' if crossing_count != 1 else ''} between clock trees. "
    f"{sequential - len(chained)} flops are not on a chain."]

# open items as the sign-off lists them
pending_rows = []
for line in Path(args.pending).read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    key, text = line.split(None, 1)
    pending_rows.append([f"``{key}``", text.strip()])
sections["pending"] = table("Open items", ["Item", "Figure and cause"], pending_rows, widths=[20, 80], of_run=False)

# the include
output = [f".. Generated by flow/integration_tables.py from the final database of run {args.run},",
          "   its views and its sign-off report. Do not edit by hand; run make integration-tables.", ""]
for name, lines in sections.items():
    output += [f".. begin {name}", "", *lines, "", f".. end {name}", ""]
Path(args.out).write_text("\n".join(output))
print(f"{args.out}: {len(sections)} sections of run {args.run}, {len(ports)} ports, {len(chain_rows)} scan chains")

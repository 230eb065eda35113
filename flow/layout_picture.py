# Layout picture: placement density, macros, clock cells by kind, the trunk and the worst setup path of each mode
# Usage: openroad -python flow/layout_picture.py DATABASE PICTURE.png [--spef SS.spef] [--width PX] [--paths TEXT]
# Run through `make layout-picture`, which gives the kit's libraries and wire settings.
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy
import odb
import klayout.db as kdb
import klayout.lay as klay

REPOSITORY = Path(__file__).resolve().parent.parent
DESIGN = os.environ.get("DESIGN", "hillerod_sdm")
MODES = ["func_hi", "func_lo", "shift"]

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--spef", default="", help="SS parasitics for the paths; estimated from placement if left out")
parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
parser.add_argument("--paths", help="text file of the worst paths, by default next to the picture")
parser.add_argument("--modes", nargs="*", default=MODES, help="modes whose worst path is drawn")
arguments = parser.parse_args()
database_file = Path(arguments.database).resolve()
paths_file = Path(arguments.paths or re.sub(r"\.png$", "", arguments.picture) + "_paths.txt")

# worst paths, one OpenROAD session a mode
# A mode's SDC cannot be taken out of a session again, so each mode is timed in
# a session of its own, with one thread each and at most THREADS at once.
if arguments.modes and "SS_LIBS" not in os.environ:
    sys.exit("SS_LIBS is not set: run through make layout-picture, or give --modes with no mode")
work = Path(tempfile.mkdtemp(prefix="layout_picture_"))


def time_mode(mode):
    environment = dict(os.environ, WORST_DATABASE=str(database_file), WORST_SDC=f"constraints/{DESIGN}_{mode}.sdc",
                       WORST_SPEF=str(Path(arguments.spef).resolve()) if arguments.spef else "",
                       WORST_FILE=str(work / f"{mode}.txt"))
    with open(work / f"{mode}.log", "w") as log:
        session = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "flow/worst_path.tcl"],
                                 cwd=REPOSITORY, env=environment, stdout=log, stderr=subprocess.STDOUT)
    return session.returncode == 0 and (work / f"{mode}.txt").exists()


sessions = max(1, min(len(arguments.modes), int(os.environ.get("THREADS", "2"))))
with ThreadPoolExecutor(sessions) as pool:
    failed = [mode for mode, passed in zip(arguments.modes, pool.map(time_mode, arguments.modes)) if not passed]
for mode in failed:
    print(f"worst path of {mode} failed, log {work / mode}.log:")
    print("".join(open(work / f"{mode}.log").readlines()[-20:]))
if failed:
    sys.exit(1)

worst = {}
for mode in arguments.modes:
    record = {"pins": []}
    for line in open(work / f"{mode}.txt"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "pin":
            record["pins"].append({"arrival": float(fields[1]), "pin": fields[2], "inst": fields[3], "master": fields[4]})
        elif fields[0] == "slack":
            record["slack"] = float(fields[1])
        else:
            record[fields[0]] = fields[1:]
    worst[mode] = record
shutil.rmtree(work)

# database
database = odb.dbDatabase.create()
odb.read_db(database, str(database_file))
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(rect):
    return kdb.DBox(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


die = microns(block.getDieArea())
core = microns(block.getCoreArea())

# clock cells by kind, named as the clock tree scripts name them
PIN_STAGE = re.compile(r"u_clock_control\.(u_hi_gate|u_sys_gate|u_scan_gate|u_core_or|u_in_mux|u_out_mux)\.u_cell$")
KIND_RULES = [
    ("trunk", lambda name, master: re.fullmatch(r"trunk(_[01])*", name)),
    ("region", lambda name, master: re.fullmatch(r"region(_\d+)+", name)),
    ("tap buffer", lambda name, master: re.fullmatch(r"tap(_\d+)+", name)),
    ("gate copy", lambda name, master: master.startswith("ICG") and re.search(r"_(band|copy)\d+$", name)),
    ("pin stage", lambda name, master: PIN_STAGE.match(name)),
    ("side delay", lambda name, master: re.match(r"(clk_out_delay|clk_in_scan_delay)_", name)),
    ("leaf delay", lambda name, master: name.startswith("leaf_delay_")),
    ("leaf", lambda name, master: name.startswith("clkbuf") or re.fullmatch(r"leaf(_macro)?(_\d+)+", name)),
    ("gate", lambda name, master: master.startswith("ICG")),
]

centres = []
areas = []
marks = {kind: [] for kind, rule in KIND_RULES}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = microns(inst.getBBox())
    if master.isBlock():
        macros.append(box)
        continue
    if master.getType() != "CORE" or master.getName().startswith(("TAP", "FILL", "DECAP")):
        continue
    centres.append((box.center().x, box.center().y))
    areas.append(box.area())
    for kind, rule in KIND_RULES:
        if rule(inst.getName(), master.getName()):
            marks[kind].append(box.center())
            break


def location(inst_name, pin_name):
    if inst_name:
        # The timer drops the escapes that the database keeps in bus names.
        inst = block.findInst(inst_name) or block.findInst(re.sub(r"(?<!\\)([\[\]])", r"\\\1", inst_name))
        return microns(inst.getBBox()).center() if inst else None
    port = block.findBTerm(pin_name)
    if port is None:
        return None
    found, x, y = port.getFirstPinLocation()
    return kdb.DPoint(x / dbu, y / dbu) if found else None


# trunk nets: routed wires where the database has them, else driver to load
# The core clock net joins them once the trunk exists, since before that it
# fans out to every register.
trunk_nets = [net for net in block.getNets() if re.fullmatch(r"trunk(_[01])*_clk", net.getName())]
if block.findInst("trunk") is not None and block.findNet("clk") is not None:
    trunk_nets.append(block.findNet("clk"))
wire_boxes = []
fly_lines = []
for net in trunk_nets:
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isSegment():
                    wire_boxes.append(microns(shape.shape.getBox()))
        continue
    driver = net.getFirstOutput()
    if driver is None:
        continue
    start = microns(driver.getInst().getBBox()).center()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            load = iterm.getInst()
            style = "wire" if re.fullmatch(r"trunk(_[01])*", load.getName()) else "tap"
            fly_lines.append((style, start, microns(load.getBBox()).center()))
routed = bool(wire_boxes)

# drawing scale
# A tall block is turned a quarter clockwise, north to the right, so that the
# picture stays wide enough for the trunk and the paths.
rotated = die.height() > die.width()
length = die.height() if rotated else die.width()
breadth = die.width() if rotated else die.height()
scale = arguments.width / length  # pixels per um
pixel = 1 / scale
# Markers and lines are sized for a picture 1000 pixels wide, the lettering is not.
mark = max(0.6, min(1.5, arguments.width / 1000)) * pixel
if rotated:
    placement = kdb.DCplxTrans(1, 270, False, -die.bottom, die.right)
else:
    placement = kdb.DCplxTrans(1, 0, False, -die.left, -die.bottom)

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
drawing = layout.create_cell("block")
top.insert(kdb.DCellInstArray(drawing.cell_index(), placement))

# Styles from the bottom of the picture up: fill, frame, line width in pixels, marker size in pixels.
STYLES = {
    "density 1": ("#eef1f6", None, 0, 0),
    "density 2": ("#dce2eb", None, 0, 0),
    "density 3": ("#c5cfdd", None, 0, 0),
    "density 4": ("#aab7ca", None, 0, 0),
    "macro": ("#d4d4d4", "#606060", 1, 0),
    "core": (None, "#404040", 1, 0),
    "tap": ("#808080", "#808080", 1, 0),
    "wire": ("#000000", "#000000", 1, 0),
    "leaf": ("#b8784a", None, 0, 2),
    "leaf delay": ("#f7a1cf", None, 0, 2),
    "side delay": ("#e7298a", "#000000", 1, 5),
    "gate": ("#f0c000", "#604800", 1, 4),
    "gate copy": ("#ff7f00", "#000000", 1, 5),
    "region": ("#984ea3", "#000000", 1, 5),
    "tap buffer": ("#4daf4a", "#000000", 1, 4),
    "trunk": ("#000000", "#000000", 1, 6),
    "pin stage": ("#00c8e0", "#000000", 1, 6),
    "func_hi": ("#e41a1c", "#e41a1c", 2, 5),
    "func_lo": ("#1f5fb0", "#1f5fb0", 2, 5),
    "shift": ("#2ca02c", "#2ca02c", 2, 5),
    "text": ("#000000", None, 0, 0),
}
layer = {name: layout.layer(number + 1, 0) for number, name in enumerate(STYLES)}


def add(cell, name, shape):
    cell.shapes(layer[name]).insert(shape)


def marker(cell, name, point, pixels=None):
    half = (pixels or STYLES[name][3]) * mark / 2
    add(cell, name, kdb.DBox(point.x - half, point.y - half, point.x + half, point.y + half))


# placement density
# Cell area per bin of about two pixels, drawn in four shades.
bin_size = max(1.0, 2 * pixel)
columns = max(1, math.ceil(core.width() / bin_size))
rows = max(1, math.ceil(core.height() / bin_size))
centre_array = numpy.array(centres).reshape(-1, 2)
occupied, x_edges, y_edges = numpy.histogram2d(
    centre_array[:, 0], centre_array[:, 1], bins=[columns, rows],
    range=[[core.left, core.left + columns * bin_size], [core.bottom, core.bottom + rows * bin_size]],
    weights=numpy.array(areas))
level = numpy.digitize(occupied / bin_size ** 2, [0.1, 0.3, 0.5, 0.7])
for shade in range(1, 5):
    region = kdb.Region()
    for column, row in zip(*numpy.nonzero(level == shade)):
        region.insert(kdb.DBox(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1]).to_itype(layout.dbu))
    drawing.shapes(layer[f"density {shade}"]).insert(region.merged())

for box in macros:
    add(drawing, "macro", box)
add(drawing, "core", core)

# trunk
line = 1.5 * mark
# Wires thinner than the line are drawn as the line along their middle.
for box in wire_boxes:
    middle = box.center()
    if box.width() >= box.height():
        ends = [kdb.DPoint(box.left, middle.y), kdb.DPoint(box.right, middle.y)]
    else:
        ends = [kdb.DPoint(middle.x, box.bottom), kdb.DPoint(middle.x, box.top)]
    add(drawing, "wire", kdb.DPath(ends, max(line, min(box.width(), box.height()))))
for style, start, end in fly_lines:
    add(drawing, style, kdb.DPath([start, end], line if style == "wire" else mark))
for kind in ["leaf", "leaf delay", "side delay", "gate", "gate copy", "tap buffer", "region", "trunk", "pin stage"]:
    for point in marks[kind]:
        marker(drawing, kind, point)

# worst paths through their cells, a large box at the start and a small one at the end
# Each mode's line is narrower than the one before, so that a path shared by two
# modes shows both colours.
line_width = {"wire": line, "tap": mark}
for number, (mode, record) in enumerate(worst.items()):
    line_width[mode] = (4 - 1.2 * number) * mark
    points = []
    for pin in record["pins"]:
        point = location(pin["inst"], pin["pin"])
        if point is not None and (not points or point != points[-1]):
            points.append(point)
    record["points"] = points
    if not points:
        continue
    if len(points) > 1:
        add(drawing, mode, kdb.DPath(points, line_width[mode]))
    marker(drawing, mode, points[0], 11)
    marker(drawing, mode, points[-1], 5)

# legend below the block
text_height = 10 * pixel
generator = kdb.TextGenerator.default_generator()
legend = []
for kind, label in [("trunk", "trunk buffer"), ("region", "region buffer"), ("tap buffer", "tap buffer"),
                    ("gate copy", "clock gate copy"),
                    ("gate", "clock gate"), ("leaf", "leaf buffer"), ("leaf delay", "leaf delay"),
                    ("side delay", "side delay"),
                    ("pin stage", "pin stage"), ("macro", "macro"), ("density 3", "cells")]:
    count = len(marks[kind]) if kind in marks else len(macros) if kind == "macro" else len(centres)
    legend.append((kind, f"{label} {count}"))
if routed:
    legend.append(("wire", "trunk wires"))
elif fly_lines:
    legend.append(("wire", "trunk, driver to load"))
    legend.append(("tap", "tap to load"))
for mode, record in worst.items():
    legend.append((mode, f"{mode.upper()} {record['slack']:+.1f} ps"))


def lettering(text):
    return generator.text(text, layout.dbu, text_height / generator.dheight())


def write(polygons, x, y):
    top.shapes(layer["text"]).insert(polygons.moved(kdb.DVector(x, y).to_itype(layout.dbu)))


row_height = 16 * pixel
x = 6 * pixel
y = -row_height
title = database_file.name
if worst:
    title += ": worst setup path of each mode at SS, large box at its start"
if rotated:
    title += ", north to the right"
for word in title.split():
    polygons = lettering(word)
    width = polygons.bbox().width() * layout.dbu
    if x + width > length:
        x = 6 * pixel
        y -= row_height
    write(polygons, x, y)
    x += width + 0.6 * text_height
x = 6 * pixel
y -= row_height
for kind, label in legend:
    polygons = lettering(label)
    width = 12 * pixel + polygons.bbox().width() * layout.dbu
    if x + width > length:
        x = 6 * pixel
        y -= row_height
    swatch = kdb.DPoint(x + 4 * pixel, y + text_height / 2)
    if kind in line_width:
        add(top, kind, kdb.DPath([swatch - kdb.DVector(4 * pixel, 0), swatch + kdb.DVector(4 * pixel, 0)],
                                 line_width[kind]))
    elif kind in ("macro", "density 3"):
        add(top, kind, kdb.DBox(swatch.x - 4 * pixel, swatch.y - 3 * pixel, swatch.x + 4 * pixel, swatch.y + 3 * pixel))
    else:
        marker(top, kind, swatch)
    write(polygons, x + 12 * pixel, y)
    x += width + 14 * pixel
canvas = kdb.DBox(0, y - 6 * pixel, length, breadth)

# picture
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (fill, frame, width, size) in STYLES.items():
    properties = klay.LayerProperties()
    properties.source = f"{list(STYLES).index(name) + 1}/0@1"
    properties.fill_color = int((fill or frame).lstrip("#"), 16)
    properties.frame_color = int((frame or fill).lstrip("#"), 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = round(canvas.height() * scale)
view.save_image_with_options(arguments.picture, arguments.width, height, 0, 2, 0, canvas, False)

# paths text
with open(paths_file, "w") as text:
    text.write(f"Generated by flow/layout_picture.py from {database_file.name}: worst setup path of each mode at SS\n")
    for mode, record in worst.items():
        cells = {pin["inst"] for pin in record["pins"] if pin["inst"]}
        distance = sum(a.distance(b) for a, b in zip(record["points"], record["points"][1:]))
        text.write(f"\n{mode.upper()}: slack {record['slack']:+.1f} ps, clocks {record['clocks'][0]}, "
                   f"parasitics {record['parasitics'][0]}\n")
        text.write(f"  start {record['start'][0]} ({record['start'][1]})\n")
        text.write(f"  end   {record['end'][0]} ({record['end'][1]})\n")
        text.write(f"  {len(cells)} cells, {distance:.0f} um from cell to cell\n")
        text.write("  arrival ps  cell or port  master  x um  y um\n")
        stops = []
        for pin in record["pins"]:
            name = pin["inst"] or pin["pin"]
            if stops and stops[-1][1] == name:
                stops[-1][0] = pin["arrival"]
            else:
                stops.append([pin["arrival"], name, pin])
        for arrival, name, pin in stops:
            point = location(pin["inst"], pin["pin"])
            where = f"{point.x:7.1f} {point.y:7.1f}" if point else "      -       -"
            text.write(f"  {arrival:9.1f}  {name}  {pin['master']}  {where}\n")

print(f"{arguments.picture}: {arguments.width} x {height} px, {scale:.2f} px/um"
      f"{', turned a quarter clockwise' if rotated else ''}, trunk {'wires' if routed else 'driver to load'}")
slacks = ", ".join(f"{mode} {record['slack']:+.1f} ps" for mode, record in worst.items())
print(f"{paths_file}: {slacks}")

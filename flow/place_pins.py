# Pin placement: FEQ and clocks mid-west, deframer and status east, scan south
import os
import re
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
scale = (core.yMax() - core.yMin()) / dbu / 590.0


def um(value):
    return int(round(value * dbu))


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


terms = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}


def take(pattern):
    names = sorted((name for name in terms if re.fullmatch(pattern, name)), key=bit_order)
    if not names:
        sys.exit(f"error: no port matches {pattern}")
    return names


def tracks(layer_name):
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "HORIZONTAL":
        return layer, grid.getGridY()
    return layer, grid.getGridX()


def on_track(grid, value):
    return min(grid, key=lambda track: abs(track - value))


def add_pin(name, layer, x1, y1, x2, y2):
    term = terms.pop(name)
    for pin in list(term.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(term)
    odb.dbBox.create(pin, layer, x1, y1, x2, y2)
    pin.setPlacementStatus("FIRM")


depth = um(0.24)
half = um(0.012)


def edge_column(names, side, centre, pitch):
    layer, grid = tracks(os.environ["PIN_LAYER_H"])
    start = centre - pitch * (len(names) - 1) / 2
    for index, name in enumerate(names):
        y = on_track(grid, um(start + index * pitch))
        if side == "west":
            add_pin(name, layer, die.xMin(), y - half, die.xMin() + depth, y + half)
        else:
            add_pin(name, layer, die.xMax() - depth, y - half, die.xMax(), y + half)


def edge_row(names, x_from, x_to):
    layer, grid = tracks(os.environ["PIN_LAYER_V"])
    pitch = (x_to - x_from) / len(names)
    for index, name in enumerate(names):
        x = on_track(grid, um(x_from + (index + 0.5) * pitch))
        add_pin(name, layer, x - half, die.yMin(), x + half, die.yMin() + depth)


# west: FEQ bus around the clocks and resets
feq_data = take(r"feq_data\[\d+\]")
west = (feq_data[:24] + take(r"feq_valid") + take(r"feq_ready")
        + take(r"clk_fe") + take(r"clk_hi") + take(r"clk_sys") + take(r"clk_scan")
        + take(r"rst_fe_n") + take(r"rst_core_n") + take(r"rst_sys_n") + feq_data[24:])
edge_column(west, "west", core.yMin() / dbu + 290 * scale, 0.48)

# east: deframer and status, below the east macro column
east = (take(r"dfr_valid") + take(r"dfr_ready") + take(r"dfr_cw_start") + take(r"dfr_uncorr")
        + take(r"dfr_data\[\d+\]") + take(r"sts_rate_hi") + take(r"sts_cfg_err"))
edge_column(east, "east", core.yMin() / dbu + 191 * scale, 0.96)

# south: scan, one chain's input and output side by side
south = take(r"test_mode") + take(r"scan_en")
for chain in range(len(take(r"scan_in\[\d+\]"))):
    south += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
edge_row(south, core.xMin() / dbu, core.xMax() / dbu)

if terms:
    sys.exit("error: ports without a side: " + " ".join(sorted(terms)))

odb.write_db(database, target)

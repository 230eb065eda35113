# Macro placement by band, following the data flow from north to south
import fnmatch
import os
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

channel = float(os.environ["MACRO_CHANNEL_UM"])
halo = float(os.environ["MACRO_HALO_UM"])
scale = (core.yMax() - core.yMin()) / dbu / 590.0


def um(value):
    return int(round(value * dbu))


# macro groups, found by master and instance name
groups = {
    "tone_table": ("fakeram7_2048x39", "*tone_table*"),
    "deinterleaver": ("fakeram7_2048x39", "*deinterleav*"),
    "stage1_survivor": ("fakeregfile_64x64", "*stage1*"),
    "stage2_survivor": ("fakeregfile_64x64", "*stage2*"),
    "tone_window": ("fakeregfile_128x64", "*"),
    "codeword": ("fakeram7_256x32", "*"),
}
expected = {"tone_table": 4, "deinterleaver": 4, "stage1_survivor": 2,
            "stage2_survivor": 2, "tone_window": 2, "codeword": 2}

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
found = {}
for name, (master, pattern) in groups.items():
    found[name] = sorted(
        (inst for inst in macros
         if inst.getMaster().getName() == master and fnmatch.fnmatch(inst.getName(), pattern)),
        key=lambda inst: inst.getName())
    if len(found[name]) != expected[name]:
        sys.exit(f"error: {len(found[name])} macros for {name}, expected {expected[name]}: "
                 + " ".join(inst.getName() for inst in found[name]))
placed = [inst for group in found.values() for inst in group]
if len(set(placed)) != len(macros):
    sys.exit("error: macros left out or matched twice: "
             + " ".join(inst.getName() for inst in macros if placed.count(inst) != 1))


# Signal pins are on M4 at the west edge, so the y origin is snapped to put
# them on the M4 track grid in either orientation.
track_pitch = um(0.048)
track_offset = um(0.012)
pin_offset = {}
for inst in macros:
    master = inst.getMaster()
    if master.getName() in pin_offset:
        continue
    clock = next(mterm for mterm in master.getMTerms()
                 if mterm.getName() in ("clk", "rclk"))
    box = clock.getBBox()
    pin_offset[master.getName()] = (box.yMin() + box.yMax()) // 2


def snap_y(inst, y, orient, upward):
    master = inst.getMaster()
    pin = pin_offset[master.getName()]
    if orient == "MX":
        pin = master.getHeight() - pin
    remainder = (y + pin - track_offset) % track_pitch
    if remainder == 0:
        return y
    return y + track_pitch - remainder if upward else y - remainder


def snap_x(x):
    site = um(0.054)
    return (x // site) * site


def place(inst, x, y, orient, upward=True):
    y = snap_y(inst, y, orient, upward)
    inst.setOrient(orient)
    inst.setLocation(snap_x(x), y)
    inst.setPlacementStatus("FIRM")
    inst.setHalo(um(halo), um(halo), um(halo), um(halo), False)
    box = inst.getBBox()
    print(f"{inst.getName():60s} {inst.getMaster().getName():20s} {orient:3s} "
          f"x {box.xMin() / dbu:8.3f} {box.xMax() / dbu:8.3f}  y {box.yMin() / dbu:8.3f} {box.yMax() / dbu:8.3f}")


# big macros: a row in the north and one in the south, pins facing west channels
big = found["tone_table"][0].getMaster()
big_width = big.getWidth()
big_height = big.getHeight()
core_width = core.xMax() - core.xMin()
gap = (core_width - 4 * big_width) // 4
if gap < um(channel):
    sys.exit(f"error: channels of {gap / dbu:.2f} um west of the big macros, need {channel}")
columns = [core.xMin() + gap + index * (big_width + gap) for index in range(4)]

# The north row is mirrored so that clock and address pins face the middle.
for inst, x in zip(found["tone_table"], columns):
    place(inst, x, core.yMax() - big_height, "MX", upward=False)
for inst, x in zip(found["deinterleaver"], columns):
    place(inst, x, core.yMin(), "R0")

# east column, south to north: stage-2 survivors, tone window, stage-1 survivors
y = core.yMin() + um(215 * scale)
for name in ("stage2_survivor", "tone_window", "stage1_survivor"):
    for inst in found[name]:
        master = inst.getMaster()
        place(inst, core.xMax() - master.getWidth(), y, "R0")
        y = inst.getBBox().yMax()
    y += um(2 * halo)
if y > core.yMax() - big_height - um(halo):
    sys.exit("error: the east column reaches the north row")

# codeword buffers above the deinterleaver, west of the deframer pins
for inst, column in zip(found["codeword"], columns[1:3]):
    master = inst.getMaster()
    x = column + (big_width - master.getWidth()) // 2
    place(inst, x, core.yMin() + big_height + um(2 * halo + 2), "R0")

odb.write_db(database, target)

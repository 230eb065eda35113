# Cell counts by type and Vt, the SLVT share and the core utilization
import argparse
import collections
import json
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--floorplan", help="2_1_floorplan.json, for the utilization of the synthesized cells")
parser.add_argument("--max-slvt-pct", type=float, default=25.0)
parser.add_argument("--max-utilization-pct", type=float, default=70.0)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu / dbu

flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
by_vt = collections.Counter()
by_kind = collections.Counter()
area = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    size = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        by_kind["macro"] += 1
        area["macro"] += size
        continue
    cell, _, vt = master.getName().partition("_ASAP7_75t_")
    if master.getType() == "CORE_SPACER":
        kind = "filler"
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        kind = "tap"
    elif cell.startswith(("DFF", "SDF", "ASYNC")):
        kind = "flop"
    elif cell.startswith("ICG"):
        kind = "clock gate"
    elif cell.startswith(("BUF", "HB", "INV", "CKINV")):
        kind = "buffer or inverter"
    elif cell.startswith(("TIE", "FILL", "DECAP")):
        kind = "tie or decap"
    else:
        kind = "logic"
    by_kind[kind] += 1
    area[kind] += size
    if kind not in ("tap", "filler"):
        by_vt[flavours.get(vt, vt)] += 1

cells = sum(by_vt.values())
print(f"{'kind':20s} {'cells':>8s} {'area um2':>10s}")
for kind, count in sorted(by_kind.items(), key=lambda item: -item[1]):
    print(f"{kind:20s} {count:8d} {area[kind]:10.1f}")
print(f"{'Vt':20s} {'cells':>8s} {'share':>10s}")
for vt, count in sorted(by_vt.items()):
    print(f"{vt:20s} {count:8d} {100 * count / cells:9.1f}%")

standard_area = sum(size for kind, size in area.items() if kind not in ("macro", "filler"))
utilization = 100 * (standard_area + area['macro']) / core_area
print(f"core {core_area:.0f} um2, utilization {utilization:.1f}% with taps and every added cell, fillers left out")
if arguments.floorplan:
    with open(arguments.floorplan) as record:
        plan = json.load(record)
    print(f"utilization of the synthesized cells and macros "
          f"{100 * (plan['cell_area_um2'] + plan['macro_area_um2']) / core_area:.1f}%")

share = 100 * by_vt["SLVT"] / cells if cells else 0.0
print(f"SLVT share {share:.1f}%, limit {arguments.max_slvt_pct}%")
print(f"utilization {utilization:.1f}%, limit {arguments.max_utilization_pct}%")
misses = []
if not cells:
    misses.append("no standard cells")
if share > arguments.max_slvt_pct:
    misses.append(f"SLVT share {share:.1f}% is over {arguments.max_slvt_pct}%")
if utilization > arguments.max_utilization_pct:
    misses.append(f"utilization {utilization:.1f}% is over {arguments.max_utilization_pct}%")
if misses:
    sys.exit("error: " + "; ".join(misses))

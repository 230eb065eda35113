# Scan flop swap: DFFHQN to SDFH of the same drive and Vt, select pins on scan_en
import os
import sys

import odb

source, target, no_scan_file = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

masters = {master.getName(): master for lib in database.getLibs() for master in lib.getMasters()}
flop_map = dict(pair.split(":") for pair in os.environ["SCAN_FLOP_MAP"].split())

# Synchronizer instances are listed by synthesis as module/instance.
with open(no_scan_file) as listing:
    no_scan = [line.strip().split("/", 1)[-1] + "." for line in listing if line.strip()]

scan_enable = block.findBTerm(os.environ["SCAN_ENABLE_PORT"])
if scan_enable is None:
    sys.exit("error: no scan enable port")
enable_net = scan_enable.getNet()
if enable_net is None:
    enable_net = odb.dbNet.create(block, scan_enable.getName())
    scan_enable.connect(enable_net)


def scan_twin(master):
    name = master.getName()
    cell, _, vt = name.partition("_ASAP7_75t_")
    if cell not in flop_map:
        return None
    return masters[f"{flop_map[cell]}_ASAP7_75t_{vt}"]


swapped = 0
kept = []
for inst in list(block.getInsts()):
    twin = scan_twin(inst.getMaster())
    if twin is None:
        continue
    name = inst.getName()
    if any(name.startswith(prefix) for prefix in no_scan):
        kept.append(name)
        continue

    # swapMaster needs equal pin lists, so the scan flop is a new instance
    # that takes over the old one's name and nets.
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    odb.dbInst.destroy(inst)
    flop = odb.dbInst.create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            flop.findITerm(pin).connect(net)
    flop.findITerm("SE").connect(enable_net)
    swapped += 1

# Inferred clock gates open in shift: their test enables go from the tie cell to scan_en.
gates = 0
for inst in block.getInsts():
    if inst.getMaster().getName() != os.environ["SCAN_GATE_MASTER"]:
        continue
    test_enable = inst.findITerm("SE")
    net = test_enable.getNet()
    if net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not all(driver.getInst().getMaster().getName().startswith("TIELO") for driver in drivers):
            continue
        test_enable.disconnect()
    test_enable.connect(enable_net)
    gates += 1

print(f"scan flops {swapped}, synchronizer flops kept {len(kept)}, clock gates on scan_en {gates}")
for name in kept:
    print(f"  kept {name}")
odb.write_db(database, target)

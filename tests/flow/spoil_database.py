# Copies of a database with one deliberate fault each, for the own checks' failure test
import sys

import odb

fault, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
die = block.getDieArea()

if fault == "pin_side":
    # feq_data[0] moved from the west edge to the east edge
    pin = next(iter(block.findBTerm("feq_data[0]").getBPins()))
    box = next(iter(pin.getBoxes()))
    layer, width, y = box.getTechLayer(), box.xMax() - box.xMin(), box.yMin()
    height = box.yMax() - box.yMin()
    odb.dbBox.destroy(box)
    odb.dbBox.create(pin, layer, die.xMax() - width, y, die.xMax(), y + height)
elif fault == "macro_orientation":
    # a tone table macro left upright
    inst = next(inst for inst in block.getInsts() if "tone_table" in inst.getName() and inst.getMaster().isBlock())
    box = inst.getBBox()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setLocation(box.xMin(), box.yMin())
    inst.setPlacementStatus("FIRM")
elif fault == "scan_chain":
    # one scan flop taken out of its chain
    flop = next(inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("SDFH") and inst.findITerm("SI").getNet() is not None)
    flop.findITerm("SI").disconnect()
elif fault == "lockup_bypass":
    # the flop behind a lock-up latch fed straight from the flop ahead of it
    latch = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DLL"))
    for iterm in list(latch.findITerm("Q").getNet().getITerms()):
        if iterm.isInputSignal():
            iterm.disconnect()
            iterm.connect(latch.findITerm("D").getNet())
elif fault == "supply":
    # one cell's power pin left off the grid
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    inst.findITerm("VDD").disconnect()
elif fault == "slvt":
    # a third of the logic cells moved to SLVT
    masters = {master.getName(): master for lib in database.getLibs() for master in lib.getMasters()}
    for index, inst in enumerate(list(block.getInsts())):
        name = inst.getMaster().getName()
        if index % 3 == 0 and name.endswith("_ASAP7_75t_R") and name.replace("_75t_R", "_75t_SL") in masters:
            inst.swapMaster(masters[name.replace("_75t_R", "_75t_SL")])
elif fault == "outline":
    # die one site column wider than the fixed outline
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 54, die.yMax()))
else:
    sys.exit(f"error: unknown fault {fault}")

odb.write_db(database, target)

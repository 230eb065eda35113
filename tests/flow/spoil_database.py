# Copies of a database with one deliberate fault each, for the own checks' failure test
import sys

import odb

fault, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
die = block.getDieArea()


def tree_of(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None or net.getName() in ("clk", "clk_in", "clk_out"):
            break
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        cell = driver.getInst()
        net = cell.findITerm("CLK" if cell.getMaster().getName().startswith("ICG") else "A").getNet()
    return net.getName() if net is not None else None


def crossing():
    """A flop and the next flop of its chain, on another clock tree."""
    for flop in block.getInsts():
        if not flop.getMaster().getName().startswith("SDFH") or flop.findITerm("SI").getNet() is None:
            continue
        driver = next((iterm for iterm in flop.findITerm("SI").getNet().getITerms() if iterm.isOutputSignal()), None)
        if driver is None or driver.getMTerm().getName() != "QN":
            continue
        before = driver.getInst()
        if tree_of(before) != tree_of(flop) and before.findITerm("SI").getNet() is not None \
                and any(iterm.getMTerm().getName() == "SI" for iterm in flop.findITerm("QN").getNet().getITerms()):
            return before, flop
    sys.exit("error: no scan chain passes from one clock tree to another")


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
elif fault == "no_chain":
    # every scan input cut from its chain
    for term in block.getBTerms():
        if term.getName().startswith("scan_in["):
            term.disconnect()
elif fault == "tree_revisit":
    # the two flops at a crossing between trees swapped, so the chain goes back into the tree it left
    before, after = crossing()
    ahead = before.findITerm("SI").getNet()
    between = after.findITerm("SI").getNet()
    behind = next(iterm for iterm in after.findITerm("QN").getNet().getITerms() if iterm.getMTerm().getName() == "SI")
    leaving = behind.getNet()
    for iterm in (before.findITerm("SI"), after.findITerm("SI"), behind):
        iterm.disconnect()
    after.findITerm("SI").connect(ahead)
    before.findITerm("SI").connect(leaving)
    behind.connect(between)
elif fault == "chain_latch":
    # a latch at a crossing between trees, clocked on the tree the chain leaves
    before, after = crossing()
    latch = odb.dbInst.create(block, database.findMaster("DLLx1_ASAP7_75t_L"), "spoiled_latch")
    latch.findITerm("D").connect(after.findITerm("SI").getNet())
    latch.findITerm("CLK").connect(before.findITerm("CLK").getNet())
    for pin in ("VDD", "VSS"):
        latch.findITerm(pin).connect(block.findNet(pin))
    latch.setLocation(*before.getLocation())
    latch.setPlacementStatus("PLACED")
    after.findITerm("SI").disconnect()
    after.findITerm("SI").connect(odb.dbNet.create(block, "spoiled_latch_q"))
    latch.findITerm("Q").connect(after.findITerm("SI").getNet())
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

# Scan chains stitched by location: one vertical strip of flops per chain,
# up its west half and down its east half, with its ports on the south edge.
# Within a strip the flops of each clock tree follow one another.
import os
import sys

import odb

source, target, listing = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
chains = int(os.environ["SCAN_CHAINS"])
buffer_master = database.findMaster(os.environ["SCAN_PORT_BUFFER"])
if buffer_master is None:
    sys.exit(f"error: the scan port buffer {os.environ['SCAN_PORT_BUFFER']} is not in the libraries")

flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
if len(flops) < chains:
    sys.exit(f"error: {len(flops)} scan flops for {chains} chains")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# clock trees
# In shift the core tree and both side trees run on clk_scan and are balanced
# to one insertion, so a hop from one tree into another is an ordinary
# flop-to-flop path, timed in SHIFT and given its hold by repair. No lock-up
# latch goes there, because its falling edge came out as the core tree's latest
# sink. Each tree's flops still stay together, so that a chain crosses between
# trees as few times as possible.
TREES = ("clk", "clk_in", "clk_out")


def tree_of(flop):
    net = flop.findITerm("CLK").getNet()
    seen = set()
    while net is not None and net.getName() not in TREES and net.getId() not in seen:
        seen.add(net.getId())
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
        return None, "no net" if net is None else net.getName()
    return net.getName(), None


trees = {}
lost = []
for flop in flops:
    tree, stop = tree_of(flop)
    if tree is None:
        lost.append(f"{flop.getName()} (stops at {stop})")
    trees[flop.getName()] = tree
if lost:
    sys.exit(f"error: the clock of {len(lost)} scan flops reaches none of {', '.join(TREES)}, such as {lost[0]}")

flops.sort(key=lambda inst: (centre(inst)[0], inst.getName()))
strips = [flops[len(flops) * index // chains:len(flops) * (index + 1) // chains] for index in range(chains)]


def port_net(name):
    term = block.findBTerm(name)
    net = term.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        term.connect(net)
    return term, net


def supply(inst):
    for pin in ("VDD", "VSS"):
        inst.findITerm(pin).connect(block.findNet(pin))


def port_buffer(name, input_net, output_net, term):
    buffer = odb.dbInst.create(block, buffer_master, f"scan_port_buffer_{name.replace('[', '_').replace(']', '')}")
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("Y").connect(output_net)
    supply(buffer)
    pin = term.getBBox()
    core = block.getCoreArea()
    buffer.setLocation(max(core.xMin(), min(pin.xMin(), core.xMax() - buffer_master.getWidth())), core.yMin())
    buffer.setPlacementStatus("PLACED")
    return buffer


def output_of(net):
    if net is None:
        return None
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def net_of(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        iterm.connect(net)
    return net


ties = set()
crossings = []
with open(listing, "w") as out:
    for index, strip in enumerate(strips):
        middle = sorted(centre(inst)[0] for inst in strip)[len(strip) // 2]
        west = sorted((inst for inst in strip if centre(inst)[0] < middle), key=lambda inst: centre(inst)[1])
        east = sorted((inst for inst in strip if centre(inst)[0] >= middle), key=lambda inst: -centre(inst)[1])
        # The sort is stable, so each tree keeps the location order.
        order = sorted(west + east, key=lambda inst: TREES.index(trees[inst.getName()]))

        # chain input
        scan_in, in_net = port_net(f"scan_in[{index}]")
        first_net = odb.dbNet.create(block, f"scan_chain_{index}_in")
        port_buffer(f"scan_in[{index}]", in_net, first_net, scan_in)
        order[0].findITerm("SI").connect(first_net)

        # Each flop shifts from the QN of the one before, so the chain inverts once
        # per flop.
        for previous, flop in zip(order, order[1:]):
            flop.findITerm("SI").connect(net_of(previous.findITerm("QN"), f"scan_chain_{index}_{previous.getId()}"))
        crossings.append(sum(trees[a.getName()] != trees[b.getName()] for a, b in zip(order, order[1:])))
        last_net = net_of(order[-1].findITerm("QN"), f"scan_chain_{index}_last")

        # Synthesis drives each scan output from a tie cell, most often through a
        # buffer, which is kept as the port buffer.
        scan_out = block.findBTerm(f"scan_out[{index}]")
        driver = output_of(scan_out.getNet())
        if driver is not None and driver.getInst().getMaster().getName().startswith("BUF") \
                and len(list(scan_out.getNet().getITerms())) == 1:
            tied = driver.getInst().findITerm("A")
            ties.add(output_of(tied.getNet()).getInst())
            tied.disconnect()
            tied.connect(last_net)
        else:
            if driver is not None:
                ties.add(driver.getInst())
            old_net = scan_out.getNet()
            scan_out.disconnect()
            # Buffer removal can leave the tie net named after this port, and a
            # netlist writer would then join the two again.
            if old_net is not None and old_net.getName() == scan_out.getName():
                old_net.rename(f"scan_tie_{index}")
            out_net = odb.dbNet.create(block, f"scan_chain_{index}_out")
            scan_out.connect(out_net)
            port_buffer(f"scan_out[{index}]", last_net, out_net, scan_out)

        out.write(f"chain {index} scan_in[{index}] scan_out[{index}] flops {len(order)} inversions {len(order)}\n")
        for flop in order:
            out.write(f"  {flop.getName()}\n")

# tie cells left without loads
for tie in ties:
    output = next(iterm for iterm in tie.getITerms() if iterm.isOutputSignal())
    net = output.getNet()
    if net is not None and not net.getBTerms() and not any(iterm.isInputSignal() for iterm in net.getITerms()):
        odb.dbInst.destroy(tie)
        odb.dbNet.destroy(net)

lengths = [len(strip) for strip in strips]
print(f"{len(flops)} scan flops in {chains} chains of {min(lengths)} to {max(lengths)}")
for tree in TREES:
    print(f"  {sum(1 for name in trees if trees[name] == tree)} on the tree of {tree}")
print(f"{sum(crossings)} crossings between trees"
      + "".join(f", chain {index}: {count}" for index, count in enumerate(crossings) if count))
odb.write_db(database, target)

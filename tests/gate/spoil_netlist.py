#!/usr/bin/env python3
"""Copy of a netlist with one fault, for the failure runs of the gate-level checks."""
import argparse
import re

import gatesim
import scan_shift

FAULTS = ("chain_cut", "scan_enable", "crossing_swapped", "output_x", "hi_chain_reset", "glitch", "hi_never_enabled",
          "enables_swapped", "hold_late")


def rewire(text, instance, pin, net):
    name = re.escape("\\" + instance + " ") if not re.fullmatch(r"\w+", instance) else re.escape(instance) + r"\s"
    header = re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, re.M)
    if header is None:
        raise gatesim.CheckError(f"no instance {instance}")
    end = text.index(");", header.end())
    if net.startswith("\\"):
        net += " "
    block, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\s]+)?\s*\)" % pin, lambda _: f".{pin}({net})",
                           text[header.start():end])
    if count != 1:
        raise gatesim.CheckError(f"{instance} has {count} pins {pin}")
    return text[:header.start()] + block + text[end:]


def middle_flop(chains, index):
    flops = chains[index]["flops"]
    return flops[len(flops) // 2]


def clock_root(cells, drivers, flop):
    """First cell above a flop's clock pin that is not a buffer or a clock gate: the OR or a side mux."""
    net = gatesim.pin_net(cells, flop, "CLK")
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net
        name, master, pin = driver
        if master == "assign":
            net = pin
        elif master.startswith(("BUF", "HB")):
            net = gatesim.pin_net(cells, name, "A")
        elif master.startswith("ICG"):
            net = gatesim.pin_net(cells, name, "CLK")
        else:
            return name
    raise gatesim.CheckError(f"buffer loop above {flop}")


def crossing(chains, text):
    """Two neighbours of a chain on different clock trees, with a flop after them."""
    cells = gatesim.instances(text)
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    drivers = scan_shift.drivers_of(cells, aliases)
    for chain in chains:
        flops = chain["flops"]
        for position in range(1, len(flops) - 1):
            before, after = flops[position - 1], flops[position]
            if clock_root(cells, drivers, before) != clock_root(cells, drivers, after):
                return cells, before, after, flops[position + 1]
    raise gatesim.CheckError("no chain passes from one clock tree to another")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--chains", default=f"{gatesim.ROOT}/build/hillerod_sdm/scan_chains.txt")
    args = parser.parse_args()
    text = gatesim.read_netlist(args.source)

    if args.fault == "chain_cut":
        flop = middle_flop(scan_shift.read_chains(args.chains), 5)
        text = rewire(text, flop, "SI", "1'b0")
    elif args.fault == "scan_enable":
        # The chain stays wired as listed, so only the simulation can see this one.
        flop = middle_flop(scan_shift.read_chains(args.chains), 9)
        text = rewire(text, flop, "SE", "1'b0")
    elif args.fault == "crossing_swapped":
        # The two flops where a chain changes trees swap places. Length and polarity
        # stay, so the shift passes and only the static trace can see this one.
        cells, before, after, behind = crossing(scan_shift.read_chains(args.chains), text)
        ahead, between, leaving = (gatesim.pin_net(cells, flop, "SI") for flop in (before, after, behind))
        text = rewire(rewire(rewire(text, after, "SI", ahead), before, "SI", leaving), behind, "SI", between)
    elif args.fault == "output_x":
        flop = "u_clock_control.u_rate_sync.q$_DFF_P_"
        text = rewire(text, flop, "QN", "spoiled_open")
    elif args.fault == "hi_chain_reset":
        cells = gatesim.instances(text)
        for flop in ("u_clock_control.hi_chain$_DFF_PN0_", "u_clock_control.hi_enable$_DFF_PN0_"):
            text = rewire(text, flop, "RESETN", gatesim.pin_net(cells, flop, "SETN"))
    elif args.fault == "glitch":
        text = rewire(text, "u_clock_control.u_core_or.u_cell", "B", "clk_sys")
    elif args.fault == "hi_never_enabled":
        text = rewire(text, "u_clock_control.hi_enable$_DFF_PN0_", "D", "1'b0")
    elif args.fault == "hold_late":
        # The controller's copy of the hi enable comes from sts_rate_hi, two clk_sys flops later, and its
        # copy of the sys enable follows the inverted hi copy through two more core flops. The gates
        # switch as before, and the hold drops two or more new-source edges late in both directions.
        cells = gatesim.instances(text)
        hi_first = gatesim.find_instance(cells, "u_clock_control.u_enable_sync.first[1]$")
        sys_first = gatesim.find_instance(cells, "u_clock_control.u_enable_sync.first[0]$")
        hi_core = gatesim.find_instance(cells, "u_clock_control.u_enable_sync.q[1]$")
        text = rewire(rewire(text, hi_first, "D", "sts_rate_hi"), sys_first, "D", gatesim.pin_net(cells, hi_core, "QN"))
    else:
        cells = gatesim.instances(text)
        hi_gate, sys_gate = "u_clock_control.u_hi_gate.u_cell", "u_clock_control.u_sys_gate.u_cell"
        hi_enable, sys_enable = gatesim.pin_net(cells, hi_gate, "ENA"), gatesim.pin_net(cells, sys_gate, "ENA")
        text = rewire(rewire(text, hi_gate, "ENA", sys_enable), sys_gate, "ENA", hi_enable)
    with open(args.target, "w") as out:
        out.write(text)
    print(f"{args.fault}: {args.target}")


if __name__ == "__main__":
    try:
        main()
    except gatesim.CheckError as error:
        raise SystemExit(f"error: {error}")

#!/usr/bin/env python3
"""Copy of a netlist with one fault, for the failure runs of the gate-level checks."""
import argparse
import re

import gatesim
import scan_shift

FAULTS = ("chain_cut", "scan_enable", "lockup_closed", "output_x", "hi_chain_reset", "glitch", "hi_never_enabled",
          "enables_swapped")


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
    elif args.fault == "lockup_closed":
        # The latch stays where the listing has it, so only the simulation can see this one.
        chains = scan_shift.read_chains(args.chains)
        latch = next((names[0] for chain in chains for names in chain["latches"].values()), None)
        if latch is None:
            raise gatesim.CheckError(f"{args.chains} lists no lock-up latch")
        text = rewire(text, latch, "CLK", "1'b1")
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

#!/usr/bin/env python3
"""Scan shift through every chain of a hillerod_sdm netlist."""
import argparse
import os
import random
import re

import gatesim

CHECK = "gate-scan"
SPARE_CYCLES = 256


def read_chains(path):
    chains = []
    with open(path) as listing:
        for line in listing:
            header = re.match(r"chain (\d+) (\S+) (\S+) flops (\d+) inversions (\d+)", line)
            words = line.split()
            if header:
                index, port_in, port_out, length, inversions = header.groups()
                chains.append({"index": int(index), "in": port_in, "out": port_out, "length": int(length),
                               "inversions": int(inversions), "flops": []})
            elif not words or words[0].startswith("#") or not chains:
                continue
            elif len(words) == 1:
                chains[-1]["flops"].append(words[0].replace("\\", ""))
            else:
                raise gatesim.CheckError(f"{path}: unreadable line '{line.strip()}'")
    if len(chains) != 16:
        raise gatesim.CheckError(f"{path} lists {len(chains)} chains, expected 16")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise gatesim.CheckError(f"chain {chain['index']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


# static trace
# Each scan input is followed back through buffers and inverters to the flop or
# port that drives it, so the listing's order and polarity are checked before
# any simulation. A latch ends the trace, so a chain through one differs from
# the listing.
def drivers_of(cells, aliases):
    ports = gatesim.model_ports(gatesim.kit_models() + gatesim.own_models())
    drivers = {}
    for name, (master, pins) in cells.items():
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        outputs = {pin for pin, direction in ports.get(base, []) if direction == "output"}
        for pin, net in pins.items():
            if pin in outputs and net:
                drivers[net] = (name, master, pin)
    for target, source in aliases.items():
        drivers.setdefault(target, ("assign", "assign", source))
    return drivers


def trace_back(net, drivers, cells):
    inversions = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net, inversions
        name, master, pin = driver
        if master == "assign":
            net = pin
            continue
        if master.startswith(("BUF", "INV", "HB")) and "A" in cells[name][1]:
            inversions += master.startswith("INV")
            net = cells[name][1]["A"]
            continue
        # scan outputs pass an AND with test_mode, which is high in shift
        if master.startswith("AND2") and name.startswith("scan_port_gate_"):
            net = cells[name][1]["A"]
            continue
        return f"{name}.{pin}", inversions
    raise gatesim.CheckError(f"buffer loop behind {net}")


def check_order(chains, netlist_text):
    cells = gatesim.instances(netlist_text)
    aliases = {target.strip(): source.strip()
               for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", netlist_text, re.M)}
    drivers = drivers_of(cells, aliases)
    problems = []
    for chain in chains:
        expected = [chain["in"]] + [f"{flop}.QN" for flop in chain["flops"]]
        sinks = [(flop, cells.get(flop, (None, {}))[1].get("SI")) for flop in chain["flops"]]
        sinks.append((chain["out"], chain["out"]))
        extra = 0
        for (sink, net), source in zip(sinks, expected):
            if net is None:
                problems.append(f"chain {chain['index']}: {sink} is not a scan flop of the netlist")
                break
            found, inversions = trace_back(net, drivers, cells)
            extra += inversions
            if found != source:
                problems.append(f"chain {chain['index']}: {sink} shifts from {found}, listed after {source}")
                break
        chain["polarity"] = (chain["length"] + extra) % 2
        if chain["polarity"] != chain["inversions"] % 2:
            problems.append(f"chain {chain['index']}: {chain['inversions']} inversions listed, {chain['length'] + extra} found")
    return problems


# results
def fitting_shift(outputs, pattern, bit, last):
    for shift in range(last - 64):
        for polarity in (0, 1):
            edges = [k for k in range(max(shift, 1), last + 1) if k - shift < len(pattern)]
            if all(outputs.get(k, "x" * 16)[bit] == str(int(pattern[k - shift][bit]) ^ polarity) for k in edges):
                return shift, polarity
    return None


def judge(chains, pattern, outputs, cycles):
    lines = []
    failed = 0
    for chain in chains:
        bit = chain["index"]
        length = chain["length"]
        wrong = [k for k in range(length, cycles + 1)
                 if outputs.get(k, "x" * 16)[bit] != str(int(pattern[k - length][bit]) ^ chain["polarity"])]
        if not wrong:
            lines.append(f"chain {bit:2d}: {length} flops, {cycles + 1 - length} bits out, pass")
            continue
        failed += 1
        seen = outputs.get(wrong[0], "?" * 16)[bit]
        fit = fitting_shift(outputs, pattern, bit, cycles)
        behaviour = f", output follows scan_in after {fit[0]} edges{' inverted' if fit[1] else ''}" if fit else ""
        lines.append(f"chain {bit:2d}: {length} flops, {len(wrong)} of {cycles + 1 - length} bits wrong, "
                     f"first at edge {wrong[0]} ({seen}){behaviour}, FAIL")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", default=os.path.join(gatesim.ROOT, "build", "hillerod_sdm", "scan_chains.txt"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    netlist = os.path.abspath(args.netlist)
    work = gatesim.work_dir("scan", netlist)

    chains = read_chains(args.chains)
    netlist_text = gatesim.read_netlist(netlist)
    problems = check_order(chains, netlist_text)
    for problem in problems:
        print(problem)

    # stimulus
    # Bit i of each word goes to scan_in[i]; words are applied before each rising edge.
    cycles = max(chain["length"] for chain in chains) + SPARE_CYCLES
    generator = random.Random(args.seed)
    pattern = [format(generator.getrandbits(16), "016b")[::-1] for _ in range(cycles)]
    stimulus = os.path.join(work, "stimulus")
    with open(stimulus + ".hex", "w") as out:
        out.writelines(f"{int(word[::-1], 2):04x}\n" for word in pattern)
    with open(stimulus + ".count", "w") as out:
        out.write(f"{cycles:x}\n")

    # build and run
    sources = gatesim.write_cell_map(netlist_text, os.path.join(work, "cell_map.v"))
    sources += gatesim.macro_models() + [netlist, os.path.join(gatesim.ROOT, "tests", "gate", "scan_shift_tb.sv")]
    if args.simulator == "verilator":
        binary, build_seconds = gatesim.verilator_build("gate_scan_tb", sources, os.path.join(work, "obj"),
                                                        os.path.join(work, "build.log"))
        command = [binary]
    else:
        binary = os.path.join(work, "scan.vvp")
        build_seconds = gatesim.icarus_build("gate_scan_tb", sources, binary, os.path.join(work, "build.log"))
        command = ["vvp", "-n", binary]
    code, text, run_seconds = gatesim.run(command + [f"+stimulus={stimulus}"], os.path.join(work, "run.log"), 1800)
    if code != 0 or "SHIFT DONE" not in text:
        raise gatesim.CheckError(f"simulation failed (exit {code}), see {work}/run.log")

    # The simulator prints scan_out[15] first.
    outputs = {int(cycle): bits[::-1].lower() for cycle, bits in re.findall(r"^OUT (\d+) ([01xzXZ]{16})$", text, re.M)}
    lines, failed = judge(chains, pattern, outputs, cycles)
    for line in lines:
        print(line)
    print(f"build {build_seconds:.0f} s, shift of {cycles} edges {run_seconds:.0f} s ({args.simulator})")
    passed = failed == 0 and not problems
    detail = f"{16 - failed} of 16 chains shift, {sum(chain['length'] for chain in chains)} flops"
    if problems:
        detail += f", {len(problems)} chains differ from {os.path.basename(args.chains)}"
    return gatesim.summary(CHECK, passed, detail)


if __name__ == "__main__":
    gatesim.main_guard(CHECK, main)

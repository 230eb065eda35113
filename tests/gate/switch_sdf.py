#!/usr/bin/env python3
"""Both rate switches of a hillerod_sdm netlist with SDF delays, in Icarus, at each corner."""
import argparse
import collections
import concurrent.futures
import os
import re

import gatesim
import timing_sim

CHECK = "gate-switch-sdf"
LIMIT_CYCLES = 8.0
# SS runs on the slow end of each delay triple, FF on the fast end.
PICKS = {"ss": "max", "ff": "min"}
CASE = "switch"
ROOT = "u_clock_control.u_core_or.u_cell"
RUN_SECONDS = 3600


# core clock tree
def connections(cells, library):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        cell = library.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if not net:
                continue
            if cell.direction(pin) == "output":
                drivers[net] = (name, pin)
            elif cell.direction(pin) == "input":
                loads[net].append((name, pin))
    return drivers, loads


def tree_root(cells, library, drivers, register):
    """The first cell upstream of a register's clock pin that is neither a
    buffer, an inverter nor a clock gate."""
    master, pins = cells[register]
    clock_pins = library[master].clock_pins()
    if len(clock_pins) != 1:
        raise gatesim.CheckError(f"{register} ({master}) has clock pins {clock_pins}")
    net = pins[clock_pins[0]]
    for _ in range(200):
        if net not in drivers:
            raise gatesim.CheckError(f"clock net {net} of {register} has no cell driving it")
        driver, output = drivers[net]
        cell = library[cells[driver][0]]
        follower = cell.follower()
        if follower:
            net = cells[driver][1][follower[0]]
        elif cell.clock_gate:
            net = cells[driver][1]["CLK"]
        else:
            return driver, output
    raise gatesim.CheckError(f"no tree root within 200 cells of {register}")


Leaf = collections.namedtuple("Leaf", "instance pin depth inverted gate clock_gate")


def clock_leaves(cells, library, loads, net):
    """Every clock pin that the net reaches through buffers, inverters and clock gates."""
    leaves = []
    frontier = [(net, 0, False, None)]
    while frontier:
        net, depth, inverted, gate = frontier.pop()
        for instance, pin in loads.get(net, []):
            cell = library[cells[instance][0]]
            follower = cell.follower()
            if cell.clock_gate and pin == "CLK":
                leaves.append(Leaf(instance, pin, depth + 1, inverted, gate, True))
                frontier.append((cells[instance][1].get("GCLK"), depth + 1, inverted, instance))
            elif follower and pin == follower[0]:
                output = cell.outputs()[0]
                frontier.append((cells[instance][1].get(output), depth + 1, inverted ^ follower[1], gate))
            elif pin in cell.clock_pins():
                leaves.append(Leaf(instance, pin, depth + 1, inverted, gate, False))
    return leaves


def pick_leaves(leaves, limits, register):
    """A few clock pins spread over the tree where the clock always runs: the
    rate flop, the shallowest and deepest free register, the register with the
    widest minimum pulse, the deepest clock gate and a register of the mode
    controller."""
    timed = sorted((leaf for leaf in leaves if leaf.gate is None and leaf in limits),
                   key=lambda leaf: (leaf.depth, leaf.instance))
    registers = [leaf for leaf in timed if not leaf.clock_gate]
    gates = [leaf for leaf in timed if leaf.clock_gate]
    widest = sorted(registers, key=lambda leaf: max(limits[leaf]))
    chosen = [leaf for leaf in timed if leaf.instance == register]
    chosen += registers[:1] + registers[-1:] + widest[-1:] + gates[-1:]
    chosen += [leaf for leaf in registers if leaf.instance.startswith("u_clock_control.")][:1]
    unique = []
    for leaf in chosen:
        if leaf not in unique:
            unique.append(leaf)
    return unique


# minimum pulse widths
def read_slews(path):
    slews = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            name, rise, fall = line.split()
            instance, _, pin = timing_sim.unescape(name).rpartition("/")
            slews[(instance, pin)] = max(float(rise), float(fall))
    if not slews:
        raise gatesim.CheckError(f"no clock pin slews in {path}")
    return slews


def pulse_limits(cells, library, leaves, slews):
    """High and low minimum pulse (ns) of every leaf with one in the Liberty."""
    limits = {}
    for leaf in leaves:
        cell = library[cells[leaf.instance][0]]
        if cell.pulse_widths(leaf.pin, 0.0) is None:
            continue
        if (leaf.instance, leaf.pin) not in slews:
            raise gatesim.CheckError(f"no slew for {leaf.instance}/{leaf.pin}")
        limits[leaf] = cell.pulse_widths(leaf.pin, slews[(leaf.instance, leaf.pin)])
    return limits


# netlist and SDF
def check_match(cells, library, types):
    """The SDF must come from the netlist's own database: the same timed
    instances with the same masters."""
    missing = [name for name, (master, _) in cells.items()
               if master in library and library[master].arcs and name not in types]
    changed = [name for name, kind in types.items() if cells[name][0] != kind]
    if missing or changed:
        example = (missing + changed)[0]
        raise gatesim.CheckError(f"SDF and netlist differ: {len(missing)} timed instances without delays, "
                                 f"{len(changed)} of another master (such as {example})")


# run and results
def write_probes(path, probes, names):
    with open(path, "w") as out:
        out.write("// Generated by tests/gate/switch_sdf.py: clock pins watched by the check\n")
        for index, probe in enumerate(probes):
            reference = "either_gated" if index == 0 else "probe_root"
            pin = f"gate_switch_sdf_tb.dut.{names[probe['instance']]}.{probe['pin']}"
            if index == 0:
                out.write(f"  wire probe_root = {pin};\n")
            out.write(f"  gate_clock_pulses #(.Index({index})) u_probe_{index} "
                      f"(.clock({pin}), .reference({reference}), .armed(armed));\n")


def evaluate(text, code, probes, limits):
    problems = []
    figures = {}
    if code != 0:
        problems.append(f"simulation exit {code}")
    sdf_errors = re.findall(r"^SDF (?:ERROR|WARNING).*$", text, re.M)
    if sdf_errors:
        problems.append(f"{len(sdf_errors)} SDF errors or warnings, first: {sdf_errors[0]}")
    for pattern in (r"^ERROR.*$", r"^STALLED.*$", r"^SWITCH ERROR.*$"):
        found = re.search(pattern, text, re.M)
        if found:
            problems.append(found.group(0))

    # switch times
    times = [(direction, float(cycles)) for direction, cycles in
             re.findall(r"^SWITCH to\s+(clk_hi|clk_sys): .*, hold dropped at [0-9.]+ ns, ([0-9.]+) clk_sys cycles$", text,
                        re.M)]
    for direction in ("clk_hi", "clk_sys"):
        found = [cycles for name, cycles in times if name == direction]
        if not found:
            problems.append(f"no switch to {direction} measured")
        else:
            figures[f"switch to {direction}"] = found
    slow = [f"{cycles:.2f} to {direction}" for direction, cycles in times if cycles > LIMIT_CYCLES]
    if slow:
        problems.append(f"switches over {LIMIT_CYCLES:.0f} clk_sys cycles: {', '.join(slow)}")
    rates = re.search(r"^RATES sts_rate_hi rose (\d+) of (\d+) and fell (\d+) of (\d+) times, (\d+) switches measured, "
                      r"(\d+) open$", text, re.M)
    if rates is None:
        problems.append("no rate summary")
    else:
        rose, rises, fell, falls, measured, still_open = map(int, rates.groups())
        if (rose, fell) != (rises, falls) or measured != rises + falls or still_open:
            problems.append(f"sts_rate_hi rose {rose} of {rises} and fell {fell} of {falls} times, "
                            f"{measured} switches measured, {still_open} open")

    # tones and bytes
    tones = re.search(r"^TONES in (\d+) of (\d+), deframer beats out (\d+) of (\d+) \((\d+) bytes\), (\d+) mismatches, "
                      r"(\d+) unknown$", text, re.M)
    if tones is None:
        problems.append("no tone and byte summary")
    else:
        tones_in, tones_expected, beats_out, beats_expected, bytes_out, mismatches, unknown = map(int, tones.groups())
        figures["tones"] = (tones_in, tones_expected)
        figures["bytes"] = (bytes_out, 4 * beats_expected)
        if tones_in != tones_expected or tones_expected == 0:
            problems.append(f"{tones_in} of {tones_expected} tones taken")
        if beats_out != beats_expected or mismatches or unknown:
            problems.append(f"{beats_out} of {beats_expected} deframer beats, {mismatches} mismatches, "
                            f"{unknown} unknown outputs")

    # pulse widths
    pulses = {int(index): values for index, *values in re.findall(
        r"^PULSE (\d+): (\d+) phases, shortest high ([0-9.e+]+) ns at [0-9.]+ ns, shortest low ([0-9.e+]+) ns at "
        r"[0-9.]+ ns, latency ([-0-9.]+) ns, (\d+) unknown$", text, re.M)}
    figures["pulses"] = []
    for index, probe in enumerate(probes):
        if index not in pulses:
            problems.append(f"no pulse figures for {probe['label']}")
            continue
        phases, high, low, latency, unknown = int(pulses[index][0]), *map(float, pulses[index][1:4]), \
            int(pulses[index][4])
        high_limit, low_limit = limits[index]
        figures["pulses"].append((probe["label"], high, low, high_limit, low_limit, latency, phases))
        if phases < 100:
            problems.append(f"{probe['label']}: only {phases} phases")
        if unknown:
            problems.append(f"{probe['label']}: {unknown} unknown values")
        if high < high_limit or low < low_limit:
            problems.append(f"{probe['label']}: high {high * 1000:.1f} ps, low {low * 1000:.1f} ps under the minimum "
                            f"pulse width {high_limit * 1000:.1f} / {low_limit * 1000:.1f} ps")
        # A zero latency means that no delay was annotated on the way.
        if latency <= 0.0:
            problems.append(f"{probe['label']}: latency {latency:.4f} ns, the SDF delays did not act")
    return problems, figures


def report(corner, figures):
    def minimum(limit):
        return f"minimum {limit * 1000:.1f}" if limit > 0.0 else "no minimum"

    lines = [f"{corner}:"]
    for label, high, low, high_limit, low_limit, latency, phases in figures.get("pulses", []):
        lines.append(f"  {label}: high {high * 1000:.1f} ps ({minimum(high_limit)}), low {low * 1000:.1f} ps "
                     f"({minimum(low_limit)}), latency {latency * 1000:.1f} ps, {phases} phases")
    for direction in ("clk_hi", "clk_sys"):
        if f"switch to {direction}" in figures:
            found = ", ".join(f"{cycles:.2f}" for cycles in figures[f"switch to {direction}"])
            lines.append(f"  switch to {direction}: hold dropped after {found} clk_sys cycles (limit {LIMIT_CYCLES:.0f})")
    if "tones" in figures:
        lines.append(f"  tones in {figures['tones'][0]} of {figures['tones'][1]}, "
                     f"bytes out {figures['bytes'][0]} of {figures['bytes'][1]}")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--corner", action="append", nargs=3, default=[], metavar=("CORNER", "SDF", "SLEWS"),
                        help="SDF and clock pin slews of the netlist at a corner (ss or ff), once for each corner")
    args = parser.parse_args()
    netlist = os.path.abspath(args.netlist)
    work = gatesim.work_dir("switch_sdf", netlist)
    corners = {}
    for corner, sdf, slews in args.corner:
        if corner not in PICKS:
            raise gatesim.CheckError(f"--corner {corner}: expected ss or ff")
        for path in (sdf, slews):
            if not os.path.isfile(path):
                raise gatesim.CheckError(f"no file {path}")
        corners[corner] = (os.path.abspath(sdf), os.path.abspath(slews))
    if sorted(corners) != sorted(PICKS):
        raise gatesim.CheckError(f"files given for {sorted(corners)}, needed for {sorted(PICKS)}")

    # netlist and its core clock tree
    netlist_text = gatesim.read_netlist(netlist)
    cells = gatesim.instances(netlist_text)
    masters = set(timing_sim.netlist_masters(netlist_text))
    library = timing_sim.read_liberty(timing_sim.liberty_files("ss"), masters)
    drivers, loads = connections(cells, library)
    rate_flop = gatesim.find_instance(cells, "u_parser.rate_hi$")
    switch_flop = gatesim.find_instance(cells, "u_clock_control.switch_active$")
    root, root_pin = tree_root(cells, library, drivers, rate_flop)
    if root != ROOT:
        raise gatesim.CheckError(f"the core clock tree starts at {root}, not at {ROOT}")
    leaves = clock_leaves(cells, library, loads, cells[root][1][root_pin])
    print(f"core clock root {root} ({cells[root][0]}) pin {root_pin}, {len(leaves)} clock pins behind it")
    if len(leaves) < 1000:
        raise gatesim.CheckError(f"only {len(leaves)} clock pins behind {root}")

    # minimum pulse widths from each corner's Liberty at the pins' slews
    sinks = {cells[leaf.instance][0] for leaf in leaves}
    limits = {}
    for corner, (_, slews) in sorted(corners.items()):
        corner_library = timing_sim.read_liberty(timing_sim.liberty_files(corner), sinks)
        limits[corner] = pulse_limits(cells, corner_library, leaves, read_slews(slews))
        if not limits[corner]:
            raise gatesim.CheckError(f"no minimum pulse width on the core clock at {corner}")
    chosen = pick_leaves(leaves, limits["ss"], rate_flop)
    probes = [{"instance": root, "pin": root_pin, "label": f"root {root}/{root_pin}"}]
    probes += [{"instance": leaf.instance, "pin": leaf.pin, "leaf": leaf,
                "label": f"leaf {leaf.instance}/{leaf.pin} (depth {leaf.depth})"} for leaf in chosen]
    probe_limits = {}
    for corner in corners:
        # The root must give every pin behind it the pulse that pin needs.
        tree = {leaf: (low, high) if leaf.inverted else (high, low) for leaf, (high, low) in limits[corner].items()}
        high_leaf = max(tree, key=lambda leaf: tree[leaf][0])
        low_leaf = max(tree, key=lambda leaf: tree[leaf][1])
        probe_limits[corner] = [(tree[high_leaf][0], tree[low_leaf][1])]
        probe_limits[corner] += [limits[corner][probe["leaf"]] for probe in probes[1:]]
        print(f"{corner}: {len(tree)} clock pins with a minimum pulse width, widest high at {high_leaf.instance}, "
              f"widest low at {low_leaf.instance}")

    # models, and for each corner the SDF and the netlist in blocks with its wire delays
    models = os.path.join(work, "models.v")
    timing_sim.write_models(netlist_text, library, models)
    structure = timing_sim.Structure(netlist_text)
    for corner, (source, _) in sorted(corners.items()):
        types, wires, counts = timing_sim.convert_sdf(source, os.path.join(work, f"{corner}.sdf"), structure.names,
                                                      PICKS[corner])
        check_match(cells, library, types)
        blocks, copies = timing_sim.write_blocks(structure, library, wires, os.path.join(work, f"netlist_{corner}.v"))
        print(f"{corner} SDF: " + ", ".join(f"{count} {what}" for what, count in counts.items())
              + f"; netlist in {blocks} blocks with {copies} wire delays")

    gatesim.write_probes(os.path.join(work, "gate_nets.svh"), "gate_switch_sdf_tb.dut", {
        "RATE_FLOP": f"{structure.names[rate_flop]}.QN",
        "SWITCH_FLOP": f"{structure.names[switch_flop]}.QN",
        "HI_GATED": f"{structure.names['u_clock_control.u_hi_gate.u_cell']}.GCLK",
        "SYS_GATED": f"{structure.names['u_clock_control.u_sys_gate.u_cell']}.GCLK",
    })
    write_probes(os.path.join(work, "gate_probes.svh"), probes, structure.names)

    # a build and a run for each corner, side by side
    case = os.path.join(gatesim.ROOT, "tests", "cases", CASE)

    def simulate(corner):
        binary = os.path.join(work, f"switch_sdf_{corner}.vvp")
        sources = ["-gspecify", "-I", work, models, os.path.join(work, f"netlist_{corner}.v"),
                   os.path.join(gatesim.ROOT, "tb", "hillerod_sdm_tb_clock.sv"),
                   os.path.join(gatesim.ROOT, "tests", "gate", "switch_sdf_tb.sv")]
        build_seconds = gatesim.icarus_build("gate_switch_sdf_tb", sources, binary,
                                             os.path.join(work, f"build_{corner}.log"))
        code, text, seconds = gatesim.run(["vvp", "-n", binary, f"+case={case}",
                                           f"+sdf={os.path.join(work, corner + '.sdf')}"],
                                          os.path.join(work, f"run_{corner}.log"), RUN_SECONDS)
        return code, text, build_seconds, seconds

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        runs = dict(zip(sorted(corners), pool.map(simulate, sorted(corners))))

    failed = []
    for corner in sorted(corners):
        code, text, build_seconds, seconds = runs[corner]
        print(f"{corner}: build {build_seconds:.0f} s, run {seconds:.0f} s, log {os.path.join(work, f'run_{corner}.log')}")
        for line in text.splitlines():
            if line.startswith(("SWITCH", "MISMATCH", "UNKNOWN", "STALLED", "ERROR", "case ", "TONES", "RATES")):
                print(f"  {line}")
        problems, figures = evaluate(text, code, probes, probe_limits[corner])
        report(corner, figures)
        failed += [f"{corner}: {problem}" for problem in problems]

    if failed:
        return gatesim.summary(CHECK, False, "; ".join(failed))
    return gatesim.summary(CHECK, True, "the hold dropped within 8 clk_sys cycles of every request at SS and FF, every "
                                        "watched core clock phase above its minimum pulse width, every tone taken and "
                                        "every byte out")


if __name__ == "__main__":
    gatesim.main_guard(CHECK, main)

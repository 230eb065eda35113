#!/usr/bin/env python3
"""Both rate switches of a hillerod_sdm netlist, driven by the bench's switch case."""
import argparse
import os
import re

import gatesim

CHECK = "gate-switch"
LIMIT_CYCLES = 8.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    netlist = os.path.abspath(args.netlist)
    work = gatesim.work_dir("switch", netlist)

    netlist_text = gatesim.read_netlist(netlist)
    cells = gatesim.instances(netlist_text)
    probes = {
        "CORE_CLOCK": gatesim.probe(cells, "u_clock_control.u_core_or.u_cell", "Y"),
        "HI_GATED": gatesim.probe(cells, "u_clock_control.u_hi_gate.u_cell", "GCLK"),
        "SYS_GATED": gatesim.probe(cells, "u_clock_control.u_sys_gate.u_cell", "GCLK"),
        "RATE_FLOP": gatesim.probe(cells, gatesim.find_instance(cells, "u_parser.rate_hi$"), "QN"),
        "SWITCH_FLOP": gatesim.probe(cells, gatesim.find_instance(cells, "u_clock_control.switch_active$"), "QN"),
    }
    gatesim.write_probes(os.path.join(work, "gate_nets.svh"), "hillerod_sdm_tb.dut", probes)

    sources = gatesim.write_cell_map(netlist_text, os.path.join(work, "cell_map.v"))
    sources += gatesim.macro_models() + [netlist]
    sources += [os.path.join(gatesim.ROOT, path) for path in
                ("tb/hillerod_sdm_tb_clock.sv", "tb/hillerod_sdm_tb.sv", "tests/gate/switch_monitor.sv")]
    binary, build_seconds = gatesim.verilator_build("hillerod_sdm_tb", [f"-I{work}"] + sources,
                                                    os.path.join(work, "obj"), os.path.join(work, "build.log"))
    code, text, run_seconds = gatesim.run([binary, "+test=switch"], os.path.join(work, "run.log"), 1800)
    print(f"build {build_seconds:.0f} s, run {run_seconds:.0f} s")

    problems = []
    for line in text.splitlines():
        if line.startswith(("SWITCH", "GLITCH", "PULSES", "ERROR", "MISMATCH", "case ", "switch:", "sts_rate_hi")):
            print(f"  {line}")
    if code != 0:
        problems.append(f"simulation exit {code}")
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        problems.append("the bench did not pass")
    times = [(direction, float(cycles)) for direction, cycles in
             re.findall(r"^SWITCH to\s+(clk_hi|clk_sys): .*, hold dropped at [0-9.]+ ns, ([0-9.]+) clk_sys cycles", text,
                        re.M)]
    for direction in ("clk_hi", "clk_sys"):
        if not any(found == direction for found, _ in times):
            problems.append(f"no switch to {direction} measured")
    slow = [f"{cycles:.2f} to {direction}" for direction, cycles in times if cycles > LIMIT_CYCLES]
    if slow:
        problems.append(f"switches over {LIMIT_CYCLES:.0f} clk_sys cycles: {', '.join(slow)}")
    problems += re.findall(r"^SWITCH ERROR.*$", text, re.M)[:1]
    if re.search(r"^SWITCHES .*, open [1-9]", text, re.M):
        problems.append("a switch request was not completed")
    glitches = re.search(r"^PULSES (\d+) core clock phases.*, (\d+) shorter$", text, re.M)
    if glitches is None or int(glitches.group(1)) == 0:
        problems.append("no core clock phases measured")
    elif int(glitches.group(2)):
        problems.append(f"{glitches.group(2)} core clock phases shorter than the limit")

    if problems:
        return gatesim.summary(CHECK, False, "; ".join(problems))
    slowest = {direction: max(cycles for found, cycles in times if found == direction) for direction in ("clk_hi", "clk_sys")}
    return gatesim.summary(CHECK, True, f"{len(times)} switches, hold dropped at most {slowest['clk_hi']:.2f} clk_sys cycles "
                                        f"after the request to clk_hi and {slowest['clk_sys']:.2f} to clk_sys, "
                                        f"no short core clock phase, "
                                        f"every expected deframer beat matches")


if __name__ == "__main__":
    gatesim.main_guard(CHECK, main)

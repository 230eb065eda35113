#!/usr/bin/env python3
"""Four-state start of a hillerod_sdm netlist in Icarus, with clk_hi running and stopped."""
import argparse
import os
import re

import gatesim

CHECK = "gate-xstart"
STARTS = (("clk_hi running", []), ("clk_hi stopped", ["+hi_stopped"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    netlist = os.path.abspath(args.netlist)
    work = gatesim.work_dir("xstart", netlist)

    netlist_text = gatesim.read_netlist(netlist)
    cells = gatesim.instances(netlist_text)
    core_clock = gatesim.probe(cells, "u_clock_control.u_core_or.u_cell", "Y")
    gatesim.write_probes(os.path.join(work, "gate_nets.svh"), "dut", {"CORE_CLOCK": core_clock})
    print(f"core clock net {core_clock.strip()}")

    sources = gatesim.write_cell_map(netlist_text, os.path.join(work, "cell_map.v"))
    sources += gatesim.macro_models() + [netlist, os.path.join(gatesim.ROOT, "tests", "gate", "xstart_tb.sv")]
    binary = os.path.join(work, "xstart.vvp")
    build_seconds = gatesim.icarus_build("gate_xstart_tb", ["-I", work] + sources, binary,
                                         os.path.join(work, "build.log"))
    print(f"build {build_seconds:.0f} s")

    failed = []
    for name, plusargs in STARTS:
        log = os.path.join(work, name.replace(" ", "_") + ".log")
        code, text, seconds = gatesim.run(["vvp", "-n", binary] + plusargs, log, 1800)
        for line in text.splitlines():
            if line.startswith(("UNKNOWN", "STOPPED", "start with")):
                print(f"  {line}")
        verdict = re.search(r"^XSTART (PASS|FAIL)$", text, re.M)
        print(f"{name}: {verdict.group(1) if verdict else 'no result'} in {seconds:.0f} s")
        if code != 0 or verdict is None:
            failed.append(f"{name}: simulation failed (exit {code})")
        elif verdict.group(1) != "PASS":
            unknown = re.findall(r"^UNKNOWN (.+?) is ", text, re.M)
            stopped = ["core clock stopped"] if re.search(r"^STOPPED", text, re.M) else []
            failed.append(f"{name}: {', '.join(unknown + stopped)} unknown or stopped")
    detail = "; ".join(failed) if failed else "every control output and the core clock known after reset in both starts"
    return gatesim.summary(CHECK, not failed, detail)


if __name__ == "__main__":
    gatesim.main_guard(CHECK, main)

# Shared parts of the gate-level checks: cell models, netlist lookups and tool runs
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CELL_DIR = os.path.join(ROOT, "tests", "gate", "cells")
KIT_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
THREADS = 4
VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


def work_dir(check, netlist):
    base = os.environ.get("GATE_WORK") or os.path.join(ROOT, "build", "gate_dev")
    path = os.path.join(base, check)
    os.makedirs(path, exist_ok=True)
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist at {netlist}")
    return path


# cell models
# The kit's sequential models take their data through the delayed_* nets of their
# timing checks, which stay undriven without specify, so our own models stand in.
# They have no delay. Their outputs move by nonblocking assignment, and the clock
# network is gates and the blocking latch of the clock gate, so every flop samples
# before any flop output moves.
def kit_models():
    files = sorted(path for path in glob.glob(os.path.join(KIT_DIR, "asap7sc7p5t_*_RVT_TT_*.v")) if "_SEQ_" not in path)
    if not files:
        raise CheckError(f"no kit cell models in {KIT_DIR}")
    return files


def own_models():
    return sorted(glob.glob(os.path.join(CELL_DIR, "*.v")))


def macro_models():
    return sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))


def model_ports(files):
    ports = {}
    for path in files:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, order, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?([^;]*);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports[name] = [(port.strip(), directions.get(port.strip(), "input")) for port in order.split(",")]
    return ports


def masters_of(netlist_text):
    return sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", netlist_text, re.M)))


def write_cell_map(netlist_text, path):
    """Wrappers that map the L and SL cells of the netlist on the R models."""
    models = kit_models() + own_models()
    ports = model_ports(models)
    missing = []
    lines = ["// Generated: L and SL cells on their R models", "`timescale 1ns/1ps"]
    for master in masters_of(netlist_text):
        if master in ports:
            continue
        if master.startswith(PHYSICAL_ONLY):
            lines += [f"module {master};", "endmodule"]
            continue
        base = master
        for suffix in VT_SUFFIXES:
            if master.endswith(suffix):
                base = master[: -len(suffix)] + "_ASAP7_75t_R"
        if base not in ports:
            missing.append(master)
            continue
        names = [name for name, _ in ports[base]]
        lines.append(f"module {master} ({', '.join(names)});")
        for name, direction in ports[base]:
            lines.append(f"  {direction} {name};")
        connections = ", ".join(f".{name}({name})" for name in names)
        lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
    if missing:
        raise CheckError("no model for " + " ".join(missing))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return models + [path]


# netlist lookups
def read_netlist(path):
    with open(path) as source:
        return source.read()


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")


def instances(netlist_text):
    found = {}
    for master, name, body in INSTANCE.findall(netlist_text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        found[name.lstrip("\\")] = (master, pins)
    return found


def reference(net):
    """A netlist net as it is written in a hierarchical reference."""
    return net + " " if net.startswith("\\") else net


def pin_net(cells, instance, pin):
    if instance not in cells:
        raise CheckError(f"no instance {instance} in the netlist")
    master, pins = cells[instance]
    if not pins.get(pin):
        raise CheckError(f"{instance} ({master}) has nothing on pin {pin}")
    return pins[pin]


def probe(cells, instance, pin):
    return reference(pin_net(cells, instance, pin))


def find_instance(cells, prefix):
    found = [name for name in cells if name.startswith(prefix)]
    if len(found) != 1:
        raise CheckError(f"{len(found)} instances named {prefix}* in the netlist")
    return found[0]


def write_probes(path, scope, probes):
    with open(path, "w") as out:
        out.write("// Generated: netlist nets watched by the checks\n")
        for name, net in probes.items():
            out.write(f"`define GATE_{name} {scope}.{net}\n")


# tool runs
def run(command, log, timeout, cwd=ROOT):
    started = time.time()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    seconds = time.time() - started
    with open(log) as source:
        text = source.read()
    return result.returncode, text, seconds


# The generated C++ builds at -O0 in half the time of -O1 and runs fast enough.
def verilator_build(top, sources, directory, log, timeout=1800):
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", top, "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--Mdir", directory,
               "--x-assign", "fast", "--x-initial", "fast", "-CFLAGS", "-O0"]
    command += sources
    code, text, seconds = run(command, log, timeout)
    binary = os.path.join(directory, "V" + top)
    if code != 0 or not os.path.isfile(binary):
        raise CheckError(f"verilator failed (exit {code}), see {log}")
    return binary, seconds


def icarus_build(top, sources, binary, log, timeout=1800):
    command = ["iverilog", "-g2012", "-s", top, "-o", binary] + sources
    code, text, seconds = run(command, log, timeout)
    if code != 0 or not os.path.isfile(binary):
        raise CheckError(f"iverilog failed (exit {code}), see {log}")
    return seconds


def summary(name, passed, detail):
    print(f"{name} {'PASS' if passed else 'FAIL'}: {detail}")
    return 0 if passed else 1


def main_guard(name, body):
    try:
        sys.exit(body())
    except CheckError as error:
        sys.exit(summary(name, False, str(error)))


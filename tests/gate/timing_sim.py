#!/usr/bin/env python3
"""Cell models with specify paths for an SDF-annotated Icarus run of a hillerod_sdm netlist."""
import argparse
import collections
import gzip
import os
import re

import gatesim

DELAY_ARCS = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
              "clear", "preset"}
MACRO_DIR = os.path.join(gatesim.ROOT, "tb", "models")


# Liberty
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.lists = {}
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


TOKEN = re.compile(r'\s*(?:(?P<open>\w+)\s*\((?P<name>[^()]*)\)\s*\{'
                   r'|(?P<close>\})'
                   r'|(?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)[ \t]*(?:;|\n)'
                   r'|(?P<complex>\w+)\s*\((?P<items>[^()]*)\)\s*;?)', re.S)
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)


def parse_group(text):
    """The first group of a Liberty text, with its subgroups."""
    stack = []
    position = 0
    while True:
        token = TOKEN.match(text, position)
        if token is None:
            raise gatesim.CheckError(f"unparsed Liberty text: {text[position:position + 60]!r}")
        position = token.end()
        if token.group("open"):
            group = Group(token.group("open"), token.group("name").strip().strip('"'))
            if stack:
                stack[-1].groups.append(group)
            stack.append(group)
        elif token.group("close"):
            group = stack.pop()
            if not stack:
                return group
        elif token.group("simple") and stack:
            stack[-1].attributes[token.group("simple")] = token.group("value").strip('"')
        elif token.group("complex") and stack:
            stack[-1].lists[token.group("complex")] = token.group("items")


def group_end(text, start):
    depth = 0
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return start + brace.end()
    raise gatesim.CheckError("unterminated Liberty group")


def numbers(text):
    return [float(number) for number in re.findall(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", text)]


def table_value(group, slew):
    """A one-dimensional constraint table at a slew, linear between and beyond its points."""
    values = numbers(group.lists.get("values", ""))
    index = numbers(group.lists.get("index_1", ""))
    if len(values) == 1:
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise gatesim.CheckError(f"minimum pulse width table of {len(index)} by {len(values)} points")
    position = 0
    while position < len(index) - 2 and slew > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    return values[position] + (slew - low) * (values[position + 1] - values[position]) / (high - low)


class Cell:
    def __init__(self, group, time_scale):
        self.name = group.name
        self.time_scale = time_scale
        self.pins = {}
        self.arcs = []
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.sequential = bool(group.children("ff", "latch", "statetable")) or self.clock_gate
        for pin in group.children("pin", "bus"):
            self.pins[pin.name] = pin
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                if kind in DELAY_ARCS:
                    for related in timing.attributes["related_pin"].split():
                        self.arcs.append((related, pin.name, pin.kind == "bus"))
            # bus bits carry their own timing in some views
            for bit in pin.children("pin"):
                for timing in bit.children("timing"):
                    if timing.attributes.get("timing_type", "combinational") in DELAY_ARCS:
                        self.arcs.append((timing.attributes["related_pin"].strip(), pin.name, True))

    def direction(self, pin):
        return self.pins[pin].attributes.get("direction") if pin in self.pins else None

    def pulse_widths(self, pin, slew):
        """Minimum high and low pulse on a pin (ns) at a slew (ns), the largest
        over every condition of the Liberty, or None when the pin has none."""
        if pin not in self.pins:
            return None
        attributes = self.pins[pin].attributes
        high = [float(attributes["min_pulse_width_high"])] if "min_pulse_width_high" in attributes else []
        low = [float(attributes["min_pulse_width_low"])] if "min_pulse_width_low" in attributes else []
        for timing in self.pins[pin].children("timing"):
            if timing.attributes.get("timing_type") != "min_pulse_width":
                continue
            # rise_constraint is the high pulse, fall_constraint the low one
            for table in timing.children("rise_constraint"):
                high.append(table_value(table, slew / self.time_scale))
            for table in timing.children("fall_constraint"):
                low.append(table_value(table, slew / self.time_scale))
        if not high and not low:
            return None
        return max(high, default=0.0) * self.time_scale, max(low, default=0.0) * self.time_scale

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.attributes.get("direction") == "output"]

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.attributes.get("direction") == "input"]

    def clock_pins(self):
        return [name for name, pin in self.pins.items() if pin.attributes.get("clock") == "true"]

    def function(self, pin):
        return self.pins[pin].attributes.get("function")

    def follower(self):
        """Input pin and inversion of a buffer or inverter, else None."""
        outputs = self.outputs()
        inputs = self.inputs()
        if self.sequential or len(outputs) != 1 or len(inputs) != 1:
            return None
        function = (self.function(outputs[0]) or "").replace(" ", "")
        if function.strip("()") == inputs[0]:
            return inputs[0], False
        if function.strip("()") == "!" + inputs[0]:
            return inputs[0], True
        return None


def read_liberty(paths, wanted):
    """Cells named in wanted from the Liberty files, by name."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        starts = [match for match in CELL_START.finditer(text) if match.group(1) in wanted]
        if not starts:
            continue
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        unit = re.search(r'^\s*time_unit\s*:\s*"?(\d+)\s*(ps|ns)"?', text, re.M)
        if unit is None:
            raise gatesim.CheckError(f"{path} has no time_unit")
        time_scale = float(unit.group(1)) * (0.001 if unit.group(2) == "ps" else 1.0)
        for match in CELL_START.finditer(text):
            if match.group(1) in wanted and match.group(1) not in cells:
                cells[match.group(1)] = Cell(parse_group(text[match.start():group_end(text, match.start())]),
                                             time_scale)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise gatesim.CheckError("no Liberty cell for " + " ".join(missing))
    return cells


def liberty_files(corner="ss"):
    variable = corner.upper() + "_LIBS"
    paths = os.environ.get(variable, "").split()
    if not paths:
        raise gatesim.CheckError(f"{variable} names no Liberty files (run through make)")
    for path in paths:
        if not os.path.isfile(path):
            raise gatesim.CheckError(f"no Liberty file {path}")
    return paths


# models
def verilog_function(expression, cell):
    if not re.fullmatch(r"[\w\s()!*+^]+", expression):
        raise gatesim.CheckError(f"{cell}: function {expression} is outside the supported operators")
    if expression.strip() in ("0", "1"):
        return "1'b" + expression.strip()
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def specify_block(cell):
    lines = ["  specify"]
    for related, pin, bus in sorted(set(cell.arcs)):
        lines.append(f"    ({related} {'*>' if bus else '=>'} {pin}) = 0;")
    lines.append("  endspecify")
    return lines if len(lines) > 2 else []


def module_span(text, module):
    header = re.search(r"^\s*module\s+%s\b" % re.escape(module), text, re.M)
    if header is None:
        raise gatesim.CheckError(f"no module {module} in its model")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, header.end())
    return header.start(), end.start()


# Registers and memories start at 0, as in the Verilator runs of the other
# gate-level checks. Left unknown, the registers that no reset clears pass
# unknowns on to the mode controller by the first rate switch (seen on R05's
# netlist), which four-state gate models do and real flops do not.
def start_values(body):
    lines = []
    for declaration in re.finditer(r"\breg\s+(\[\d+:\d+\]\s*)?(\w+)\s*(\[(\d+):(\d+)\])?\s*[,;)]", body):
        vector, name, memory, first, last = declaration.groups()
        if memory:
            lines.append(f"    for (int i = {min(int(first), int(last))}; i <= {max(int(first), int(last))}; i++)")
            lines.append(f"      {name}[i] = '0;")
        else:
            lines.append(f"    {name} = {chr(39)}0;" if vector else f"    {name} = 1'b0;")
    return ["  initial begin"] + lines + ["  end"] if lines else []


def with_specify(text, module, cell):
    """A model text whose module starts at 0 and gets the specify block of its Liberty cell."""
    start, end = module_span(text, module)
    added = start_values(text[start:end]) + specify_block(cell)
    return text[:end] + "\n".join(added) + "\n" + text[end:]


def combinational_model(cell):
    ports = cell.outputs() + cell.inputs()
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  output {pin};" for pin in cell.outputs()]
    lines += [f"  input {pin};" for pin in cell.inputs()]
    for pin in cell.outputs():
        function = cell.function(pin)
        if function is None:
            raise gatesim.CheckError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_function(function, cell.name)};")
    lines += specify_block(cell)
    lines.append("endmodule")
    return "\n".join(lines)


def base_name(master):
    for suffix in gatesim.VT_SUFFIXES:
        if master.endswith(suffix):
            return master[: -len(suffix)] + "_ASAP7_75t_R"
    return master


def own_model(master, cell):
    """Our model of a sequential cell, or of another drive strength of it with
    the same pins, since repair can resize a cell that we have no model for."""
    base = base_name(master)
    path = os.path.join(gatesim.CELL_DIR, base + ".v")
    if os.path.isfile(path):
        return path, base
    family = re.match(r"(.*?)x\d+(?:p\d+)?(_ASAP7_75t_R)$", base)
    for other in gatesim.own_models() if family else []:
        name = os.path.basename(other)[:-2]
        if re.fullmatch(re.escape(family.group(1)) + r"x\d+(?:p\d+)?" + family.group(2), name):
            ports = gatesim.model_ports([other]).get(name, [])
            if sorted(port for port, _ in ports) == sorted(cell.pins):
                return other, name
    raise gatesim.CheckError(f"no own model for sequential cell {master}")


def write_models(netlist_text, library, path):
    """Every master of the netlist, combinational cells from their Liberty
    function and sequential cells and macros from our own models."""
    masters = sorted({master for master, _ in gatesim.instances(netlist_text).values()})
    texts = ["// Generated by tests/gate/timing_sim.py from the kit's Liberty and the bench's models",
             "`timescale 1ns/1ps"]
    for master in masters:
        if master.startswith(gatesim.PHYSICAL_ONLY):
            texts.append(f"module {master};\nendmodule")
            continue
        cell = library[master]
        macro = os.path.join(MACRO_DIR, master + ".v")
        if os.path.isfile(macro):
            texts.append(with_specify(gatesim.read_netlist(macro), master, cell))
        elif cell.sequential:
            model, name = own_model(master, cell)
            text = re.sub(r"\b%s\b" % re.escape(name), master, gatesim.read_netlist(model))
            texts.append(with_specify(re.sub(r"^`timescale.*$", "", text, flags=re.M), master, cell))
        else:
            texts.append(combinational_model(cell))
    with open(path, "w") as out:
        out.write("\n\n".join(texts) + "\n")
    return masters


def netlist_masters(netlist_text):
    return sorted({master for master, _ in gatesim.instances(netlist_text).values()
                   if not master.startswith(gatesim.PHYSICAL_ONLY)})


# simulation netlist
# Icarus finds an SDF instance by a linear search of its parent's children and
# splits SDF paths at every dot, escaped or not. So the flat netlist is cut
# into blocks of a few hundred instances, with instance names that hold no
# escaped characters. Its INTERCONNECT delays cannot cross a module boundary
# either, so each wire delay becomes a delayed copy of the net ahead of its load.
BLOCK_SIZE = 400
PIN_EXPRESSION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
NET_TOKEN = re.compile(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\\\S+(?=\s|$)|[A-Za-z_][\w$]*(?:\[\d+\])?")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def plain_name(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    codes = {".": "__", "$": "_S_", "[": "_I", "]": "_"}
    return "".join(char if re.match(r"\w", char) else codes.get(char, f"_X{ord(char):02x}_") for char in name)


def net_tokens(expression):
    return [token for token in NET_TOKEN.findall(expression) if not token[0].isdigit()]


class Structure:
    """Declarations, instances and assignments of a flat netlist."""

    def __init__(self, netlist_text):
        self.instances = []
        first = None
        for match in gatesim.INSTANCE.finditer(netlist_text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            if first is None:
                first = match.start()
            pins = [(pin, expression.strip()) for pin, expression in PIN_EXPRESSION.findall(body)]
            self.instances.append((master, name.lstrip("\\"), pins))
        if first is None:
            raise gatesim.CheckError("no instances in the netlist")
        self.head = netlist_text[:first]
        self.assigns = re.findall(r"^\s*assign\s+[^;]*;", netlist_text, re.M)
        self.ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", self.head, re.M))
        self.names = {}
        for index, (master, name, pins) in enumerate(self.instances):
            self.names[name] = f"g{index // BLOCK_SIZE}.{plain_name(name)}"
        plain = {}
        for name, path in self.names.items():
            if path in plain:
                raise gatesim.CheckError(f"instances {plain[path]} and {name} both become {path}")
            plain[path] = name

    def top_net(self, token):
        return token in self.ports or token.split("[")[0] in self.ports


def inner_name(token):
    """A net as a scalar name inside a block: port bits become escaped names."""
    if token.startswith("\\"):
        return token + " "
    if "[" in token:
        return "\\" + token + " "
    return token


def outer_name(token):
    return token + " " if token.startswith("\\") else token


def write_blocks(structure, library, wires, path):
    """The netlist cut into blocks, with a delayed copy of each net at every
    load pin that has a wire delay (rise, fall in ns)."""
    blocks = [structure.instances[start:start + BLOCK_SIZE]
              for start in range(0, len(structure.instances), BLOCK_SIZE)]
    usage = collections.defaultdict(set)
    for index, block in enumerate(blocks):
        for _, _, pins in block:
            for _, expression in pins:
                for token in net_tokens(expression):
                    usage[token].add(index)
    shared = {token for token, users in usage.items() if len(users) > 1 or structure.top_net(token)}
    for assign in structure.assigns:
        shared.update(net_tokens(assign))
    used_wires = 0
    with open(path, "w") as out:
        out.write("// Generated by tests/gate/timing_sim.py: the netlist in blocks, with wire delays\n")
        out.write("`timescale 1ns/1ps\n")
        out.write(structure.head)
        modules = []
        for index, block in enumerate(blocks):
            driven = set()
            tokens = []
            delays = []
            lines = []
            for master, name, pins in block:
                cell = library.get(master)
                connections = []
                for pin, expression in pins:
                    direction = cell.direction(pin) if cell else None
                    found = net_tokens(expression)
                    tokens += found
                    if direction == "output":
                        driven.update(found)
                    members = found if expression.startswith("{") else found[:1]
                    renamed = expression if expression.startswith("{") else (found[0] if found else expression)
                    parts = []
                    for position, token in enumerate(members):
                        bit = len(members) - 1 - position if expression.startswith("{") else None
                        delay = wires.get((name, pin, bit)) if direction == "input" else None
                        if delay is None:
                            parts.append(inner_name(token))
                            continue
                        copy = f"wire_delay_{len(delays)}"
                        delays.append(f"  wire {copy};\n  assign #({delay[0]:.6f}, {delay[1]:.6f}) {copy} = "
                                      f"{inner_name(token)};")
                        parts.append(copy)
                    if expression.startswith("{"):
                        renamed = "{" + ", ".join(parts) + "}"
                    elif members:
                        renamed = parts[0]
                    connections.append(f".{pin}({renamed})")
                lines.append(f"  {master} {plain_name(name)} ({', '.join(connections)});")
            used_wires += len(delays)
            ports = sorted({token for token in tokens if token in shared})
            inner = sorted({token for token in tokens if token not in shared})
            header = [f"module sim_block_{index} ({', '.join(inner_name(token) for token in ports)});"]
            header += [f"  {'output' if token in driven else 'input'} {inner_name(token)};" for token in ports]
            header += [f"  wire {inner_name(token)};" for token in inner]
            modules.append("\n".join(header + delays + lines + ["endmodule"]))
            out.write(f" sim_block_{index} g{index} ({', '.join(outer_name(token) for token in ports)});\n")
        out.write("\n".join(structure.assigns) + "\nendmodule\n\n")
        out.write("\n\n".join(modules) + "\n")
    return len(blocks), used_wires


# SDF
TRIPLE = re.compile(r"\(([-\d.]*)(?::([-\d.]*):([-\d.]*))?\)")
DELAYS = r"((?:\s*\([-\d.:]*\))+)"


def triple_value(parts, pick):
    """min, typ or max of an SDF triple, or the single value; None when empty."""
    if parts[1] is None:
        chosen = parts[0]
    else:
        chosen = {"min": parts[0], "typ": parts[1], "max": parts[2]}[pick]
    return float(chosen) if chosen not in (None, "") else None


def unescape(path):
    return re.sub(r"\\(.)", r"\1", path)


def split_pin(path):
    """instance and pin of an SDF pin path, with escaped dots in the instance."""
    split = None
    index = 0
    while index < len(path):
        if path[index] == "\\":
            index += 2
            continue
        if path[index] == ".":
            split = index
        index += 1
    if split is None:
        return None, path
    return unescape(path[:split]), path[split + 1:]


def sdf_blocks(lines):
    """Header lines one by one, then each CELL group as one text."""
    depth = 0
    block = []
    for line in lines:
        opened = len(re.findall(r"(?<!\\)\(", line)) - len(re.findall(r"(?<!\\)\)", line))
        if depth == 1 and line.strip().startswith("(CELL") or block:
            block.append(line)
            depth += opened
            if depth == 1:
                yield "".join(block)
                block = []
            continue
        depth += opened
        yield line


def convert_sdf(source, target, names, pick):
    """An SDF for Icarus, which takes neither conditional paths, timing checks
    nor bus bits: each cell path once, at the slowest (max) or fastest (min)
    of its conditions and bits, in ns. Returns the cell type of each SDF
    instance, the wire delays (rise, fall in ns) by load instance, pin and bit,
    and counts of what was kept."""
    extreme = max if pick == "max" else min
    types = {}
    wires = {}
    counts = {"cells": 0, "paths": 0, "wire delays": 0, "zero wire delays": 0, "wire delays to ports": 0}
    scale = None

    def delays(text):
        return [triple_value(triple.groups(), pick) for triple in TRIPLE.finditer(text)]

    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as lines, open(target, "w") as out:
        for block in sdf_blocks(lines):
            stripped = block.strip()
            if not stripped.startswith("(CELL"):
                if stripped.startswith("(TIMESCALE"):
                    unit = re.match(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\)$", stripped)
                    if unit is None:
                        raise gatesim.CheckError(f"unsupported SDF {stripped}")
                    scale = float(unit.group(1)) * (0.001 if unit.group(2) == "ps" else 1.0)
                    out.write(" (TIMESCALE 1ns)\n")
                elif not stripped.startswith(("(VOLTAGE", "(PROCESS", "(TEMPERATURE")):
                    out.write(block)
                continue
            if scale is None:
                raise gatesim.CheckError(f"{source} has no TIMESCALE ahead of its cells")
            kind = re.search(r'\(CELLTYPE\s+"([^"]*)"\)', block)
            where = re.search(r"\(INSTANCE\s*([^()\s]*)\s*\)", block)
            if kind is None or where is None:
                raise gatesim.CheckError(f"unparsed SDF cell: {stripped[:80]}")
            instance = unescape(where.group(1))
            for start, end, text in re.findall(r"\(INTERCONNECT\s+(\S+)\s+(\S+)" + DELAYS + r"\s*\)", block):
                load, pin = split_pin(end)
                if load is None:
                    counts["wire delays to ports"] += 1
                    continue
                numbers = [number or 0.0 for number in delays(text)]
                rise, fall = (numbers + numbers)[:2] if len(numbers) == 1 else numbers[:2]
                # Icarus rounds to 1 ps, and a copy of the net costs run time.
                if round(rise * scale, 3) == 0.0 and round(fall * scale, 3) == 0.0:
                    counts["zero wire delays"] += 1
                    continue
                bit = re.match(r"(\w+)\[(\d+)\]$", pin)
                wires[(load, bit.group(1) if bit else pin, int(bit.group(2)) if bit else None)] = \
                    (rise * scale, fall * scale)
                counts["wire delays"] += 1
            paths = {}
            for start, end, text in re.findall(r"\(IOPATH\s+(\S+)\s+(\S+)" + DELAYS + r"\s*\)", block):
                if start.startswith("("):
                    raise gatesim.CheckError(f"{instance}: edge on path {start} {end}, which the models do not take")
                paths.setdefault((start, re.sub(r"\[\d+\]$", "", end)), []).append(delays(text))
            if not paths or not instance:
                continue
            if instance not in names:
                raise gatesim.CheckError(f"SDF instance {instance} is not in the netlist")
            types[instance] = kind.group(1)
            counts["cells"] += 1
            out.write(f' (CELL\n  (CELLTYPE "{kind.group(1)}")\n  (INSTANCE {names[instance]})\n  (DELAY\n   (ABSOLUTE\n')
            for (start, end), rows in paths.items():
                merged = []
                for column in range(max(len(row) for row in rows)):
                    found = [row[column] for row in rows if column < len(row) and row[column] is not None]
                    merged.append(f"({extreme(found) * scale:.6f})" if found else "()")
                counts["paths"] += 1
                out.write(f"    (IOPATH {start} {end} {' '.join(merged)})\n")
            out.write("   )\n  )\n )\n")
    if not counts["paths"]:
        raise gatesim.CheckError(f"{source} holds no IOPATH")
    return types, wires, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("models", help="Verilog file to write")
    args = parser.parse_args()
    text = gatesim.read_netlist(args.netlist)
    library = read_liberty(liberty_files(), set(netlist_masters(text)))
    masters = write_models(text, library, args.models)
    print(f"{len(masters)} cell models in {args.models}")


if __name__ == "__main__":
    try:
        main()
    except gatesim.CheckError as error:
        raise SystemExit(f"error: {error}")

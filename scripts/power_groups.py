#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.001
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ["clk", "ring_clk"]

GROUPS = [
    "SRAMs",
    "clock tree buffers",
    "clock tree dummy loads",
    "clock gates",
    "flops behind a clock gate",
    "flops clocked every cycle, clk",
    "flops clocked every cycle, ring_clk",
    "hold buffers",
    "logic",
    "fill and decap",
]

UNITS = [
    "banks",
    "lanes",
    "input",
    "CORDIC",
    "slicer",
    "context",
    "max-log",
    "LLR",
    "update control",
    "init",
    "ring node",
    "resets",
    "scan and spares",
    "clock tree",
]

# First name in the hierarchy of a register or clock gate
HIERARCHY = {
    "g_bank": "banks",
    "g_lane": "lanes",
    "u_input": "input",
    "u_cordic": "CORDIC",
    "u_context": "context",
    "u_maxlog": "max-log",
    "u_llr": "LLR",
    "u_update_ctrl": "update control",
    "u_init": "init",
    "u_ring_node": "ring node",
    "u_core_reset": "resets",
    "u_ring_reset": "resets",
}

# The lane valid pipeline sits in the top module, in its lanes section.
TOP_REGISTERS = re.compile(r"(s1[0-4]_valid|difference_valid)\$")

# The slicer has no registers of its own, and its decision is taken by these.
SLICER_ENDPOINTS = re.compile(r"u_context\.g_decision\[\d+\]\.s05_decision\[")

OUTPUT_PORTS = [("llr_", "LLR"), ("ring_out_", "ring node"), ("scan_out", "scan and spares")]
SCAN_PINS = {"SCD", "SCE"}
RESET_PINS = {"RESET_B"}


class PowerError(Exception):
    pass


# SIGN-OFF FILES

def read_instances(path):
    if not path.exists():
        raise PowerError(f"no per-instance power at {path}")
    rows = {}
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            raise PowerError(f"{path} lacks the columns {', '.join(missing)}")
        for number, row in enumerate(reader, start=2):
            try:
                values = [float(row[name]) for name in COLUMNS[2:]]
            except (TypeError, ValueError):
                raise PowerError(f"{path}:{number}: unparsed line")
            rows[row["instance"]] = (row["cell"], *values)
    if not rows:
        raise PowerError(f"{path} holds no instance")
    return rows


def read_figures(path):
    if not path.exists():
        raise PowerError(f"no sign-off report at {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise PowerError(f"{path} has no figure {name}")
    return figures


def power_libraries(path):
    """The Liberty files that the power run read, from its own script."""
    if not path.exists():
        raise PowerError(f"no power script at {path}")
    line = re.search(r"set ::so::libs \[list (.*)\]", path.read_text())
    if not line:
        raise PowerError(f"{path} names no Liberty files")
    files = [Path(name) for name in re.findall(r'"([^"]+)"', line[1])]
    for file in files:
        if not file.exists():
            raise PowerError(f"the power run read {file}, which is missing")
    return files


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.flop = False
        self.latch = False
        self.clock_gate = False
        self.capacitance = {}

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(files):
    cells = {}
    for file in files:
        text = re.sub(r"/\*.*?\*/", "", file.read_text(), flags=re.S).replace("\\\n", " ")
        stack = []
        for line in text.splitlines():
            group = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
            owner = next((name for kind, name in reversed(stack) if kind == "cell"), None)
            if "{" in line:
                kind, name = (group[1], group[2].strip().strip('"')) if group else ("", "")
                if kind == "cell":
                    cells[name] = Cell(name)
                elif kind == "ff" and owner:
                    cells[owner].flop = True
                elif kind == "latch" and owner:
                    cells[owner].latch = True
                stack.append((kind, name))
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and owner:
                key, value = attribute[1], attribute[2].strip()
                pin = stack[-1][1] if stack and stack[-1][0] in ("pin", "bus") else None
                if key == "direction" and pin:
                    cells[owner].directions[pin] = value
                elif key == "capacitance" and pin:
                    cells[owner].capacitance[pin] = float(value)
                elif key == "clock_gating_integrated_cell":
                    cells[owner].clock_gate = True
            for _ in range(line.count("}")):
                stack.pop()
    return cells


# NETLIST

def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (cell, [(pin, net)]), and the module's ports as name -> direction."""
    if not path.exists():
        raise PowerError(f"no final netlist at {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    token = r"(\\\S+\s|[\w$\[\]:.']+)"
    instances = {}
    ports = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        head = re.match(r"(input|output|inout|wire)\b(.*)", statement, re.S)
        if head:
            if head[1] in ("input", "output"):
                for name in re.findall(token, re.sub(r"\[\d+:\d+\]", "", head[2])):
                    ports[unescape(name.strip())] = head[1]
            continue
        if statement.startswith(("module", "endmodule")) or not statement:
            if statement.startswith("endmodule") and "module" in statement[9:]:
                raise PowerError(f"{path} holds more than one module")
            continue
        if statement.startswith("assign"):
            left, right = statement[6:].split("=")
            assigns.append((unescape(left.strip()), unescape(right.strip())))
            continue
        cell = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not cell:
            raise PowerError(f"{path}: unparsed statement '{statement[:80]}'")
        connections = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", cell[3]):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [unescape(bit.strip()) for bit in re.findall(token, expression[1:-1])]
                connections += [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            elif expression:
                connections.append((pin, unescape(expression.split()[0] if expression.startswith("\\") else expression)))
        instances[unescape(cell[2].strip())] = (cell[1], connections)
    return instances, ports, assigns


def expand_ports(text_path, ports):
    """Each bit of a bus port, with its direction."""
    text = text_path.read_text()
    bits = {}
    for direction, low_high, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+?)\s*;", text, re.M):
        name = unescape(name)
        if low_high:
            high, low = map(int, re.findall(r"\d+", low_high))
            for index in range(min(low, high), max(low, high) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


# CLASSIFICATION

def base_pin(pin):
    return pin.split("[")[0]


class Design:
    def __init__(self, instances, cells, ports, assigns):
        self.instances = instances
        self.cells = cells
        self.ports = ports
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in instances.items():
            if cell not in cells:
                raise PowerError(f"{name}: cell {cell} is in no Liberty file that the power run read")
            library = cells[cell]
            for pin, net in connections:
                direction = library.directions.get(base_pin(pin))
                if direction is None:
                    raise PowerError(f"{name}: pin {pin} is not in the Liberty cell {cell}")
                if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise PowerError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        for left, right in assigns:
            self.loads[right].append((None, left))

    def kind(self, name):
        cell = self.cells[self.instances[name][0]]
        if cell.flop:
            return "flop"
        if cell.clock_gate:
            return "clock gate"
        if cell.latch:
            return "latch"
        if re.match(r"RM_", cell.name):
            return "sram"
        if re.search(r"_(fill|decap)", cell.name):
            return "fill"
        if re.search(r"_antenna", cell.name):
            return "diode"
        if re.search(r"_tie(hi|lo)", cell.name):
            return "tie"
        if re.search(r"_dlygate", cell.name):
            return "delay"
        if re.search(r"_(buf|inv)_\d+$", cell.name):
            return "buffer"
        if cell.outputs():
            return "logic"
        raise PowerError(f"{name}: cell {cell.name} fits no group")

    def output_nets(self, name):
        cell = self.cells[self.instances[name][0]]
        return [net for pin, net in self.instances[name][1] if cell.directions.get(base_pin(pin)) == "output"]

    def input_net(self, name, pin):
        return next((net for connection, net in self.instances[name][1] if connection == pin), None)

    def clock_network(self):
        """Clock nets from each clock port through buffers, inverters and clock gates, with their root and gate."""
        clock = {}
        queue = [(port, port, None) for port in CLOCK_PORTS if port in self.driver]
        if len(queue) != len(CLOCK_PORTS):
            raise PowerError("the netlist lacks a clock port")
        while queue:
            net, root, gate = queue.pop()
            if net in clock:
                continue
            clock[net] = (root, gate)
            for name, pin in self.loads.get(net, []):
                if name is None:
                    raise PowerError(f"clock net {net} leaves the block at {pin}")
                kind = self.kind(name)
                if kind == "buffer":
                    queue += [(out, root, gate) for out in self.output_nets(name)]
                elif kind == "clock gate" and pin == "CLK":
                    queue += [(out, root, name) for out in self.output_nets(name)]
                elif kind == "flop" and pin == "CLK":
                    continue
                elif kind == "sram" and pin == "A_CLK":
                    continue
                elif kind == "diode":
                    continue
                else:
                    raise PowerError(f"clock net {net} reaches {name}/{pin} ({self.instances[name][0]}), which no group takes")
        return clock


def register_unit(name):
    if name.startswith("spare_"):
        return "scan and spares"
    if TOP_REGISTERS.match(name):
        return "lanes"
    first = re.split(r"[.\[$]", name)[0]
    if first in HIERARCHY:
        return HIERARCHY[first]
    raise PowerError(f"register or gate {name} belongs to no unit")


def endpoint_unit(design, name, pin):
    """The unit that a combinational path ends in, at a register, gate, SRAM or port pin."""
    if name is None:
        for prefix, unit in OUTPUT_PORTS:
            if pin.startswith(prefix):
                return unit
        raise PowerError(f"output port {pin} belongs to no unit")
    kind = design.kind(name)
    if kind == "sram":
        return "banks"
    if base_pin(pin) in SCAN_PINS:
        return "scan and spares"
    if base_pin(pin) in RESET_PINS:
        return "resets"
    if kind == "flop" and SLICER_ENDPOINTS.match(name):
        return "slicer"
    return register_unit(name)


def logic_units(design, logic_cells):
    """Each combinational cell takes the unit whose endpoints its output reaches in the fewest cells.

    Among the endpoints at that depth the unit with the most pins wins, and a tie goes to the
    earlier unit of the table.
    """
    reach = {}
    passes = {"logic", "buffer", "delay", "tie"}

    def combine(results):
        depth = min((result[0] for result in results), default=None)
        if depth is None:
            return None
        pins = set()
        for result in results:
            if result[0] == depth:
                pins |= result[1]
        return depth, pins

    for start in logic_cells:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reach and not expanded:
                continue
            children = []
            endpoints = set()
            for net in design.output_nets(name):
                for load, pin in design.loads.get(net, []):
                    if load is not None and design.kind(load) in passes:
                        children.append(load)
                    elif load is None or design.kind(load) != "diode":
                        endpoints.add((load, pin))
            if not expanded:
                reach[name] = "open"
                stack.append((name, True))
                for child in children:
                    if child not in reach:
                        stack.append((child, False))
                    elif reach[child] == "open":
                        raise PowerError(f"combinational loop through {name} and {child}")
                continue
            results = [(1, {endpoint}) for endpoint in endpoints]
            for child in children:
                if reach[child] is not None:
                    results.append((reach[child][0] + 1, reach[child][1]))
            reach[name] = combine(results)
    units = {}
    for name in logic_cells:
        if reach[name] is None:
            units[name] = None
            continue
        counts = Counter(endpoint_unit(design, load, pin) for load, pin in reach[name][1])
        units[name] = max(counts, key=lambda unit: (counts[unit], -UNITS.index(unit)))
    return units


def classify(design):
    """Group and unit of every instance of the netlist."""
    clock = design.clock_network()
    group = {}
    unit = {}
    detail = {}
    logic_cells = []
    for name, (cell, connections) in design.instances.items():
        kind = design.kind(name)
        inputs = [net for pin, net in connections if design.cells[cell].directions.get(base_pin(pin)) == "input"]
        outputs = design.output_nets(name)
        if kind == "sram":
            group[name], unit[name] = "SRAMs", "banks"
        elif kind == "clock gate":
            group[name], unit[name] = "clock gates", register_unit(name)
        elif kind == "flop":
            root, gate = clock.get(design.input_net(name, "CLK"), (None, None))
            if root is None:
                raise PowerError(f"flop {name} has no clock from {' or '.join(CLOCK_PORTS)}")
            group[name] = "flops behind a clock gate" if gate else f"flops clocked every cycle, {root}"
            unit[name] = register_unit(name)
        elif kind == "buffer" and inputs and inputs[0] in clock:
            loaded = any(design.loads.get(net) for net in outputs)
            group[name] = "clock tree buffers" if loaded else "clock tree dummy loads"
            detail[name] = cell
            unit[name] = "clock tree"
        elif kind == "fill":
            group[name], unit[name] = "fill and decap", None
        elif kind == "latch":
            raise PowerError(f"latch {name} fits no group")
        else:
            group[name] = "hold buffers" if kind == "delay" or re.match(r"hold\d", name) else "logic"
            if name.startswith("spare_"):
                unit[name] = "scan and spares"
            elif kind != "diode":
                logic_cells.append(name)
    units = logic_units(design, logic_cells)
    for name in logic_cells:
        if units[name] is None:
            raise PowerError(f"{name} ({design.instances[name][0]}) reaches no register, SRAM or port")
        unit[name] = units[name]

    # An antenna diode counts with the cell that drives its net, or at a port with the cells it feeds.
    for name, (cell, connections) in design.instances.items():
        if name in unit:
            continue
        net = connections[0][1]
        driver = design.driver.get(net, (None, None))[0]
        if driver is not None:
            unit[name] = unit[driver]
            continue
        counts = Counter(unit[load] if load else endpoint_unit(design, load, pin)
                         for load, pin in design.loads.get(net, []) if load is None or unit.get(load))
        if not counts:
            raise PowerError(f"diode {name} sits on net {net}, which belongs to no unit")
        unit[name] = max(counts, key=lambda item: (counts[item], -UNITS.index(item)))
    return group, unit, detail


# TABLES

def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{round(value * 1e3, 2) + 0.0:.2f}"


def percent(value, total):
    return f"{100 * value / total:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group and by unit, as RST tables.")
    parser.add_argument("folder", type=Path, help="sign-off folder of one level, such as build/signoff/dmap_eco1")
    parser.add_argument("--registers", type=int, default=12,
                        help="register groups clocked every cycle to list, largest first")
    arguments = parser.parse_args()
    folder = arguments.folder

    power = read_instances(folder / "power" / "instances.tsv")
    figures = read_figures(folder / "report.json")
    cells = read_liberty(power_libraries(folder / "power" / "power.tcl"))
    instances, ports, assigns = read_netlist(folder / "layout" / "final.v")
    ports = expand_ports(folder / "layout" / "final.v", ports)
    design = Design(instances, cells, ports, assigns)
    group, unit, detail = classify(design)

    # Every instance with power has a group, and fill cells have none in the netlist.
    for name, (cell, *_values) in power.items():
        if name in group:
            if instances[name][0] != cell:
                raise PowerError(f"{name} is {cell} in the power table and {instances[name][0]} in the netlist")
        elif cell in cells and design.cells[cell].outputs() == [] and re.search(r"_(fill|decap)", cell):
            group[name], unit[name] = "fill and decap", None
        else:
            raise PowerError(f"{name} ({cell}) has power but is not in the final netlist")
    for name in instances:
        if name not in power:
            raise PowerError(f"{name} is in the final netlist but has no power")

    total = sum(values[4] for values in power.values())
    reported = figures["power_mw"] * 1e-3
    if abs(total - reported) > TOLERANCE * reported:
        raise PowerError(f"the instances sum to {total * 1e3:.3f} mW against power_mw {figures['power_mw']:.3f}")

    # GROUPS
    by_group = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, whole) in power.items():
        key = group[name]
        if key == "clock tree buffers":
            key = f"clock tree buffers, {detail[name].removeprefix('sg13g2_')}"
        entry = by_group[key]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += whole
    names = []
    for name in GROUPS:
        if name == "clock tree buffers":
            sizes = [key for key in by_group if key.startswith("clock tree buffers, ")]
            names += sorted(sizes, key=lambda key: -by_group[key][4])
        else:
            names.append(name)
    rows = [[name, by_group[name][0], milliwatts(by_group[name][1]), milliwatts(by_group[name][2]),
             milliwatts(by_group[name][3]), milliwatts(by_group[name][4]), percent(by_group[name][4], total)]
            for name in names]
    grouped = sum(by_group[name][4] for name in names)
    if abs(grouped - reported) > TOLERANCE * reported:
        raise PowerError(f"the groups sum to {grouped * 1e3:.3f} mW against power_mw {figures['power_mw']:.3f}")
    rows.append(["total", sum(by_group[name][0] for name in names), milliwatts(sum(by_group[name][1] for name in names)),
                 milliwatts(sum(by_group[name][2] for name in names)), milliwatts(sum(by_group[name][3] for name in names)),
                 milliwatts(grouped), "100.0"])
    print(f"Power of {figures.get('name', folder.name)} by group, typical corner, workload "
          f"(power_mw {figures['power_mw']:.2f})")
    print()
    print(table(["group", "cells", "internal", "switching", "leakage", "total (mW)", "%"], rows))
    print()

    # UNITS
    columns = ["flops behind a clock gate", "flops clocked every cycle", "logic", "hold buffers",
               "clock gates", "SRAMs", "clock tree"]
    by_unit = defaultdict(lambda: defaultdict(float))
    count = defaultdict(Counter)
    for name, (cell, internal, switching, leakage, whole) in power.items():
        if unit[name] is None:
            continue
        key = group[name]
        if key.startswith("flops clocked every cycle"):
            key = "flops clocked every cycle"
        elif key.startswith("clock tree"):
            key = "clock tree"
        by_unit[unit[name]][key] += whole
        count[unit[name]]["flops" if key.startswith("flops") else "other"] += 1
    unknown = set(by_unit) - set(UNITS)
    if unknown:
        raise PowerError(f"units outside the table: {', '.join(sorted(unknown))}")
    rows = []
    for name in UNITS:
        values = by_unit[name]
        rows.append([name, count[name]["flops"], milliwatts(values["flops behind a clock gate"]),
                     milliwatts(values["flops clocked every cycle"]),
                     milliwatts(values["logic"] + values["hold buffers"]),
                     milliwatts(values["clock gates"] + values["SRAMs"] + values["clock tree"]),
                     milliwatts(sum(values.values())), percent(sum(values.values()), total)])
    united = sum(sum(values.values()) for values in by_unit.values())
    fill = by_group["fill and decap"][4]
    if abs(united + fill - reported) > TOLERANCE * reported:
        raise PowerError(f"the units sum to {(united + fill) * 1e3:.3f} mW against power_mw {figures['power_mw']:.3f}")
    if fill:
        rows.append(["fill and decap", 0, "", "", "", "", milliwatts(fill), percent(fill, total)])
    rows.append(["total", sum(count[name]["flops"] for name in UNITS), "", "", "", "", milliwatts(united + fill), "100.0"])
    print(f"Power of {figures.get('name', folder.name)} by unit (mW)")
    print()
    print(table(["unit", "flops", "gated flops", "free flops", "logic", "gates, SRAMs, tree", "total", "%"], rows))
    print()

    # FREE-RUNNING REGISTERS
    if arguments.registers:
        registers = defaultdict(lambda: [0, 0.0])
        for name, (cell, *_values, whole) in power.items():
            if group[name] == "flops clocked every cycle, clk":
                stem = re.sub(r"g_(bank|lane)\[\d+\]", r"g_\1[*]", name)
                stem = re.sub(r"\[\d+\]|_clone\d+|\$.*", "", stem)
                stem = re.sub(r"^spare_\d+_\d+_", "spare_*_", stem)
                registers[stem][0] += 1
                registers[stem][1] += whole
        largest = sorted(registers.items(), key=lambda item: -item[1][1])
        shown = largest[:arguments.registers]
        rest = largest[arguments.registers:]
        rows = [[stem, bits, milliwatts(value), register_unit(stem.replace("[*]", "[0]") + "$")]
                for stem, (bits, value) in shown]
        if rest:
            rows.append([f"{len(rest)} other registers", sum(bits for _, (bits, _) in rest),
                         milliwatts(sum(value for _, (_, value) in rest)), ""])
        print(f"Registers of {figures.get('name', folder.name)} clocked every cycle of clk")
        print()
        print(table(["register", "flops", "mW", "unit"], rows))


if __name__ == "__main__":
    try:
        main()
    except PowerError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = [KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
               KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
TESTBENCH = ROOT / "tests/scan/scan_shift_tb.sv"

CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
EXTRA_BITS = 128                      # pattern bits beyond the longest chain
Q_DELAY_NS = 0.1                      # clock-to-output of every flop in simulation
CLONE_SUFFIX = re.compile(r"(_clone[0-9]+)+$")

# Cells that pass a scan or clock signal straight through
BUFFERS = re.compile(r"^sg13g2_(buf|clkbuf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp_\d+$")


class NetlistError(Exception):
    pass


# KIT CELL PINS

def model_ports(paths):
    """Input and output pin names of every module in the kit's Verilog models."""
    ports = {}
    for path in paths:
        if not path.exists():
            raise NetlistError(f"missing model {path}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {"input": set(), "output": set()}
            for kind, names in re.findall(r"\b(input|output)\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?\s*([^;]*);", body):
                pins[kind].update(part.strip() for part in names.split(",") if part.strip())
            ports[name] = pins
    return ports


# NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.X | re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind, word = match.lastgroup, match.group()
        if kind == "escaped" and re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_$]*", word):
            kind, word = "name", word[1:]
        if kind != "space":
            yield kind, word


def constant_bits(text):
    """A Verilog number as bit keys, most significant first."""
    if "'" not in text:
        value = int(text)
        return [f"'{bit}" for bit in format(value, "032b")]
    width, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        digits = format(int(digits), "b")
        per_digit = 1
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += [digit.replace("?", "z")] * per_digit
        else:
            bits += list(format(int(digit, 16), f"0{per_digit}b"))
    width = int(width) if width else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [f"'{bit}" for bit in bits]


class Netlist:
    """A flat gate-level netlist at bit level, with assigns resolved."""

    def __init__(self, path, cell_ports):
        self.path = Path(path)
        self.cell_ports = cell_ports
        self.ports = []                # (direction, name, range or None) in declaration order
        self.ranges = {}
        self.instances = []            # (cell, name, {pin: [bit, ...]})
        self.parent = {}
        self._parse(self.path.read_text())
        self._connect()

    # PARSING
    def _parse(self, text):
        self.stream = list(tokens(text))
        self.at = 0
        modules = sum(1 for kind, value in self.stream if kind == "name" and value == "module")
        if modules != 1:
            raise NetlistError(f"{self.path} holds {modules} modules, and a flat netlist has one")
        self._expect("module")
        self.top = self._next()[1]
        self._skip_to(";")
        while True:
            kind, word = self._next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                self._declaration(word)
            elif word in ("wire", "tri", "supply0", "supply1"):
                self._declaration(None)
            elif word == "assign":
                self._assign()
            elif kind in ("name", "escaped"):
                self._instance(word)
            else:
                raise NetlistError(f"unexpected {word!r} in {self.path}")

    def _next(self):
        if self.at >= len(self.stream):
            raise NetlistError(f"{self.path} ends early")
        self.at += 1
        return self.stream[self.at - 1]

    def _peek(self):
        return self.stream[self.at][1] if self.at < len(self.stream) else ""

    def _expect(self, word):
        found = self._next()[1]
        if found != word:
            raise NetlistError(f"expected {word!r}, found {found!r} in {self.path}")

    def _skip_to(self, word):
        while self._next()[1] != word:
            pass

    def _range(self):
        if self._peek() != "[":
            return None
        self._next()
        high = int(self._next()[1])
        self._expect(":")
        low = int(self._next()[1])
        self._expect("]")
        return high, low

    def _declaration(self, direction):
        if self._peek() in ("wire", "reg"):
            self._next()
        span = self._range()
        while True:
            name = self._next()[1]
            if span:
                self.ranges[name] = span
            if direction:
                self.ports.append((direction, name, span))
            if self._next()[1] == ";":
                return

    def _bits(self):
        """The bits of one expression, most significant first."""
        kind, word = self._next()
        if word == "{":
            bits = []
            while True:
                bits += self._bits()
                separator = self._next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"unexpected {separator!r} in a concatenation in {self.path}")
        if kind == "number":
            return constant_bits(word)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"unexpected {word!r} in an expression in {self.path}")
        name = word
        if self._peek() == "[":
            self._next()
            high = int(self._next()[1])
            low = high
            if self._peek() == ":":
                self._next()
                low = int(self._next()[1])
            self._expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def _assign(self):
        while True:
            left = self._bits()
            self._expect("=")
            right = self._bits()
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {self.path}")
            for a, b in zip(left, right):
                self._union(a, b)
            if self._next()[1] == ";":
                return

    def _instance(self, cell):
        if self._peek() == "#":
            raise NetlistError(f"parameterised instance of {cell} in {self.path}")
        name = self._next()[1]
        self._expect("(")
        pins = {}
        while self._peek() != ")":
            self._expect(".")
            pin = self._next()[1]
            self._expect("(")
            pins[pin] = [] if self._peek() == ")" else self._bits()
            self._expect(")")
            if self._peek() == ",":
                self._next()
        self._expect(")")
        self._expect(";")
        if cell not in self.cell_ports:
            raise NetlistError(f"{name} is a {cell}, which has no model")
        self.instances.append((cell, name, pins))

    # CONNECTIVITY
    def _find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def _union(self, a, b):
        a, b = self._find(a), self._find(b)
        if a != b:
            self.parent[a] = b

    def net(self, bit):
        return self._find(bit)

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def _connect(self):
        self.driver = {}
        for direction, name, _ in self.ports:
            if direction == "input":
                for bit in self.port_bits(name):
                    self.driver[self.net(bit)] = ("port", bit)
        for index, (cell, name, pins) in enumerate(self.instances):
            outputs = self.cell_ports[cell]["output"]
            for pin, bits in pins.items():
                if pin not in outputs:
                    continue
                for bit in bits:
                    net = self.net(bit)
                    if net in self.driver:
                        raise NetlistError(f"net of {name}/{pin} has a second driver")
                    self.driver[net] = (index, pin)

    def pin_net(self, index, pin):
        bits = self.instances[index][2].get(pin, [])
        return self.net(bits[0]) if len(bits) == 1 else None

    # SIMULATION COPY
    def write_simulation(self, path, sdf_path, delay_ns):
        """A copy with plain instance and net names, which Icarus and its SDF reader accept, and an SDF
        that gives every flop a clock-to-output delay."""
        names = {}
        for direction, name, _ in self.ports:
            if direction == "input":
                for bit in self.port_bits(name):
                    names.setdefault(self.net(bit), bit)
        for direction, name, _ in self.ports:
            if direction != "input":
                for bit in self.port_bits(name):
                    names.setdefault(self.net(bit), bit)
        wires = []

        def text_of(bit):
            if bit.startswith("'"):
                return f"1'b{bit[1]}"
            net = self.net(bit)
            if net.startswith("'"):
                return f"1'b{net[1]}"
            if net not in names:
                names[net] = f"n{len(wires)}"
                wires.append(names[net])
            return names[net]

        lines = []
        flops = []
        for index, (cell, name, pins) in enumerate(self.instances):
            connections = []
            for pin, bits in pins.items():
                parts = [text_of(bit) for bit in bits]
                connections.append(f".{pin}({parts[0] if len(parts) == 1 else '{' + ', '.join(parts) + '}'})")
            lines.append(f"  {cell} i{index} ({', '.join(connections)});")
            ports = self.cell_ports[cell]
            if "CLK" in ports["input"] and ports["output"] & {"Q", "Q_N"}:
                flops.append((cell, index, sorted(ports["output"] & {"Q", "Q_N"})))

        assigns = []
        for direction, name, _ in self.ports:
            if direction == "output":
                for bit in self.port_bits(name):
                    source = text_of(bit)
                    if source != bit:
                        assigns.append(f"  assign {bit} = {source};")

        header = ["`timescale 1ns/1ps", f"module {self.top} ({', '.join(name for _, name, _ in self.ports)});"]
        for direction, name, span in self.ports:
            header.append(f"  {direction} {'[%d:%d] ' % span if span else ''}{name};")
        header += [f"  wire {wire};" for wire in wires]
        path.write_text("\n".join(header + assigns + lines + ["endmodule", ""]))

        entries = []
        for cell, index, outputs in flops:
            paths = " ".join(f"(IOPATH (posedge CLK) {pin} ({delay_ns}) ({delay_ns}))" for pin in outputs)
            entries.append(f' (CELL (CELLTYPE "{cell}") (INSTANCE i{index}) (DELAY (ABSOLUTE {paths})))')
        sdf_path.write_text("\n".join(['(DELAYFILE', ' (SDFVERSION "3.0")', f' (DESIGN "{self.top}")',
                                       ' (TIMESCALE 1ns)'] + entries + [')', '']))


# CHAIN TRACING

def through_buffers(netlist, net):
    """The net and inversion count behind any buffers, delay cells and inverters in front of a net."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            break
        cell = netlist.instances[driver[0]][0]
        if BUFFERS.match(cell):
            net = netlist.pin_net(driver[0], "A")
        elif INVERTERS.match(cell):
            net = netlist.pin_net(driver[0], "A")
            inversions += 1
        else:
            break
    return net, inversions


def clock_port(netlist, net):
    """The clock port behind a clock pin, through buffers and clock gates, or None."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        cell = netlist.instances[driver[0]][0]
        if BUFFERS.match(cell):
            net = netlist.pin_net(driver[0], "A")
        elif CLOCK_GATES.match(cell):
            net = netlist.pin_net(driver[0], "CLK")
        else:
            return None
    return None


def trace_chains(netlist):
    """Each chain from scan_out back to scan_in, as flop indices in shift order, and its inversion count.
    Raises NetlistError on the first break."""
    chains = []
    for chain in range(len(CHAIN_CLOCKS)):
        flops = []
        inversions = 0
        net = netlist.net(f"scan_out[{chain}]")
        while True:
            net, flipped = through_buffers(netlist, net)
            inversions += flipped
            driver = netlist.driver.get(net)
            if driver is None:
                what = "is tied to a constant" if net.startswith("'") else "has no driver"
                raise NetlistError(f"chain {chain} is cut: the scan net {len(flops)} flops from scan_out {what}")
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    raise NetlistError(f"chain {chain} starts at port {driver[1]}")
                break
            index, pin = driver
            cell, name, _ = netlist.instances[index]
            if "SCD" not in netlist.cell_ports[cell]["input"] or pin not in ("Q", "Q_N"):
                raise NetlistError(f"chain {chain} passes through {cell} {name} ({pin})")
            if index in flops:
                raise NetlistError(f"chain {chain} loops at {name}")
            flops.append(index)
            inversions += pin == "Q_N"
            net = netlist.pin_net(index, "SCD")
        chains.append((list(reversed(flops)), inversions % 2))
    return chains


def check_structure(netlist, chains):
    """Problems with scan enables, clocks and flops off the chains, and the number of copies."""
    problems = []
    scan_enable = netlist.net("scan_en")
    owner = {}
    for chain, (flops, _) in enumerate(chains):
        for index in flops:
            if index in owner:
                problems.append(f"{netlist.instances[index][1]} is on chains {owner[index]} and {chain}")
            owner[index] = chain
            name = netlist.instances[index][1]
            if through_buffers(netlist, netlist.pin_net(index, "SCE"))[0] != scan_enable:
                problems.append(f"SCE of {name} (chain {chain}) is not scan_en")
            clock = clock_port(netlist, netlist.pin_net(index, "CLK"))
            if clock != CHAIN_CLOCKS[chain]:
                problems.append(f"{name} on chain {chain} is clocked from {clock or 'no port'}, not {CHAIN_CLOCKS[chain]}")

    # A copy that the clone step made shares its original's data, scan data and clock, so it shifts the same bits.
    # Its data may come from a copy of the original's driver, which holds the same bits.
    def data_source(index):
        net = through_buffers(netlist, netlist.pin_net(index, "D"))[0]
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return net
        return CLONE_SUFFIX.sub("", netlist.instances[driver[0]][1])

    twins = {}
    for index in owner:
        key = (data_source(index),
               through_buffers(netlist, netlist.pin_net(index, "SCD"))[0],
               clock_port(netlist, netlist.pin_net(index, "CLK")))
        twins[key] = index
    copies = 0
    spares = 0
    for index, (cell, name, pins) in enumerate(netlist.instances):
        ports = netlist.cell_ports[cell]
        sequential = "CLK" in ports["input"] and ports["output"] & {"Q", "Q_N"}
        if not sequential or index in owner:
            continue
        if name.startswith("spare_"):
            spares += 1
            continue
        if "SCD" not in ports["input"]:
            problems.append(f"{name} is a {cell}, which has no scan input")
            continue
        key = (data_source(index),
               through_buffers(netlist, netlist.pin_net(index, "SCD"))[0],
               clock_port(netlist, netlist.pin_net(index, "CLK")))
        if key in twins:
            copies += 1
        else:
            problems.append(f"scan flop {name} is on no chain")
    return problems, copies, spares


# SIMULATION

def simulate(netlist, chains, work, seed):
    work.mkdir(parents=True, exist_ok=True)
    design = work / "dmap_scan.v"
    sdf = work / "dmap_scan.sdf"
    netlist.write_simulation(design, sdf, Q_DELAY_NS)
    for model in SRAM_MODELS:
        if not model.exists():
            raise NetlistError(f"missing model {model}")

    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL", "-o", str(image), "-s", "scan_shift_tb",
               str(TESTBENCH), str(design), *map(str, SRAM_MODELS)]
    for model in CELL_MODELS:
        command += ["-l", str(model)]
    build = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        raise NetlistError(f"iverilog failed, see {work / 'iverilog.log'}")

    arguments = [f"+sdf={sdf}", f"+seed={seed}", f"+extra={EXTRA_BITS}"]
    for chain, (flops, inversions) in enumerate(chains):
        arguments += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversions}"]
    run = subprocess.run(["vvp", "-n", str(image), *arguments], capture_output=True, text=True, timeout=3600)
    log = run.stdout + run.stderr
    (work / "vvp.log").write_text(log)
    if re.search(r"SDF (ERROR|WARNING)", log):
        raise NetlistError(f"the SDF was not applied in full, see {work / 'vvp.log'}")
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) compared (\d+) differ (\d+) unknown (\d+) first (-?\d+)$", log, re.M):
        results[int(match[1])] = tuple(int(value) for value in match.groups()[1:])
    if run.returncode or len(results) != len(chains):
        raise NetlistError(f"the simulation gave no result for every chain, see {work / 'vvp.log'}")
    return results


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    try:
        if not Path(options.netlist).exists():
            raise NetlistError(f"no netlist at {options.netlist}")
        netlist = Netlist(options.netlist, model_ports(CELL_MODELS + SRAM_MODELS))
        chains = trace_chains(netlist)
    except NetlistError as error:
        print(f"scan-shift structure: FAIL, {error}")
        return 1

    problems, copies, spares = check_structure(netlist, chains)
    total = sum(len(flops) for flops, _ in chains)
    if problems:
        shown = "; ".join(problems[:5]) + (f"; and {len(problems) - 5} more" if len(problems) > 5 else "")
        print(f"scan-shift structure: FAIL, {len(problems)} problems: {shown}")
    else:
        print(f"scan-shift structure: pass, {total} flops on {len(chains)} chains, "
              f"{copies} cloned flops off the chains shift with their originals, {spares} spare flops off the chains")

    try:
        results = simulate(netlist, chains, Path(options.work), options.seed)
    except (NetlistError, subprocess.TimeoutExpired) as error:
        print(f"scan-shift simulation: FAIL, {error}")
        return 1

    failed = bool(problems)
    for chain, (flops, inversions) in enumerate(chains):
        compared, differ, unknown, first = results[chain]
        label = f"scan-shift chain {chain} on {CHAIN_CLOCKS[chain]}"
        inverted = ", inverting" if inversions else ""
        if differ or unknown or compared < EXTRA_BITS:
            failed = True
            print(f"{label}: FAIL, {len(flops)} flops{inverted}, {differ} of {compared} bits differ and "
                  f"{unknown} are unknown, first at shift cycle {first}")
        else:
            print(f"{label}: pass, {len(flops)} flops{inverted}, {compared} bits shifted out unchanged")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan-shift: FAIL, the script stopped: {type(error).__name__}: {error}")
        sys.exit(1)

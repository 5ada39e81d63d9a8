#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 10.0


class CheckError(Exception):
    pass


# TECHNOLOGY LIMITS

def technology_limits(lef_path):
    """Layers in stack order as (name, type), and each layer's DCCURRENTDENSITY AVERAGE in mA per um or per cut."""
    path = Path(lef_path)
    if not path.exists():
        raise CheckError(f"no technology LEF at {lef_path}")
    text = re.sub(r"#[^\n]*", "", path.read_text())
    stack = []
    limits = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind[1] not in ("ROUTING", "CUT"):
            continue
        stack.append((name, kind[1]))
        rules = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if len(rules) > 1:
            raise CheckError(f"{name} has more than one DCCURRENTDENSITY AVERAGE rule")
        if rules:
            value = rules[0].split()
            if len(value) != 1 or not re.fullmatch(r"[0-9.eE+-]+", value[0]):
                raise CheckError(f"the DCCURRENTDENSITY of {name} is a table ({rules[0].strip()}), which this check does not read")
            limits[name] = float(value[0])
    if not stack:
        raise CheckError(f"{lef_path} has no routing or cut layer")
    return stack, limits


def cut_between(stack, lower, upper):
    names = [name for name, _ in stack]
    if lower not in names or upper not in names:
        raise CheckError(f"the layers {lower} and {upper} are not in the technology LEF")
    low, high = sorted((names.index(lower), names.index(upper)))
    between = stack[low + 1:high]
    if len(between) != 1 or between[0][1] != "CUT":
        raise CheckError(f"{lower} and {upper} are not joined by one cut layer")
    return between[0][0]


# SUPPLY SHAPES

class Shapes:
    """The supply metal of each net from the database dump, indexed by grid bucket."""

    def __init__(self, path):
        path = Path(path)
        if not path.exists():
            raise CheckError(f"no shape dump at {path}")
        self.units = None
        self.nets = []
        self.buckets = defaultdict(list)           # (net, layer, bx, by) -> [rect]
        self.vias = []                             # (net, cut layer, bottom, top, x, y, [(cx, cy)])
        self.via_points = defaultdict(list)        # (net, cut layer, x, y) -> [via index]
        self.via_buckets = defaultdict(list)       # (net, cut layer, bx, by) -> [via index]
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "units" and len(fields) == 2:
                self.units = int(fields[1])
            elif fields[0] == "net" and len(fields) == 2:
                self.nets.append(fields[1])
            elif fields[0] == "shape" and len(fields) == 7:
                self._add_shape(fields[1], fields[2], tuple(int(value) for value in fields[3:]))
            elif fields[0] == "via" and len(fields) >= 8:
                cuts = [tuple(int(value) for value in pair.split(",")) for pair in fields[7:]]
                index = len(self.vias)
                x, y = int(fields[5]), int(fields[6])
                self.vias.append((fields[1], fields[2], fields[3], fields[4], x, y, cuts))
                for point in set(cuts) | {(x, y)}:
                    self.via_points[(fields[1], fields[2], *point)].append(index)
                size = BUCKET_UM * self.units
                self.via_buckets[(fields[1], fields[2], int(x // size), int(y // size))].append(index)
            else:
                raise CheckError(f"unreadable line {number} of {path}: {line[:80]}")
        if not self.units or not self.nets:
            raise CheckError(f"{path} names no units or no supply net")

    def _add_shape(self, net, layer, rect):
        size = BUCKET_UM * self.units
        for bx in range(int(rect[0] // size), int(rect[2] // size) + 1):
            for by in range(int(rect[1] // size), int(rect[3] // size) + 1):
                self.buckets[(net, layer, bx, by)].append(rect)

    def via_of(self, net, cut, lower, start, upper, end):
        """The via that a via segment stands for. Its ends are normally on a cut or on the via's centre, but the
        solver may have merged either end into a node further along its wire. The via is then the nearest one
        that lies on the metal under both ends."""
        for point in (end, start):
            found = self.via_points.get((net, cut, *point))
            if found:
                return found[0]
        below = self.containing(net, lower, start)
        above = self.containing(net, upper, end)
        size = BUCKET_UM * self.units
        nearest = None
        for point in (start, end):
            bx, by = int(point[0] // size), int(point[1] // size)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for index in self.via_buckets.get((net, cut, bx + dx, by + dy), ()):
                        x, y = self.vias[index][4:6]
                        if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in below):
                            continue
                        if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in above):
                            continue
                        distance = abs(x - start[0]) + abs(y - start[1]) + abs(x - end[0]) + abs(y - end[1])
                        if nearest is None or distance < nearest[0]:
                            nearest = (distance, index)
        return nearest[1] if nearest else None

    def containing(self, net, layer, point):
        size = BUCKET_UM * self.units
        key = (net, layer, int(point[0] // size), int(point[1] // size))
        return [rect for rect in self.buckets.get(key, ())
                if rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]]


def narrow_side(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def wire_width(shapes, net, layer, start, end):
    """Width in database units of the metal that carries a segment, and whether one shape holds all of it.
    Where no single shape holds both ends, the narrower end counts."""
    at_start = shapes.containing(net, layer, start)
    at_end = shapes.containing(net, layer, end)
    if not at_start or not at_end:
        return None, False
    both = [rect for rect in at_start if rect in at_end]
    if both:
        return max(narrow_side(rect) for rect in both), True
    return min(max(map(narrow_side, at_start)), max(map(narrow_side, at_end))), False


# CURRENTS

def read_currents(path, units):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"no current file at {path}")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                start = (round(float(row[1]) * units), round(float(row[2]) * units))
                end = (round(float(row[4]) * units), round(float(row[5]) * units))
                current = float(row[6])
                if not math.isfinite(current):
                    raise ValueError
            except ValueError:
                raise CheckError(f"unreadable line {number} of {path}: {','.join(row)[:80]}") from None
            rows.append((row[0], start, row[3], end, abs(current)))
    if not rows:
        raise CheckError(f"{path} holds no segment")
    return rows


def judge_net(net, rows, shapes, stack, limits, worst, problems):
    """Fold one net's segments into the worst ratio per layer, and list what could not be judged."""
    units = shapes.units
    via_rows = defaultdict(list)
    unmatched = defaultdict(int)
    bridged = 0

    for lower, start, upper, end, current in rows:
        if lower == upper:
            if lower not in limits:
                raise CheckError(f"{lower} has no DCCURRENTDENSITY in the technology LEF")
            width, whole = wire_width(shapes, net, lower, start, end)
            if width is None:
                unmatched[lower] += 1
                continue
            bridged += not whole
            limit = limits[lower] * 1e-3 * width / units
            place = f"{net} {lower} ({start[0] / units:g}, {start[1] / units:g}) to ({end[0] / units:g}, {end[1] / units:g}), " \
                    f"{current * 1e3:.3g} mA in {width / units:g} um"
            ratio = current / limit
            if ratio > worst.get(lower, (-1.0, ""))[0]:
                worst[lower] = (ratio, place)
            continue

        cut = cut_between(stack, lower, upper)
        found = shapes.via_of(net, cut, lower, start, upper, end)
        if found is None:
            unmatched[cut] += 1
            continue
        via_rows[found].append(current)

    for index, currents in via_rows.items():
        _, cut, _, _, x, y, cuts = shapes.vias[index]
        if cut not in limits:
            raise CheckError(f"{cut} has no DCCURRENTDENSITY in the technology LEF")
        if len(currents) == 1:
            per_cut = currents[0] / len(cuts)
        elif len(currents) == len(cuts):
            per_cut = max(currents)
        else:
            unmatched[cut] += len(currents)
            continue
        ratio = per_cut / (limits[cut] * 1e-3)
        place = f"{net} {cut} at ({x / units:g}, {y / units:g}), {per_cut * 1e3:.3g} mA a cut over {len(cuts)} cuts"
        if ratio > worst.get(cut, (-1.0, ""))[0]:
            worst[cut] = (ratio, place)

    for layer, count in sorted(unmatched.items()):
        problems.append(f"{count} segments of {net} on {layer} lie on no shape of the database")
    return bridged


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the technology LEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes", required=True, help="dump of the supply metal from em_check.tcl")
    parser.add_argument("--currents", required=True, help="folder with NET.current.csv for each supply net")
    options = parser.parse_args()

    try:
        stack, limits = technology_limits(options.lef)
        shapes = Shapes(options.shapes)
        worst = {}
        problems = []
        bridged = 0
        segments = 0
        for net in shapes.nets:
            stem = re.sub(r"[^\w.!-]", "_", net)
            rows = read_currents(Path(options.currents) / f"{stem}.current.csv", shapes.units)
            segments += len(rows)
            bridged += judge_net(net, rows, shapes, stack, limits, worst, problems)
    except CheckError as error:
        print(f"em-check: FAIL, {error}")
        return 1

    failed = bool(problems)
    order = [name for name, _ in stack]
    for layer in sorted(worst, key=order.index):
        ratio, place = worst[layer]
        unit = "a cut" if dict(stack)[layer] == "CUT" else "a um of width"
        verdict = "FAIL" if ratio > 1.0 else "pass"
        failed |= ratio > 1.0
        print(f"em-check {layer}: {verdict}, worst {100 * ratio:.1f} % of {limits[layer]:g} mA {unit}, {place}")
    for problem in problems:
        print(f"em-check: FAIL, {problem}")
    print(f"em-check: {'FAIL' if failed else 'pass'}, {segments} segments and vias of {', '.join(shapes.nets)}, "
          f"{bridged} segments across two shapes judged at the narrower")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"em-check: FAIL, the script stopped: {type(error).__name__}: {error}")
        sys.exit(1)

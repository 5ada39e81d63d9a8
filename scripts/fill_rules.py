#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy

KIT_RULES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
RCX_SCRIPT = Path(__file__).resolve().parent / "fill_rcx.tcl"

# Layer numbers of the rules file
RULE_LAYERS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6, "TopMetal2": 7}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# The sign-off command applies its spread to the kit's nominal file by name only, so these files carry it.
CORNERS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def extract(out, odb, rules, mode, spef, threads):
    env = dict(os.environ, FILL_RCX_MODE=mode, FILL_RCX_OUT=str(out), FILL_RCX_ODB=str(odb),
               FILL_RCX_RULES=str(rules), FILL_RCX_SPEF=spef)
    log = out / Path(spef).with_suffix(".log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), str(RCX_SCRIPT)],
                                env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (out / spef).exists():
        sys.exit(f"fill-rules: FAIL, extraction {mode} stopped, see {log}")


def net_capacitance(path):
    """Total capacitance of each net in fF."""
    text = path.read_text()
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    scale = float(unit.group(1)) * {"PF": 1e3, "FF": 1.0}[unit.group(2).upper()]
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", text[:text.index("*D_NET")], re.M))
    found = {}
    for index, total in re.findall(r"^\*D_NET\s+\*(\d+)\s+(\S+)", text, re.M):
        found[names[index].replace("\\", "")] = float(total) * scale
    if not found:
        sys.exit(f"fill-rules: FAIL, no net in {path}")
    return found


def wire_lengths(path):
    lengths = collections.defaultdict(dict)
    signal = {}
    for line in path.read_text().splitlines()[1:]:
        net, kind, layer, length = line.split("\t")
        name = net.replace("\\", "")
        lengths[name][layer] = float(length)
        signal[name] = kind
    return lengths, signal


def fit(capacitance, lengths, nets, layers):
    """Least-squares capacitance per um on each routed layer."""
    matrix = numpy.array([[lengths[net].get(layer, 0.0) for layer in layers] for net in nets])
    values = numpy.array([capacitance[net] for net in nets])
    solution, *_ = numpy.linalg.lstsq(matrix, values, rcond=None)
    return dict(zip(layers, solution)), matrix


def scaled_rules(text, factors):
    """The kit's rules with the coupling and fringe columns of each layer's tables scaled."""
    lines = []
    factor = 1.0
    for line in text.splitlines():
        header = re.match(r"Metal (\d+) (OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)\b", line)
        if header:
            number = int(header.group(1))
            factor = 1.0 if header.group(2) == "RESOVER" else factors.get(number, 1.0)
        fields = line.split()
        if len(fields) == 4 and not line.startswith(("DIST", "WIDTH", "Metal")) and factor != 1.0:
            try:
                _, coupling, fringe, _ = (float(field) for field in fields)
            except ValueError:
                lines.append(line)
                continue
            line = f"{fields[0]} {coupling * factor:.6g} {fringe * factor:.6g} {fields[3]}"
        lines.append(line)
    return "\n".join(lines) + "\n"


def write_rules(out, prefix, factors):
    kit = KIT_RULES.read_text()
    for corner, spread in CORNERS.items():
        scale = {number: spread for number in RULE_LAYERS.values()}
        for layer, factor in factors.items():
            scale[RULE_LAYERS[layer]] = factor * spread
        (out / f"{prefix}_{corner}.rules").write_text(scaled_rules(kit, scale))


def read_factors(path):
    factors = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in SIGNAL_LAYERS:
            sys.exit(f"fill-rules: FAIL, unread line in {path}: {line}")
        factors[fields[0]] = float(fields[1])
    if not factors:
        sys.exit(f"fill-rules: FAIL, no factor in {path}")
    return factors


def main():
    parser = argparse.ArgumentParser(description="Per-corner extraction rules that carry the metal fill.")
    parser.add_argument("odb", type=Path, nargs="?", help="routed and filled database")
    parser.add_argument("out", type=Path, help="build folder for the rules and the extractions")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--prefix", default="dmap_b0_fill")
    parser.add_argument("--factors", type=Path, help="write the rules from these factors, without extraction")
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.factors:
        factors = read_factors(args.factors)
        write_rules(out, args.prefix, factors)
        print(f"fill-rules: {', '.join(f'{layer} {factor:.4f}' for layer, factor in factors.items())} from {args.factors}")
        return
    if args.odb is None:
        sys.exit("fill-rules: FAIL, give the filled database or --factors")
    odb = args.odb.resolve()

    # EXTRACTIONS OF THE SAMPLE
    extract(out, odb, KIT_RULES, "plain", "plain.spef", args.threads)
    extract(out, odb, KIT_RULES, "grounded", "grounded.spef", args.threads)
    plain = net_capacitance(out / "plain.spef")
    grounded = net_capacitance(out / "grounded.spef")
    lengths, signal = wire_lengths(out / "lengths.tsv")
    nets = sorted(net for net in lengths if net in plain and net in grounded)
    if len(nets) < 0.9 * len(plain):
        sys.exit(f"fill-rules: FAIL, only {len(nets)} of {len(plain)} extracted nets have wire lengths")

    # PER-LAYER FACTOR
    # A layer that carries no routed wire (Metal1 here) keeps the kit's values.
    routed = [layer for layer in SIGNAL_LAYERS if any(layer in lengths[net] for net in nets)]
    nominal, matrix = fit(plain, lengths, nets, routed)
    filled, _ = fit(grounded, lengths, nets, routed)
    factors = {}
    report = [f"{'layer':10} {'length_um':>12} {'plain_fF_um':>12} {'filled_fF_um':>12} {'factor':>8}"]
    for column, layer in enumerate(routed):
        if nominal[layer] <= 0:
            sys.exit(f"fill-rules: FAIL, no positive capacitance fitted on {layer}")
        factors[layer] = max(1.0, filled[layer] / nominal[layer])
        report.append(f"{layer:10} {matrix[:, column].sum():12.0f} {nominal[layer] * 1e3:12.4f} "
                      f"{filled[layer] * 1e3:12.4f} {factors[layer]:8.4f}")
    total_plain = sum(plain[net] for net in nets)
    total_grounded = sum(grounded[net] for net in nets)
    report.append(f"total capacitance of {len(nets)} nets: plain {total_plain / 1e3:.3f} pF, "
                  f"fill grounded {total_grounded / 1e3:.3f} pF ({100 * (total_grounded / total_plain - 1):+.2f} %)")

    # RULE FILES
    # The factors go to a file of their own, which the project commits.
    factors = {layer: round(factor, 4) for layer, factor in factors.items()}
    (out / "factors.txt").write_text("# Fill factor of each routed layer, generated by scripts/fill_rules.py from the "
                                     "filled database of stepping B0\n"
                                     + "".join(f"{layer} {factor:.4f}\n" for layer, factor in factors.items()))
    write_rules(out, args.prefix, factors)

    # PROBE: UNFILLED LAYOUT WITH THE TYPICAL RULES
    extract(out, odb, out / f"{args.prefix}_typ.rules", "probe", "probe.spef", args.threads)
    probe = net_capacitance(out / "probe.spef")
    total_probe = sum(probe[net] for net in nets)
    report.append(f"typical rules on the unfilled layout: {total_probe / 1e3:.3f} pF "
                  f"({100 * (total_probe / total_plain - 1):+.2f} % against plain, "
                  f"{100 * (total_probe / total_grounded - 1):+.2f} % against fill grounded)")
    report.append("")
    report.append(f"{'layer':10} {'plain_pF':>10} {'probe_pF':>10} {'change':>8}")
    for column, layer in enumerate(routed):
        layer_plain = matrix[:, column].sum() * nominal[layer] / 1e3
        report.append(f"{layer:10} {layer_plain:10.3f} {layer_plain * factors[layer]:10.3f} "
                      f"{100 * (factors[layer] - 1):+7.2f}%")

    # WORST NETS
    report.append("")
    report.append(f"{'net':60} {'type':6} {'plain_fF':>9} {'grounded_fF':>11} {'probe_fF':>9} {'grounded':>9} {'probe':>8}")
    changes = sorted(nets, key=lambda net: grounded[net] - plain[net], reverse=True)
    for net in changes[:25]:
        report.append(f"{net:60} {signal[net]:6} {plain[net]:9.2f} {grounded[net]:11.2f} {probe[net]:9.2f} "
                      f"{100 * (grounded[net] / plain[net] - 1):+8.1f}% {100 * (probe[net] / plain[net] - 1):+7.1f}%")
    clocks = [net for net in nets if signal[net] == "CLOCK" and plain[net] > 0]
    clocks.sort(key=lambda net: grounded[net] / plain[net], reverse=True)
    report.append("")
    for net in clocks[:15]:
        report.append(f"{net:60} {signal[net]:6} {plain[net]:9.2f} {grounded[net]:11.2f} {probe[net]:9.2f} "
                      f"{100 * (grounded[net] / plain[net] - 1):+8.1f}% {100 * (probe[net] / plain[net] - 1):+7.1f}%")
    report.append("")
    for kind in ("CLOCK", "SIGNAL"):
        group = [net for net in nets if signal[net] == kind and plain[net] > 0]
        if not group:
            continue
        ratios = numpy.array([grounded[net] / plain[net] - 1 for net in group])
        probe_ratios = numpy.array([probe[net] / plain[net] - 1 for net in group])
        report.append(f"{kind} nets {len(group)}: fill grounded mean {100 * ratios.mean():+.2f} %, "
                      f"max {100 * ratios.max():+.2f} %; typical rules mean {100 * probe_ratios.mean():+.2f} %, "
                      f"max {100 * probe_ratios.max():+.2f} %")
        error = numpy.array([probe[net] / grounded[net] - 1 for net in group])
        low, median, high = numpy.percentile(error, [1, 50, 99])
        report.append(f"  typical rules against fill grounded, per net: 1st percentile {100 * low:+.1f} %, "
                      f"median {100 * median:+.1f} %, 99th percentile {100 * high:+.1f} %, "
                      f"{(error < -0.05).sum()} nets more than 5 % under")

    text = "\n".join(report) + "\n"
    (out / "fill_rules.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CELL_MODELS, Q_DELAY_NS, SRAM_MODELS, Netlist, NetlistError, model_ports  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests/xcheck/reset_xcheck_tb.sv"
OUTPUTS = ["llr_tvalid", "llr_tdata", "ring_out_valid", "ring_out_data"]


def run(label, sources, work, plusargs):
    """Build and run the bench on one view of the design, and give its result line and verdict."""
    work.mkdir(parents=True, exist_ok=True)
    image = work / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL", "-o", str(image), "-s", "reset_xcheck_tb",
               str(TESTBENCH), *map(str, sources), *map(str, SRAM_MODELS)]
    for model in CELL_MODELS:
        command += ["-l", str(model)]
    build = subprocess.run(command, capture_output=True, text=True)
    (work / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        return f"reset-xcheck {label}: FAIL, iverilog failed, see {work / 'iverilog.log'}", False

    try:
        simulation = subprocess.run(["vvp", "-n", str(image), *plusargs], capture_output=True, text=True,
                                    timeout=3600)
    except subprocess.TimeoutExpired:
        return f"reset-xcheck {label}: FAIL, the simulation ran past an hour", False
    log = simulation.stdout + simulation.stderr
    (work / "vvp.log").write_text(log)
    annotated = any(argument.startswith("+sdf=") for argument in plusargs)
    if re.search(r"SDF (ERROR|WARNING)", log) or (annotated and "XCHECK annotated" not in log):
        return f"reset-xcheck {label}: FAIL, the SDF was not applied in full, see {work / 'vvp.log'}", False

    span = re.search(r"^XCHECK checked from (\S+) ns to (\S+) ns, (\d+) LLR beats, (\d+) ring bytes$", log, re.M)
    unknown = {name: re.search(rf"^XCHECK {name} unknown (\d+) first (\S+)$", log, re.M) for name in OUTPUTS}
    start_ups = re.search(r"^XCHECK start-ups failed (\d+)$", log, re.M)
    if simulation.returncode or not span or not start_ups or not all(unknown.values()):
        return f"reset-xcheck {label}: FAIL, the bench gave no complete result, see {work / 'vvp.log'}", False

    misses = [f"{name} unknown {match[1]} times from {match[2]} ns" for name, match in unknown.items()
              if int(match[1])]
    if int(start_ups[1]):
        misses.append(f"{start_ups[1]} start-ups passed no symbol to llr_tvalid")
    if misses:
        return f"reset-xcheck {label}: FAIL, {'; '.join(misses)}", False
    return (f"reset-xcheck {label}: pass, {', '.join(OUTPUTS)} known from {span[1]} ns to {span[2]} ns "
            f"({span[3]} LLR beats, {span[4]} ring bytes)"), True


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation on the RTL and a netlist.")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL source files")
    parser.add_argument("--netlist", help="final netlist, also simulated when given")
    parser.add_argument("--work", default="build/checks/xcheck")
    options = parser.parse_args()
    work = Path(options.work)

    missing = [name for name in options.rtl if not Path(name).exists()]
    if missing:
        print(f"reset-xcheck rtl: FAIL, missing {', '.join(missing)}")
        passed = False
    else:
        line, passed = run("rtl", options.rtl, work / "rtl", [])
        print(line)

    if options.netlist is None:
        return 0 if passed else 1
    if not Path(options.netlist).exists():
        print(f"reset-xcheck netlist: FAIL, no netlist at {options.netlist}")
        return 1
    try:
        netlist = Netlist(options.netlist, model_ports(CELL_MODELS + SRAM_MODELS))
    except NetlistError as error:
        print(f"reset-xcheck netlist: FAIL, {error}")
        return 1
    (work / "netlist").mkdir(parents=True, exist_ok=True)
    design = work / "netlist/dmap_sim.v"
    sdf = work / "netlist/dmap_sim.sdf"
    netlist.write_simulation(design, sdf, Q_DELAY_NS)
    line, netlist_passed = run("netlist", [design], work / "netlist", [f"+sdf={sdf}"])
    print(line)
    return 0 if passed and netlist_passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"reset-xcheck: FAIL, the script stopped: {type(error).__name__}: {error}")
        sys.exit(1)

#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import CheckError, simulate, write_file_list

HARNESS = "scripts/reset_x_tb.sv"
CONTROL = ["raw_ready", "cor_valid", "cor_last", "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_bresp",
           "cfg_arready", "cfg_rvalid", "cfg_rresp", "scan_out"]
DATA = ["cor_data", "cor_tag", "cfg_rdata"]
CYCLES = 400
TIMEOUT = 1800
LINE = re.compile(r"output (\w+) unknown (\d+) first (\S+) last (\S+) settled (\S+)")


def rtl_sources(path):
    if not os.path.isfile(path):
        raise CheckError(f"design file {path} not found")
    with open(path) as design:
        files = json.load(design)["files"]
    return files


def run(name, sources, work):
    file_list = os.path.join(work, f"reset_x_{name}.f")
    write_file_list(file_list, sources + [HARNESS])
    log_path = os.path.join(work, f"reset_x_{name}.log")
    started = time.time()
    status, text = simulate(file_list, [f"+cycles={CYCLES}"], log_path, TIMEOUT)
    print(f"reset x: {name}: {CYCLES} clk_core cycles after reset in {time.time() - started:.0f} s, log {log_path}")
    for line in text.splitlines():
        if line.startswith("reset from"):
            print(f"reset x: {name}: {line}")

    problems = []
    results = {match.group(1): match.groups()[1:] for match in map(LINE.match, text.splitlines()) if match}
    if status != 0:
        problems.append(f"{name}: the simulator ended with status {status}")
    if "harness done" not in text or any(output not in results for output in CONTROL + DATA):
        problems.append(f"{name}: the simulation reported {len(results)} of {len(CONTROL + DATA)} outputs")
        return problems

    print(f"{'output':<12} {'kind':<8} {'unknown':>8} {'first ns':>10} {'last ns':>10} {'known from ns':>14}")
    for output in CONTROL + DATA:
        count, first, last, settled = results[output]
        kind = "control" if output in CONTROL else "data"
        known = "start" if float(settled) < 0 else f"{float(settled):.3f}"
        if int(count):
            print(f"{output:<12} {kind:<8} {count:>8} {float(first):>10.3f} {float(last):>10.3f} {'never':>14}")
        else:
            print(f"{output:<12} {kind:<8} {count:>8} {'-':>10} {'-':>10} {known:>14}")
        if int(count) and output in CONTROL:
            problems.append(f"{name}: {output} unknown in {count} samples from {float(first):.3f} ns "
                            f"to {float(last):.3f} ns")
    return problems


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no control output unknown after reset.")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    parser.add_argument("--netlist", default="build/syn/xtc.v", help="synthesized netlist")
    parser.add_argument("--only", choices=["rtl", "netlist"], help="run one of the two designs")
    parser.add_argument("--work", default=os.path.join(os.environ.get("XTC_CHECK_DIR", "build/checks"), "reset_x"),
                        help="folder for file lists and logs")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    problems = []
    try:
        if arguments.only in (None, "rtl"):
            problems += run("rtl", rtl_sources(arguments.design), arguments.work)
        if arguments.only in (None, "netlist"):
            if not os.path.isfile(arguments.netlist):
                raise CheckError(f"netlist {arguments.netlist} not found")
            print(f"reset x: netlist {arguments.netlist} ({stamp(arguments.netlist)})")
            problems += run("netlist", [arguments.netlist], arguments.work)
    except CheckError as error:
        problems.append(str(error))
    for problem in problems:
        print(f"reset x: {problem}")
    print("RESET FAIL" if problems else "RESET PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

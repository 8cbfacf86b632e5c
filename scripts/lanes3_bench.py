#!/usr/bin/env python3
import argparse
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import CheckError, simulate, write_file_list

BENCH = "tb/xtc_lanes3_tb.sv"
SEEDS = (1, 2)
TIMEOUT = 600


def rtl_sources(rtl_dir):
    with open("design.json") as design:
        files = json.load(design)["files"]
    if rtl_dir is None:
        return files
    return [os.path.join(rtl_dir, os.path.basename(path)) for path in files]


def run(seed, sources, work):
    file_list = os.path.join(work, f"lanes3_seed{seed}.f")
    write_file_list(file_list, sources + [BENCH])
    log_path = os.path.join(work, f"lanes3_seed{seed}.log")
    started = time.time()
    status, text = simulate(file_list, [f"+seed={seed}", "+period_ns=6.25"], log_path, TIMEOUT)
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    print(f"lanes3: seed {seed}: {time.time() - started:.0f} s, status {status}, log {log_path}")
    for line in verdicts:
        print(f"lanes3: seed {seed}: {line}")

    if status != 0:
        return [f"seed {seed}: the simulator ended with status {status}"]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        return [f"seed {seed}: the bench did not end with BENCH PASS"]
    return []


def main():
    parser = argparse.ArgumentParser(description="The 3-lane bench on the RTL, one run a seed.")
    parser.add_argument("--rtl", help="folder that replaces rtl/ (a mutated copy)")
    parser.add_argument("--work", default=os.path.join(os.environ.get("XTC_CHECK_DIR", "build/checks"), "lanes3"),
                        help="folder for file lists and logs")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    problems = []
    try:
        if not os.path.isfile(BENCH):
            raise CheckError(f"bench {BENCH} not found")
        sources = rtl_sources(arguments.rtl)
        for seed in SEEDS:
            problems += run(seed, sources, arguments.work)
    except CheckError as error:
        problems.append(str(error))

    for problem in problems:
        print(f"lanes3: {problem}")
    print(f"LANES3 {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

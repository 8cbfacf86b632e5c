#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import CheckError, command_from, simulate, write_file_list

CHAINS = 16
DOMAINS = ("clk_core", "clk_cfg")
HARNESS = "scripts/scan_shift_tb.sv"
NETLIST_SCRIPT = "scripts/write_netlist.tcl"
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[lh]")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
TIMEOUT = 3600


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"chain list {path} not found")
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or words[3] not in DOMAINS:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            chain, position = int(words[0]), int(words[1])
            if chain >= CHAINS:
                raise CheckError(f"{path}:{number}: chain {chain} beyond the {CHAINS} scan ports")
            chains.setdefault(chain, []).append((position, plain(words[2]), words[3]))
    for chain in range(CHAINS):
        members = sorted(chains.get(chain, []))
        if not members:
            raise CheckError(f"{path}: chain {chain} is empty")
        if [position for position, _, _ in members] != list(range(len(members))):
            raise CheckError(f"{path}: chain {chain} positions are not 0 to {len(members) - 1}")
        chains[chain] = members
    return chains


def read_netlist(path):
    masters = {}
    pins = {}
    drivers = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                current = plain(match.group(2))
                masters[current] = match.group(1)
                pins[current] = {}
            if current is None:
                continue
            for pin, net in PIN.findall(line):
                pins[current][pin] = plain(net)
            if line.rstrip().endswith(";"):
                current = None
    for instance, connections in pins.items():
        for output in ("Q", "X", "Y"):
            if output in connections:
                drivers[connections[output]] = instance
    return masters, pins, drivers


def source(net, masters, pins, drivers):
    # repair buffers, inverter pairs and delay cells may stand anywhere along a chain
    while net in drivers and BUFFER.match(masters[drivers[net]]):
        net = pins[drivers[net]].get("A")
    return drivers.get(net)


def write_netlist(database, netlist):
    if not os.path.isfile(database):
        raise CheckError(f"database {database} not found")
    environment = dict(os.environ, XTC_NETLIST_DB=database, XTC_NETLIST_OUT=netlist)
    command = command_from("XTC_PLACE_ROUTE") + [NETLIST_SCRIPT]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise CheckError(f"netlist not written from {database}: {result.stdout.strip().splitlines()[-1:]}")


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


def check(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    chains = read_chains(arguments.chains)
    if arguments.netlist:
        netlist = arguments.netlist
        print(f"scan shift: netlist {netlist} ({stamp(netlist)}), chains {arguments.chains}")
    else:
        netlist = os.path.join(arguments.work, "scan_netlist.v")
        write_netlist(arguments.db, netlist)
        print(f"scan shift: netlist of {arguments.db} ({stamp(arguments.db)}), chains {arguments.chains}")

    # chain list against the netlist
    masters, pins, drivers = read_netlist(netlist)
    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    listed = {name for members in chains.values() for _, name, _ in members}
    problems = []
    missing = sorted(listed - scan_flops)
    unlisted = sorted(scan_flops - listed)
    if missing:
        problems.append(f"{len(missing)} listed registers are no scan flops of the netlist, e.g. {missing[0]}")
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are on no chain, e.g. {unlisted[0]}")
    changes = 0
    for chain, members in chains.items():
        for (_, before, first_domain), (_, after, second_domain) in zip(members, members[1:]):
            if first_domain == second_domain:
                continue
            changes += 1
            latch = source(pins.get(after, {}).get("SCD"), masters, pins, drivers)
            if latch is None or not LATCH.match(masters[latch]) \
                    or source(pins[latch].get("D"), masters, pins, drivers) != before:
                problems.append(f"chain {chain}: no lockup latch between {before} and {after}")
    latches = sum(1 for master in masters.values() if LATCH.match(master))
    print(f"scan shift: {len(listed)} listed registers, {len(scan_flops)} scan flops, "
          f"{changes} domain changes, {latches} latches in the netlist")

    # shift simulation
    longest = max(len(members) for members in chains.values())
    cycles = 2 * longest + 64
    file_list = os.path.join(arguments.work, "scan_shift.f")
    write_file_list(file_list, [netlist, HARNESS])
    plusargs = [f"+length_{chain}={len(chains[chain])}" for chain in range(CHAINS)] + [f"+cycles={cycles}"]
    log_path = os.path.join(arguments.work, "scan_shift.log")
    started = time.time()
    status, text = simulate(file_list, plusargs, log_path, TIMEOUT)
    print(f"scan shift: {cycles} cycles of 40 ns simulated in {time.time() - started:.0f} s, log {log_path}")

    results = {}
    for line in text.splitlines():
        match = re.match(r"chain (\d+) length (\d+) delay (-?\d+) errors (\d+) first (-?\d+) checked (\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if status != 0:
        problems.append(f"the simulator ended with status {status}")
    if "harness done" not in text or len(results) != CHAINS:
        problems.append(f"the simulation reported {len(results)} of {CHAINS} chains")

    print(f"{'chain':>5} {'length':>7} {'delay':>6} {'errors':>7} {'checked':>8}  domains")
    for chain in range(CHAINS):
        domains = " ".join(sorted({domain for _, _, domain in chains[chain]}))
        if chain not in results:
            print(f"{chain:>5} {len(chains[chain]):>7} {'-':>6} {'-':>7} {'-':>8}  {domains}")
            continue
        length, delay, errors, first, checked = results[chain]
        print(f"{chain:>5} {length:>7} {delay:>6} {errors:>7} {checked:>8}  {domains}")
        if delay != length:
            problems.append(f"chain {chain} shifts in {delay} cycles, its list has {length} registers")
        if errors:
            problems.append(f"chain {chain}: {errors} wrong bits, the first in cycle {first}")
    return problems


def main():
    build = os.environ.get("XTC_BUILD", "build/flow")
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--db", default=os.path.join(build, "3_cts.odb"), help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to simulate instead of the database's")
    parser.add_argument("--chains", default=os.path.join(build, "scan_chains.txt"), help="chain list")
    parser.add_argument("--work", default=os.path.join(os.environ.get("XTC_CHECK_DIR", "build/checks"), "scan"),
                        help="folder for the netlist, file list and log")
    arguments = parser.parse_args()
    try:
        problems = check(arguments)
    except CheckError as error:
        problems = [str(error)]
    for problem in problems:
        print(f"scan shift: {problem}")
    print("SCAN FAIL" if problems else "SCAN PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

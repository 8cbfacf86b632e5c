#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
PIN = r"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)"
KEYWORDS = ("module", "input", "output", "wire", "inout", "assign")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


class Netlist:
    def __init__(self, path):
        with open(path) as netlist:
            self.lines = netlist.readlines()
        self.blocks = {}
        start = None
        for index, line in enumerate(self.lines):
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                start = index
                name = plain(match.group(2))
            if start is not None and line.rstrip().endswith(";"):
                self.blocks[name] = (start, index)
                start = None

    def text(self, instance):
        start, end = self.blocks[instance]
        return "".join(self.lines[start:end + 1])

    def pin(self, instance, pin):
        match = re.search(PIN.format(pin=pin), self.text(instance))
        if not match:
            sys.exit(f"netlist_mutate: {instance} has no pin {pin}")
        return match.group(1)

    def connect(self, instance, pin, net):
        start, end = self.blocks[instance]
        text = re.sub(PIN.format(pin=pin), lambda _: f".{pin}({net})", self.text(instance), count=1)
        self.lines[start:end + 1] = [text] + [""] * (end - start)

    def driver_of(self, net):
        for instance in self.blocks:
            if re.search(PIN.format(pin="Q"), self.text(instance)) and plain(self.pin(instance, "Q")) == net:
                return instance
        sys.exit(f"netlist_mutate: no register drives {net}")

    def write(self, path):
        with open(path, "w") as netlist:
            netlist.writelines(self.lines)


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            chain, position, name, domain = line.split()
            chains.setdefault(int(chain), []).append((int(position), plain(name), domain))
    return {chain: sorted(members) for chain, members in chains.items()}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one fault.")
    parser.add_argument("kind", choices=["short_chain", "swap_inputs", "skip_lockup", "loose_register"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", help="chain list, for the scan faults")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--port", default="cfg_bvalid")
    arguments = parser.parse_args()
    netlist = Netlist(arguments.netlist)

    if arguments.kind == "loose_register":
        # the register behind an output port loses its reset and holds its own value
        register = netlist.driver_of(arguments.port)
        netlist.connect(register, "RESET_B", "1'b1")
        netlist.connect(register, "D", netlist.pin(register, "Q"))
        print(f"{register} drives {arguments.port} with no reset")
    else:
        chains = read_chains(arguments.chains)
        if arguments.kind == "short_chain":
            # the scan output is taken from the register before the last, at
            # the first buffer or inverter after the last register
            members = chains[arguments.chain]
            last = plain(netlist.pin(members[-1][1], "Q"))
            net = f"scan_out[{arguments.chain}]"
            for _ in range(20):
                cell = next((name for name in netlist.blocks
                             if any(re.search(PIN.format(pin=pin), netlist.text(name))
                                    and plain(netlist.pin(name, pin)) == net for pin in ("X", "Y"))), None)
                if cell is None:
                    sys.exit(f"netlist_mutate: nothing drives {net}")
                net = plain(netlist.pin(cell, "A"))
                if net == last:
                    break
            else:
                sys.exit(f"netlist_mutate: scan_out[{arguments.chain}] does not reach {members[-1][1]}")
            netlist.connect(cell, "A", netlist.pin(members[-2][1], "Q"))
            print(f"scan_out[{arguments.chain}] taken from {members[-2][1]}")
        elif arguments.kind == "swap_inputs":
            first = chains[0][0][1]
            second = chains[1][0][1]
            net_first = netlist.pin(first, "SCD")
            net_second = netlist.pin(second, "SCD")
            netlist.connect(first, "SCD", net_second)
            netlist.connect(second, "SCD", net_first)
            print(f"scan inputs of chains 0 and 1 swapped at {first} and {second}")
        else:
            for chain, members in sorted(chains.items()):
                pairs = list(zip(members, members[1:]))
                change = next((pair for pair in pairs if pair[0][2] != pair[1][2]), None)
                if change:
                    before, after = change[0][1], change[1][1]
                    netlist.connect(after, "SCD", netlist.pin(before, "Q"))
                    print(f"chain {chain}: {after} shifts straight from {before}")
                    break
            else:
                sys.exit("netlist_mutate: no chain changes clock domain")
    netlist.write(arguments.output)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Plan the SATURATED register as a metal-only change on the routed base.

find: the saturation selects of each lane's S8 stage and the register file's
write_clear and new_request are found by simulating the cones of named
registers, so that no generated gate or net name is needed.
assign: the change's gates are mapped onto the spare groups by location and
written out as connection edits for the place-and-route stage.
"""

import argparse
import collections
import csv
import math
import os
import random
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
VECTORS = 4096
MASK = (1 << VECTORS) - 1

SPARE_MASTERS = {
    "inv": "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "a21oi": "sg13g2_a21oi_1",
    "a22oi": "sg13g2_a22oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "buf4": "sg13g2_buf_4",
    "flop": "sg13g2_sdfrbpq_1",
}
OUTPUT_OF = {"mux2": "X", "buf4": "X", "flop": "Q"}

# a net longer than this between two of the change's cells gets a spare buf_4
BUFFER_DISTANCE_UM = 300.0


def fail(message):
    print("ECO PLAN FAIL: " + message, file=sys.stderr)
    sys.exit(1)


# netlist, placement and cell functions

def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {pin.group(1): pin.group(2).strip() for pin in pin_pattern.finditer(body)}
        instances[name.lstrip("\\")] = (master, pins)
    if len(instances) < 1000:
        fail(f"{path}: only {len(instances)} instances read")
    return instances


def read_placement(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    units = 1000.0
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)
    if not places:
        fail(f"{path}: no placed components read")
    return places


def read_functions(path):
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        start = cell.end()
        following = text.find("\n  cell (", start)
        body = text[start:following if following > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?function\s*:\s*"([^"]+)"', body, re.S):
            expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"([A-Za-z_]\w*)", lambda name: f'v["{name.group(1)}"]', expression)
            if expression.strip() == "1":
                expression = "MASK"
            functions.setdefault(cell.group(1), {})[pin.group(1)] = expression
    if "sg13g2_nand2_1" not in functions:
        fail(f"{path}: no cell functions read")
    return functions


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def register(self, prefix):
        found = [name for name in self.instances if name.startswith(prefix + "$")]
        if len(found) != 1:
            fail(f"register {prefix}: {len(found)} instances")
        return found[0]

    def output(self, instance):
        return self.instances[instance][1]["Q"]

    def is_leaf(self, net):
        if net not in self.driver:
            return True
        master = self.instances[self.driver[net][0]][0]
        return master.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dl", "RM_"))

    def cone(self, nets):
        inside = set()
        leaves = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in inside or net in leaves:
                continue
            if self.is_leaf(net):
                leaves.add(net)
                continue
            inside.add(net)
            master, pins = self.instances[self.driver[net][0]]
            stack.extend(value for pin, value in pins.items() if pin not in OUTPUT_PINS)
        return inside, leaves

    def simulate(self, nets, values):
        values = dict(values)

        def evaluate(net):
            if net in values:
                return values[net]
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            v = {p: evaluate(value) for p, value in pins.items() if p not in OUTPUT_PINS}
            values[net] = eval(self.functions[master][pin]) & MASK
            return values[net]

        sys.setrecursionlimit(100000)
        return {net: evaluate(net) for net in nets}


def vector(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value |= 1 << index
    return value


def matches(simulated, reference, leaves_values=None):
    positive = [net for net, value in simulated.items() if value == reference]
    negative = [net for net, value in simulated.items() if value == (~reference & MASK)]
    return positive, negative


# taps

def lane_count(netlist):
    lanes = 0
    while any(name.startswith(f"g_lane[{lanes}].u_lane.close_valid$") for name in netlist.instances):
        lanes += 1
    if lanes == 0:
        fail("no lane close_valid register found")
    return lanes


def lane_taps(netlist, lane, generator):
    entry = f"u_out_seq.g_fifo[{lane}].u_fifo.g_entry[0].entry"
    data_nets = [netlist.instances[netlist.register(f"{entry}[{bit}]")][1]["D"] for bit in range(64)]
    inside, leaves = netlist.cone(data_nets)
    accumulators = [[0] * VECTORS for _ in range(4)]
    owns = [[0] * VECTORS for _ in range(4)]
    values = {}
    references = {}
    for sample in range(4):
        for index in range(VECTORS):
            own = generator.randrange(4096)
            kind = index % 4
            if kind == 0:
                accumulator = generator.randrange(-2 ** 31, 2 ** 31)
            elif kind == 1:
                accumulator = generator.randrange(-2 ** 27, 2 ** 27)
            else:
                rounded = generator.choice([32766, 32767, 32768, -32767, -32768, -32769])
                accumulator = own * 4096 + 512 - (rounded * 1024 + generator.randrange(-1500, 1500))
                accumulator = max(-2 ** 31, min(2 ** 31 - 1, accumulator))
            owns[sample][index] = own
            accumulators[sample][index] = accumulator
        for bit in range(32):
            net = netlist.output(netlist.register(f"g_lane[{lane}].u_lane.accumulator[{sample}][{bit}]"))
            values[net] = vector((accumulators[sample][i] >> bit) & 1 for i in range(VECTORS))
        for bit in range(12):
            net = netlist.output(netlist.register(f"g_lane[{lane}].u_lane.own_sample[{sample}][{bit}]"))
            values[net] = vector((owns[sample][i] >> bit) & 1 for i in range(VECTORS))
        rounded = [(owns[sample][i] * 4096 + 512 - accumulators[sample][i]) >> 10 for i in range(VECTORS)]
        references[(sample, "high")] = vector(value > 32767 for value in rounded)
        references[(sample, "low")] = vector(value < -32768 for value in rounded)
    for net in leaves:
        values.setdefault(net, generator.getrandbits(VECTORS))
    simulated = netlist.simulate(inside, values)
    taps = {}
    for key, reference in references.items():
        positive, negative = matches(simulated, reference)
        if not positive and not negative:
            fail(f"lane {lane} sample {key[0]}: no net carries the {key[1]} saturation select")
        taps[key] = {"+": sorted(positive), "-": sorted(negative)}
    return taps


def register_taps(netlist, generator):
    registers = [name for name in netlist.instances if name.startswith("u_regs.") and "D" in netlist.instances[name][1]]
    inside, leaves = netlist.cone([netlist.instances[name][1]["D"] for name in registers])
    values = {net: generator.getrandbits(VECTORS) for net in leaves}
    request_toggle = netlist.output(netlist.register("u_axil.request_toggle"))
    seen_toggle = netlist.output(netlist.register("u_regs.seen_toggle"))
    list_wait = netlist.output(netlist.register("u_regs.list_wait"))
    request_write = netlist.output(netlist.register("u_axil.request_write"))
    reset_active = netlist.output(netlist.register("u_axil.cfg_reset_active"))
    address = [netlist.output(netlist.register(f"u_axil.request_address[{bit}]")) for bit in range(2, 14)]
    words = [generator.choice([0x008, 0x010, 0x000, 0x808, 0x018, 0x009]) if generator.random() < 0.5
             else generator.randrange(4096) for _ in range(VECTORS)]
    for bit, net in enumerate(address):
        values[net] = vector((word >> bit) & 1 for word in words)
    # cfg_reset_active resets to 1, so its register holds the complement
    active = ~values[reset_active] & MASK
    if not netlist.register("u_axil.cfg_reset_active").endswith("_PP1_"):
        active = values[reset_active]
    new_request = (values[request_toggle] ^ values[seen_toggle]) & ~active & ~values[list_wait] & MASK
    clear_word = vector(word == 0x008 for word in words)
    simulated = netlist.simulate(inside, values)
    taps = {}
    for key, reference in (("new_request", new_request), ("write_clear", new_request & values[request_write] & clear_word)):
        positive, negative = matches(simulated, reference)
        if not positive:
            fail(f"register file: no net carries {key}")
        taps[key] = {"+": sorted(positive), "-": sorted(negative)}
    return taps


def buffer_copies(netlist, net):
    """net and every net that non-inverting buffers drive from it."""
    copies = [net]
    for copy in copies:
        for name, pin in netlist.loads.get(copy, []):
            master, pins = netlist.instances[name]
            if master.startswith("sg13g2_buf_") and pin == "A":
                copies.append(pins["X"])
    return copies


# placement helpers

def location(places, instance):
    if instance not in places:
        fail(f"{instance} is not placed")
    return places[instance][1:3]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    points = [point for point in points if point is not None]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def clock_is_free(netlist, net):
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        if "gcp" in master:
            return False
        net = pins.get("A", pins.get("CLK"))
        if net is None:
            return False
    return net == "clk_core"


def core_reset_net(netlist, places, point):
    """RESET_B net of the nearest core register whose reset comes from the core synchronizer."""
    source = netlist.output(netlist.register("u_core_reset.sync_stage2"))
    best = None
    for name, (master, pins) in netlist.instances.items():
        if not name.startswith(("g_lane[", "u_regs.")) or "_PP0" not in name or "RESET_B" not in pins:
            continue
        candidate = distance(location(places, name), point)
        if best is None or candidate < best[0]:
            best = (candidate, name, pins["RESET_B"])
    if best is None:
        fail("no core register with a reset found")
    net = best[2]
    seen = net
    for _ in range(40):
        if seen not in netlist.driver:
            break
        name, pin = netlist.driver[seen]
        master, pins = netlist.instances[name]
        inputs = [value for p, value in pins.items() if p not in OUTPUT_PINS]
        if source in inputs:
            return best[1], net
        if not master.startswith(("sg13g2_buf", "sg13g2_mux2")):
            break
        seen = pins["A"] if "A" in pins else pins["A0"]
    fail(f"{best[1]}/RESET_B does not lead back to the core reset synchronizer")


class Spares:
    def __init__(self, netlist, places):
        self.free = collections.defaultdict(list)
        for name, (master, x, y, orientation) in places.items():
            if not name.startswith("spare_"):
                continue
            kind = next((key for key, value in SPARE_MASTERS.items() if value == master), None)
            if kind is None:
                continue
            group = name.split("_")[1]
            free_clock = None
            if kind == "flop":
                free_clock = clock_is_free(netlist, netlist.instances[name][1]["CLK"])
            self.free[kind].append((name, group, (x, y), free_clock))
        if not self.free["nand2"]:
            fail("no spare cells found in the placement")
        self.used = {}

    def take(self, kind, point, free_clock=False, avoid=()):
        choices = [spare for spare in self.free[kind]
                   if spare[0] not in self.used and spare[0] not in avoid and (not free_clock or spare[3])]
        if not choices:
            fail(f"no free spare {kind} left")
        spare = min(choices, key=lambda item: (distance(item[2], point), item[0]))
        return spare


# the change as gates

class Change:
    def __init__(self, netlist, places, spares):
        self.netlist = netlist
        self.places = places
        self.spares = spares
        self.cells = []
        self.where = {}
        self.net_points = collections.defaultdict(list)

    def point_of_net(self, net):
        if net in self.where:
            return self.where[net]
        driver = self.netlist.driver.get(net)
        if driver:
            return location(self.places, driver[0])
        fail(f"net {net} has no driver")

    def add(self, function, kind, inputs, output, target, free_clock=False, extra=None, spare=None):
        if spare is None:
            spare = self.spares.take(kind, target, free_clock)
        self.spares.used[spare[0]] = function
        # a far tap is buffered beside its driver, so the base net gains one short load
        for pin, net in list(inputs.items()):
            if net.startswith("eco_") or net in self.where:
                continue
            driver_point = self.point_of_net(net)
            if distance(driver_point, spare[2]) > BUFFER_DISTANCE_UM:
                buffered = f"eco_{function}_{pin.lower()}_tap"
                self.add(f"{function}_{pin.lower()}_tap", "buf4", {"A": net}, buffered, driver_point)
                inputs[pin] = buffered
        keeps_output = kind == "flop"
        if keeps_output:
            # a flop's output stays on its scan chain's net
            output = self.netlist.instances[spare[0]][1]["Q"]
        self.cells.append({"function": function, "kind": kind, "spare": spare[0], "group": spare[1],
                           "point": spare[2], "inputs": inputs, "output": output, "extra": extra or {},
                           "keeps_output": keeps_output})
        self.where[output] = spare[2]
        return spare[2]

    def buffered(self, function, net, point, sink):
        """net driven at point, buffered by a spare buf_4 there if the sink is far."""
        if distance(point, sink) <= BUFFER_DISTANCE_UM:
            return net
        self.add(function + "_buffer", "buf4", {"A": net}, net + "_buffered", point)
        return net + "_buffered"


def choose(candidates, slack, minimum):
    """the copy of a tap with the most slack, or None if below minimum."""
    best = None
    for net in candidates:
        value = slack.get(net)
        if value is None:
            continue
        if best is None or value > best[1]:
            best = (net, value)
    if best is None or best[1] < minimum:
        return None
    return best


def plan(netlist, places, taps, slack, minimum_slack):
    spares = Spares(netlist, places)
    change = Change(netlist, places, spares)
    lanes = len(taps["lanes"])
    edits = []

    # register file: the delayed clear
    clear_tap = choose(taps["registers"]["write_clear"]["+"], slack, minimum_slack)
    if clear_tap is None:
        fail("no copy of write_clear with enough slack")
    regs_point = mean([location(places, netlist.register(f"u_regs.ack_rdata[{bit}]")) for bit in range(lanes)])
    clear_point = change.add("saturated_clear", "flop", {"D": clear_tap[0]}, None,
                             change.point_of_net(clear_tap[0]), free_clock=True)
    clear_net = change.cells[-1]["output"]
    reset_register, reset_net = core_reset_net(netlist, places, clear_point)
    change.cells[-1]["extra"]["RESET_B"] = reset_net

    # each lane: flag, set and hold logic beside its flag register
    flags = []
    lane_points = []
    for lane in range(lanes):
        lane_taps_found = taps["lanes"][lane]
        tap_points = []
        for sample in range(4):
            for kind in ("high", "low"):
                for polarity in ("+", "-"):
                    tap_points += [change.point_of_net(net) for net in lane_taps_found[(sample, kind)][polarity]]
        if not lane_taps_found["close_valid"]["+"]:
            fail(f"lane {lane}: no copy of close_valid")
        lane_points.append(mean(tap_points))
    flag_spares = {}
    for lane in range(lanes):
        spare = spares.take("flop", lane_points[lane], free_clock=True)
        flag_spares[lane] = spare
        spares.used[spare[0]] = f"lane{lane}_saturated"

    change.add("saturated_clear_buffer", "buf4", {"A": clear_net}, "eco_saturated_clear_buffered", clear_point)

    for lane in range(lanes):
        flag_spare = flag_spares[lane]
        flag_point = flag_spare[2]
        flag = netlist.instances[flag_spare[0]][1]["Q"]
        close_valid = choose(taps["lanes"][lane]["close_valid"]["+"], slack, minimum_slack)
        if close_valid is None:
            fail(f"lane {lane}: no copy of close_valid with enough slack")
        close_valid = close_valid[0]
        samples = []
        for sample in range(4):
            high = taps["lanes"][lane][(sample, "high")]
            low = taps["lanes"][lane][(sample, "low")]
            both_positive = (choose(high["+"], slack, minimum_slack), choose(low["+"], slack, minimum_slack))
            both_negative = (choose(high["-"], slack, minimum_slack), choose(low["-"], slack, minimum_slack))
            name = f"lane{lane}_sample{sample}"
            if all(both_positive):
                pair = both_positive
                point = mean([change.point_of_net(pair[0][0]), change.point_of_net(pair[1][0])])
                change.add(name + "_clear_of_clamp", "nor2", {"A": pair[0][0], "B": pair[1][0]},
                           f"eco_{name}_unclamped", point)
                samples.append(("unclamped", change.buffered(name, f"eco_{name}_unclamped", change.where[f"eco_{name}_unclamped"], flag_point)))
            elif all(both_negative):
                pair = both_negative
                point = mean([change.point_of_net(pair[0][0]), change.point_of_net(pair[1][0])])
                change.add(name + "_clamp", "nand2", {"A": pair[0][0], "B": pair[1][0]}, f"eco_{name}_clamped", point)
                change.add(name + "_clear_of_clamp", "inv", {"A": f"eco_{name}_clamped"}, f"eco_{name}_unclamped", point)
                samples.append(("unclamped", change.buffered(name, f"eco_{name}_unclamped", change.where[f"eco_{name}_unclamped"], flag_point)))
            else:
                high_pick = both_positive[0] or both_negative[0]
                low_pick = both_positive[1] or both_negative[1]
                if high_pick is None or low_pick is None:
                    fail(f"lane {lane} sample {sample}: no tap copy with {minimum_slack} ns of slack")
                point = mean([change.point_of_net(high_pick[0]), change.point_of_net(low_pick[0])])
                inputs = []
                for pick, positive in ((high_pick, both_positive[0] is not None), (low_pick, both_positive[1] is not None)):
                    if positive:
                        inputs.append(pick[0])
                    else:
                        change.add(f"{name}_{len(inputs)}_polarity", "inv", {"A": pick[0]}, f"eco_{name}_select_{len(inputs)}", point)
                        inputs.append(f"eco_{name}_select_{len(inputs)}")
                change.add(name + "_clear_of_clamp", "nor2", {"A": inputs[0], "B": inputs[1]}, f"eco_{name}_unclamped", point)
                samples.append(("unclamped", change.buffered(name, f"eco_{name}_unclamped", change.where[f"eco_{name}_unclamped"], flag_point)))

        prefix = f"lane{lane}"
        change.add(prefix + "_clamp_01", "nand2", {"A": samples[0][1], "B": samples[1][1]}, f"eco_{prefix}_clamp_01", flag_point)
        change.add(prefix + "_clamp_23", "nand2", {"A": samples[2][1], "B": samples[3][1]}, f"eco_{prefix}_clamp_23", flag_point)
        change.add(prefix + "_no_set", "o21ai", {"A1": f"eco_{prefix}_clamp_01", "A2": f"eco_{prefix}_clamp_23", "B1": close_valid},
                   f"eco_{prefix}_no_set", flag_point)
        change.add(prefix + "_not_clear", "inv", {"A": "eco_saturated_clear_buffered"}, f"eco_{prefix}_not_clear", flag_point)
        change.add(prefix + "_no_hold", "a21oi", {"A1": flag, "A2": f"eco_{prefix}_not_clear"}, f"eco_{prefix}_no_hold", flag_point)
        change.add(prefix + "_next", "a22oi", {"A1": f"eco_{prefix}_no_set", "A2": f"eco_{prefix}_no_hold"}, f"eco_{prefix}_next", flag_point)
        spare_point = change.add(prefix + "_saturated", "flop", {"D": f"eco_{prefix}_next"}, None, flag_point, spare=flag_spare)
        change.cells[-1]["extra"]["RESET_B"] = core_reset_net(netlist, places, spare_point)[1]
        flags.append(change.buffered(prefix + "_saturated", flag, spare_point, regs_point))

    # register file: read decode of word 0x010 from the request registers
    request_write = netlist.output(netlist.register("u_axil.request_write"))
    address = {bit: netlist.output(netlist.register(f"u_axil.request_address[{bit}]")) for bit in range(2, 14)}
    new_request = choose(taps["registers"]["new_request"]["+"], slack, minimum_slack)
    if new_request is None:
        fail("no copy of new_request with enough slack")
    zero_pairs = [(request_write, address[9]), (address[13], address[12]), (address[11], address[10]),
                  (address[8], address[7]), (address[5], address[4]), (address[3], address[2])]
    zero_terms = []
    for index, (first, second) in enumerate(zero_pairs):
        point = mean([change.point_of_net(first), change.point_of_net(second)])
        change.add(f"read_zero_{index}", "nor2", {"A": first, "B": second}, f"eco_read_zero_{index}", point)
        zero_terms.append(f"eco_read_zero_{index}")
    terms = zero_terms + [new_request[0], address[6]]
    partial = []
    for index in range(0, 8, 2):
        point = mean([change.point_of_net(terms[index]), change.point_of_net(terms[index + 1])])
        change.add(f"read_and_{index // 2}", "nand2", {"A": terms[index], "B": terms[index + 1]}, f"eco_read_and_{index // 2}", point)
        partial.append(f"eco_read_and_{index // 2}")
    for index in range(2):
        point = mean([change.point_of_net(partial[2 * index]), change.point_of_net(partial[2 * index + 1])])
        change.add(f"read_or_{index}", "nor2", {"A": partial[2 * index], "B": partial[2 * index + 1]}, f"eco_read_or_{index}", point)
    change.add("read_saturated_n", "nand2", {"A": "eco_read_or_0", "B": "eco_read_or_1"}, "eco_read_saturated_n", regs_point)
    change.add("read_saturated_n_buffer", "buf4", {"A": "eco_read_saturated_n"}, "eco_read_select", regs_point)

    # read data and response: flags in place of the zero of an unmapped read
    for bit in range(lanes):
        register = netlist.register(f"u_regs.ack_rdata[{bit}]")
        old = netlist.instances[register][1]["D"]
        change.add(f"read_data_{bit}", "mux2", {"S": "eco_read_select", "A0": flags[bit], "A1": old},
                   f"eco_read_data_{bit}", location(places, register))
        edits.append((register, "D", f"eco_read_data_{bit}"))
    register = netlist.register("u_regs.ack_error")
    old = netlist.instances[register][1]["D"]
    change.add("read_error", "mux2", {"S": "eco_read_select", "A1": old}, "eco_read_error", location(places, register))
    edits.append((register, "D", "eco_read_error"))
    return change, edits


def plain(name):
    return name[1:] if name.startswith("\\") else name


def write_tcl(path, change, edits):
    with open(path, "w") as file:
        file.write("# generated by scripts/eco_plan.py from the base layout; read by flow/eco_saturated.tcl\n")
        nets = set()
        for cell in change.cells:
            if not cell["keeps_output"]:
                nets.add(cell["output"])
            nets.update(net for net in cell["inputs"].values() if net.startswith("eco_"))
        for net in sorted(nets):
            file.write(f"eco_net {net}\n")
        for cell in change.cells:
            file.write(f"eco_use {cell['spare']}\n")
            if not cell["keeps_output"]:
                output_pin = OUTPUT_OF.get(cell["kind"], "Y")
                file.write(f"eco_connect {cell['spare']} {output_pin} {cell['output']}\n")
            for pin, net in sorted(cell["inputs"].items()):
                file.write(f"eco_connect {cell['spare']} {pin} {{{plain(net)}}}\n")
            for pin, net in sorted(cell["extra"].items()):
                file.write(f"eco_connect {cell['spare']} {pin} {{{plain(net)}}}\n")
        for instance, pin, net in edits:
            file.write(f"eco_connect {{{instance}}} {pin} {net}\n")


def write_table(path, change):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["function", "kind", "spare", "group", "x_um", "y_um", "output", "inputs"])
        for cell in change.cells:
            inputs = " ".join(f"{pin}={net}" for pin, net in sorted({**cell["inputs"], **cell["extra"]}.items()))
            writer.writerow([cell["function"], cell["kind"], cell["spare"], cell["group"],
                             f"{cell['point'][0]:.1f}", f"{cell['point'][1]:.1f}", cell["output"], inputs])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["find", "assign"])
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--out", default="build/eco")
    parser.add_argument("--minimum-slack", type=float, default=0.4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    netlist = Netlist(read_netlist(arguments.netlist), read_functions(arguments.liberty))
    candidates_file = os.path.join(arguments.out, "tap_candidates.tsv")

    if arguments.step == "find":
        generator = random.Random(arguments.seed)
        lanes = lane_count(netlist)
        with open(candidates_file, "w") as file:
            for lane in range(lanes):
                for (sample, kind), found in sorted(lane_taps(netlist, lane, generator).items()):
                    for polarity, nets in found.items():
                        for net in nets:
                            name, pin = netlist.driver[net]
                            file.write(f"lane\t{lane}\t{sample}\t{kind}\t{polarity}\t{net}\t{name}\t{pin}\n")
                copies = buffer_copies(netlist, netlist.output(netlist.register(f"g_lane[{lane}].u_lane.close_valid")))
                for net in copies:
                    name, pin = netlist.driver[net]
                    file.write(f"lane\t{lane}\t-\tclose_valid\t+\t{net}\t{name}\t{pin}\n")
            for key, found in register_taps(netlist, generator).items():
                for polarity, nets in found.items():
                    for net in nets:
                        name, pin = netlist.driver[net]
                        file.write(f"regs\t-\t-\t{key}\t{polarity}\t{net}\t{name}\t{pin}\n")
        print(f"eco plan: tap candidates in {candidates_file}")
        return

    places = read_placement(arguments.def_file)
    taps = {"lanes": collections.defaultdict(lambda: collections.defaultdict(lambda: {"+": [], "-": []})),
            "registers": collections.defaultdict(lambda: {"+": [], "-": []})}
    for line in open(candidates_file):
        kind, lane, sample, function, polarity, net, name, pin = line.rstrip("\n").split("\t")
        if kind == "lane" and function == "close_valid":
            taps["lanes"][int(lane)]["close_valid"]["+"].append(net)
        elif kind == "lane":
            taps["lanes"][int(lane)][(int(sample), function)][polarity].append(net)
        else:
            taps["registers"][function][polarity].append(net)
    taps["lanes"] = [taps["lanes"][lane] for lane in sorted(taps["lanes"])]
    slack = {}
    slack_file = os.path.join(arguments.out, "tap_slack.tsv")
    for line in open(slack_file):
        net, value = line.split()
        if value in ("INF", "inf"):
            continue
        slack[net] = float(value)
    if not slack:
        fail(f"{slack_file}: no slack read")
    change, edits = plan(netlist, places, taps, slack, arguments.minimum_slack)
    write_tcl(os.path.join(arguments.out, "eco_edits.tcl"), change, edits)
    write_table(os.path.join(arguments.out, "eco_plan.csv"), change)
    groups = sorted({cell["group"] for cell in change.cells})
    print(f"eco plan: {len(change.cells)} spare cells in {len(groups)} groups, {len(edits)} register inputs moved")


if __name__ == "__main__":
    main()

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
import subprocess
import sys
import tempfile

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
# the Liberty fanout limit: a tap or reset net must have room for one more pin
FANOUT_LIMIT = 8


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
        self.input_bits = {}
        self.rounding = 512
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


# proofs
# a net that matches the vectors is proved equal to its function over every
# input of its cone with the SAT solver of the open synthesis tool

def verilog_expression(expression, names):
    text = expression.replace("MASK", "1'b1")
    return re.sub(r'v\["(\w+)"\]', lambda match: names[match.group(1)], text)


def prove(netlist, inside, leaves, inputs, references, candidates, label):
    """candidates: list of (key, net, polarity); returns the set of proved (key, net, polarity)."""
    ids = {}
    for net in sorted(inside | leaves):
        ids[net] = f"n{len(ids)}"
    lines = ["module cone("]
    ports = [f"  input [{width - 1}:0] {name}" for name, width in inputs]
    ports += [f"  input {ids[net]}" for net in sorted(leaves) if net not in netlist.input_bits]
    ports += [f"  output proved_{index}" for index in range(len(candidates))]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in sorted(leaves):
        if net in netlist.input_bits:
            lines.append(f"  wire {ids[net]} = {netlist.input_bits[net]};")
    for net in sorted(inside):
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        names = {p: ids[value] for p, value in pins.items() if p not in OUTPUT_PINS}
        lines.append(f"  wire {ids[net]} = {verilog_expression(netlist.functions[master][pin], names)};")
    lines += references
    for index, (key, net, polarity) in enumerate(candidates):
        inverted = "~" if polarity == "-" else ""
        lines.append(f"  assign proved_{index} = ({inverted}{ids[net]}) == reference_{key};")
    lines.append("endmodule")
    script = ["read_verilog -sv cone.v", "hierarchy -top cone", "proc", "flatten", "opt_clean"]
    script += [f"sat -prove proved_{index} 1" for index in range(len(candidates))]
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "cone.v"), "w") as file:
            file.write("\n".join(lines) + "\n")
        with open(os.path.join(folder, "proof.ys"), "w") as file:
            file.write("\n".join(script) + "\n")
        result = subprocess.run(["yosys", "-q", "-l", "proof.log", "-s", "proof.ys"], cwd=folder,
                                capture_output=True, text=True)
        log = open(os.path.join(folder, "proof.log")).read() if os.path.exists(os.path.join(folder, "proof.log")) else ""
    if result.returncode != 0:
        fail(f"{label}: the proof did not run: {result.stderr.strip()[-400:]}")
    outcomes = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", log)
    if len(outcomes) != len(candidates):
        fail(f"{label}: {len(outcomes)} proof results for {len(candidates)} candidates")
    proved = set()
    for candidate, outcome in zip(candidates, outcomes):
        if "SUCCESS" in outcome:
            proved.add(candidate)
    return proved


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
            elif kind == 2:
                rounded = generator.choice([32766, 32767, 32768, -32767, -32768, -32769])
                accumulator = own * 4096 + 512 - (rounded * 1024 + generator.randrange(-1500, 1500))
                accumulator = max(-2 ** 31, min(2 ** 31 - 1, accumulator))
            else:
                # the edges of the rounding windows, where a carry decides the bound
                rounded = generator.choice([32767, 32768, -32768, -32769])
                fraction = generator.choice([0, 1, 511, 512, 513, 1022, 1023])
                accumulator = own * 4096 + 512 - (rounded * 1024 + fraction)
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
    found = {}
    for key, reference in references.items():
        positive, negative = matches(simulated, reference)
        found[key] = {"+": sorted(positive), "-": sorted(negative)}

    netlist.input_bits = {}
    inputs = []
    definitions = []
    for sample in range(4):
        inputs += [(f"accumulator_{sample}", 32), (f"own_{sample}", 12)]
        for bit in range(32):
            net = netlist.output(netlist.register(f"g_lane[{lane}].u_lane.accumulator[{sample}][{bit}]"))
            netlist.input_bits[net] = f"accumulator_{sample}[{bit}]"
        for bit in range(12):
            net = netlist.output(netlist.register(f"g_lane[{lane}].u_lane.own_sample[{sample}][{bit}]"))
            netlist.input_bits[net] = f"own_{sample}[{bit}]"
        definitions += [
            f"  wire signed [33:0] difference_{sample} = $signed({{10'd0, own_{sample}, 12'd{netlist.rounding}}}) - $signed({{{{2{{accumulator_{sample}[31]}}}}, accumulator_{sample}}});",
            f"  wire signed [23:0] rounded_{sample} = difference_{sample}[33:10];",
            f"  wire reference_{sample}_high = rounded_{sample} > 24'sd32767;",
            f"  wire reference_{sample}_low = rounded_{sample} < -24'sd32768;",
        ]
    candidates = [(f"{sample}_{kind}", net, polarity) for (sample, kind), nets in sorted(found.items())
                  for polarity in ("+", "-") for net in nets[polarity]]
    proved = prove(netlist, inside, leaves, inputs, definitions, candidates, f"lane {lane}")
    taps = {}
    for (sample, kind), nets in found.items():
        taps[(sample, kind)] = {polarity: [net for net in nets[polarity] if (f"{sample}_{kind}", net, polarity) in proved]
                                for polarity in ("+", "-")}
        if not taps[(sample, kind)]["+"] and not taps[(sample, kind)]["-"]:
            fail(f"lane {lane} sample {sample}: no net is proved to carry the {kind} saturation select")
    rejected = len(candidates) - len(proved)
    print(f"eco plan: lane {lane}: {len(proved)} tap copies proved, {rejected} rejected")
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
    found = {}
    for key, reference in (("new_request", new_request), ("write_clear", new_request & values[request_write] & clear_word)):
        positive, negative = matches(simulated, reference)
        found[key] = {"+": sorted(positive), "-": sorted(negative)}

    netlist.input_bits = {request_toggle: "request_toggle", seen_toggle: "seen_toggle", list_wait: "list_wait",
                          request_write: "request_write", reset_active: "reset_register"}
    for bit, net in enumerate(address):
        netlist.input_bits[net] = f"word[{bit}]"
    active = "~reset_register" if netlist.register("u_axil.cfg_reset_active").endswith("_PP1_") else "reset_register"
    inputs = [("request_toggle", 1), ("seen_toggle", 1), ("list_wait", 1), ("request_write", 1),
              ("reset_register", 1), ("word", 12)]
    definitions = [
        f"  wire reference_new_request = (request_toggle ^ seen_toggle) & ~({active}) & ~list_wait;",
        "  wire reference_write_clear = reference_new_request & request_write & (word == 12'h008);",
    ]
    candidates = [(key, net, polarity) for key, nets in sorted(found.items()) for polarity in ("+", "-")
                  for net in nets[polarity]]
    proved = prove(netlist, inside, leaves, inputs, definitions, candidates, "register file")
    taps = {}
    for key, nets in found.items():
        taps[key] = {polarity: [net for net in nets[polarity] if (key, net, polarity) in proved] for polarity in ("+", "-")}
        if not taps[key]["+"]:
            fail(f"register file: no net is proved to carry {key}")
    print(f"eco plan: register file: {len(proved)} tap copies proved, {len(candidates) - len(proved)} rejected")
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
        if len(netlist.loads.get(pins["RESET_B"], [])) >= FANOUT_LIMIT:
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


def choose(candidates, slack, minimum, netlist=None):
    """the copy of a tap with the most slack and room for a pin, or None if below minimum."""
    best = None
    for net in candidates:
        value = slack.get(net)
        if value is None:
            continue
        if netlist is not None and len(netlist.loads.get(net, [])) >= FANOUT_LIMIT:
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

    def split(net, name):
        """a full tap net hands its nearest load to a spare buf_4, which then has room for the change"""
        point = change.point_of_net(net)
        buffered = f"eco_{name}_split"
        change.add(name + "_split", "buf4", {"A": net}, buffered, point)
        buffer_point = change.where[buffered]
        loads = [(distance(location(places, instance), buffer_point), instance, pin)
                 for instance, pin in netlist.loads[net] if instance in places]
        if not loads:
            fail(f"tap {net} has no placed load to hand over")
        _, instance, pin = min(loads)
        edits.append((instance, pin, buffered))
        return buffered

    def tap_copy(candidates, name):
        chosen = choose(candidates, slack, minimum_slack, netlist)
        if chosen is not None:
            return chosen
        full = choose(candidates, slack, minimum_slack)
        if full is None:
            return None
        return (split(full[0], name), full[1])

    # register file: the delayed clear
    clear_tap = tap_copy(taps["registers"]["write_clear"]["+"], "write_clear")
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
        close_valid = tap_copy(taps["lanes"][lane]["close_valid"]["+"], f"lane{lane}_close_valid")
        if close_valid is None:
            fail(f"lane {lane}: no copy of close_valid with enough slack")
        close_valid = close_valid[0]
        samples = []
        for sample in range(4):
            high = taps["lanes"][lane][(sample, "high")]
            low = taps["lanes"][lane][(sample, "low")]
            both_positive = (choose(high["+"], slack, minimum_slack, netlist), choose(low["+"], slack, minimum_slack, netlist))
            both_negative = (choose(high["-"], slack, minimum_slack, netlist), choose(low["-"], slack, minimum_slack, netlist))
            if not ((all(both_positive) or all(both_negative))
                    or ((both_positive[0] or both_negative[0]) and (both_positive[1] or both_negative[1]))):
                # a select whose every copy is full hands a load over to a spare buffer
                high_pick = both_positive[0] or both_negative[0] or tap_copy(high["+"], f"lane{lane}_sample{sample}_high") \
                    or tap_copy(high["-"], f"lane{lane}_sample{sample}_high_n")
                low_pick = both_positive[1] or both_negative[1] or tap_copy(low["+"], f"lane{lane}_sample{sample}_low") \
                    or tap_copy(low["-"], f"lane{lane}_sample{sample}_low_n")
                positive_high = both_positive[0] is not None or (high_pick is not None and high["+"] and high_pick[0].endswith("_high_split"))
                positive_low = both_positive[1] is not None or (low_pick is not None and low["+"] and low_pick[0].endswith("_low_split"))
                both_positive = (high_pick if positive_high else None, low_pick if positive_low else None)
                both_negative = (None if positive_high else high_pick, None if positive_low else low_pick)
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
    new_request = tap_copy(taps["registers"]["new_request"]["+"], "new_request")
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
        writer.writerow(["function", "kind", "spare", "group", "x_um", "y_um", "output", "inputs", "sources"])
        for cell in change.cells:
            inputs = " ".join(f"{pin}={net}" for pin, net in sorted({**cell["inputs"], **cell["extra"]}.items()))
            sources = " ".join("{:.1f},{:.1f}".format(*change.point_of_net(net)) for pin, net in sorted(cell["inputs"].items()))
            writer.writerow([cell["function"], cell["kind"], cell["spare"], cell["group"],
                             f"{cell['point'][0]:.1f}", f"{cell['point'][1]:.1f}", cell["output"], inputs, sources])


# wiring of the base against the change

def read_wiring(path):
    """net name to its routing text, for the regular and the special nets."""
    wiring = {"NETS": {}, "SPECIALNETS": {}}
    section = None
    name = None
    text = []
    with open(path) as file:
        for line in file:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                section = line.split()[0]
                continue
            if line.startswith(("END NETS", "END SPECIALNETS")):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                text = []
            text.append(stripped)
            if stripped.endswith(";") and name is not None:
                wiring[section][name] = " ".join(text)
                name = None
    if not wiring["NETS"]:
        fail(f"{path}: no nets read")
    return wiring


def compare(start_path, final_path, touched_path, report_path):
    start = read_wiring(start_path)
    final = read_wiring(final_path)
    touched = {line.strip().replace("\\", "") for line in open(touched_path) if line.strip()}
    if not touched:
        fail(f"{touched_path}: no touched net listed")
    special = sorted(name for name in set(start["SPECIALNETS"]) | set(final["SPECIALNETS"])
                     if start["SPECIALNETS"].get(name) != final["SPECIALNETS"].get(name))
    changed = sorted(name for name in set(start["NETS"]) | set(final["NETS"])
                     if start["NETS"].get(name) != final["NETS"].get(name))
    moved = [name for name in changed if name not in touched]
    clock = [name for name in changed if "USE CLOCK" in final["NETS"].get(name, "")
             or re.search(r"\(\s*\S+\s+CLK\s*\)", final["NETS"].get(name, ""))]
    with open(report_path, "w") as file:
        file.write(f"nets routed again by the change: {len(touched)}\n")
        file.write(f"nets whose wires changed: {len(changed)}\n")
        file.write(f"nets moved by the router beside them: {len(moved)}\n")
        for name in moved:
            file.write(f"  {name}\n")
        file.write(f"clock nets among them: {len(clock)}\n")
        file.write(f"supply nets changed: {len(special)}\n")
    print(f"eco plan: {len(changed)} nets changed, {len(moved)} moved beside the change, "
          f"{len(clock)} clock nets, {len(special)} supply nets")
    if clock or special:
        fail(f"the change moved {len(clock)} clock nets and {len(special)} supply nets (see {report_path})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["find", "assign", "compare"])
    parser.add_argument("--final-def", default="build/eco/flow/5_eco.def")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--out", default="build/eco")
    parser.add_argument("--minimum-slack", type=float, default=0.4)
    parser.add_argument("--seed", type=int, default=1)
    # the proof's rounding constant, changed only by the failure test
    parser.add_argument("--proof-rounding", type=int, default=512)
    parser.add_argument("--lanes", type=int, default=0, help="lanes to search, all when 0")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    if arguments.step == "compare":
        reports = os.path.join(os.path.dirname(arguments.final_def), "reports")
        compare(arguments.def_file, arguments.final_def, os.path.join(reports, "5_eco_touched.txt"),
                os.path.join(reports, "5_eco_wiring.rpt"))
        return
    netlist = Netlist(read_netlist(arguments.netlist), read_functions(arguments.liberty))
    netlist.rounding = arguments.proof_rounding
    candidates_file = os.path.join(arguments.out, "tap_candidates.tsv")

    if arguments.step == "find":
        generator = random.Random(arguments.seed)
        lanes = arguments.lanes or lane_count(netlist)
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
    print(f"eco plan: {len(change.cells)} spare cells in {len(groups)} groups, {len(edits)} base pins moved onto the change")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import BUFFER, LATCH, SCAN_FLOP, plain, read_netlist

CORNERS = ("slow", "typ", "fast")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
SPARE_OUTPUTS = ("Q", "X", "Y")
SPARE_FREE_PINS = ("CLK", "SCE", "SCD")
PIN_TOLERANCE_UM = 0.005

# setup and the late clock-to-output differ by up to 23 ps (flow-9), mostly on
# inputs with a heavy port wire, where the view does not derate the first stage.
# A stale layout or another corner moves the arcs by far more
ARC_TOLERANCE_NS = 0.030

failures = 0


def report(item, passed, detail):
    global failures
    print(f"{item:<26} {'PASS' if passed else 'FAIL'}  {detail}")
    if not passed:
        failures += 1


def finish():
    if failures:
        print(f"VIEWS FAIL ({failures} items)")
        sys.exit(1)
    print("VIEWS PASS")
    sys.exit(0)


class Unparsed(Exception):
    pass


# scan order against the netlist

def scan_order(path):
    chains = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or line.startswith("chain,") or not line.strip():
                continue
            fields = line.strip().split(",")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Unparsed(f"{path}: unparsed line: {line.strip()}")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), plain(fields[2])))
    return {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}


def scan_lines(order_path, netlist_path):
    order = scan_order(order_path)
    masters, pins, drivers = read_netlist(netlist_path)

    # net and cell that drive a net through buffers, inverters and delay cells
    def driving(net):
        while net in drivers and BUFFER.match(masters[drivers[net]]):
            net = pins[drivers[net]].get("A")
        return net, drivers.get(net)

    lines = []
    for chain in range(max(order) + 1 if order else 0):
        members = order.get(chain, [])
        if not members:
            lines.append(f"chain {chain} is empty")
            continue
        previous = None
        for position, name in enumerate(members):
            if name not in pins:
                lines.append(f"chain {chain} position {position}: {name} is not in the netlist")
                break
            net, driver = driving(pins[name].get("SCD"))
            if driver is not None and LATCH.match(masters[driver]):
                net, driver = driving(pins[driver].get("D"))
            if previous is None and net != f"scan_in[{chain}]":
                lines.append(f"chain {chain} position 0: {name} shifts from {driver or net}, not scan_in[{chain}]")
            elif previous is not None and driver != previous:
                lines.append(f"chain {chain} position {position}: {name} shifts from {driver or net}, "
                             f"not from position {position - 1} ({previous})")
            previous = name
        if previous is not None and driving(f"scan_out[{chain}]")[1] != previous:
            lines.append(f"chain {chain}: scan_out[{chain}] is not driven by the last position ({previous})")
    listed = [name for members in order.values() for name in members]
    flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    if len(set(listed)) != len(listed):
        lines.append(f"{len(listed) - len(set(listed))} registers are listed twice")
    if flops - set(listed):
        lines.append(f"{len(flops - set(listed))} scan flops of the netlist are on no chain")
    return len(order), len(listed), lines


# RTL ports

def rtl_ports(design_path):
    with open(design_path) as file:
        design = json.load(file)
    top = design["top"]
    header = None
    for path in design["files"]:
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", file.read(), flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b.*?\(\s*(input|output|inout)(.*?)\);", text, re.S)
        if match:
            header = match.group(1) + match.group(2)
            break
    if header is None:
        raise Unparsed(f"no port list of module {top} in the files of {design_path}")
    ports = {}
    for declaration in header.split(","):
        match = re.fullmatch(
            r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*", declaration)
        if not match:
            raise Unparsed(f"port declaration of {top}: {declaration.strip()}")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# LEF abstract

def parse_lef(path):
    macro = {"pins": {}, "obstructions": [], "size": None}
    section = None
    pin = None
    layer = None
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if section is None:
                if keyword == "MACRO":
                    section = "macro"
                elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE",
                                     "END"):
                    raise Unparsed(f"{path}:{number}: {line}")
            elif section == "macro":
                if keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                    section = "pin"
                elif keyword == "OBS":
                    section = "obs"
                    layer = None
                elif keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    pass
                elif keyword == "END":
                    section = "done"
                else:
                    raise Unparsed(f"{path}:{number}: {line}")
            elif section in ("pin", "port"):
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "PORT":
                    section = "port"
                    layer = None
                elif keyword == "LAYER" and section == "port":
                    layer = words[1]
                elif keyword == "RECT" and section == "port" and layer:
                    pin["shapes"].append((layer, *map(float, words[1:5])))
                elif keyword == "END":
                    section = "pin" if section == "port" else "macro"
                elif keyword.startswith("ANTENNA") or keyword == "SHAPE":
                    pass
                else:
                    raise Unparsed(f"{path}:{number}: {line}")
            elif section == "obs":
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and layer:
                    macro["obstructions"].append((layer, *map(float, words[1:5])))
                elif keyword == "END":
                    section = "macro"
                else:
                    raise Unparsed(f"{path}:{number}: {line}")
            elif section == "done":
                if keyword != "END":
                    raise Unparsed(f"{path}:{number}: {line}")
    if section != "done" or macro["size"] is None:
        raise Unparsed(f"{path}: no complete MACRO")
    return macro


# DEF pins

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


# spare list against the DEF's components and the scan order

def def_spares(path):
    scale = None
    spares = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
                break
            elif inside and line.lstrip().startswith("- spare_"):
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise Unparsed(f"{path}: spare component line {line.strip()[:80]}")
                name, cell, x, y, orientation = match.groups()
                spares[name] = (cell, int(x) / scale, int(y) / scale, orientation)
    if scale is None or inside:
        raise Unparsed(f"{path}: no units or no complete COMPONENTS section")
    return spares


# a spare is in use once an input other than its clock and scan pins leaves
# the tie cells, and a gate also once its output is connected; a flop is
# named by its D net, since its output stays on its chain
def spare_use(cell, connections, tied):
    flop = SCAN_FLOP.match(cell)
    outputs = [net for pin, net in connections.items() if pin in SPARE_OUTPUTS]
    inputs = [net for pin, net in connections.items() if pin not in SPARE_OUTPUTS and pin not in SPARE_FREE_PINS]
    if not any(net not in tied for net in inputs) and (flop or not outputs):
        return ""
    named = connections.get("D") if flop else (outputs[0] if outputs else None)
    return named or "open"


def spare_lines(spares_path, def_path, scan_path, netlist_path):
    placed = {name: value for name, value in def_spares(def_path).items() if "_tie_" not in name}
    clocks = {}
    with open(scan_path) as file:
        for line in file:
            fields = line.strip().split(",")
            if len(fields) == 4 and fields[0].isdigit():
                clocks[plain(fields[2])] = fields[3]
    masters, pins, _ = read_netlist(netlist_path)
    tied = {net for name, master in masters.items() if TIE.match(master) for net in pins[name].values()}
    listed = {}
    groups = set()
    with open(spares_path) as file:
        for line in file:
            if line.startswith("#") or line.startswith("group,") or not line.strip():
                continue
            fields = line.rstrip("\n").split(",")
            if len(fields) != 8 or not fields[0].isdigit():
                raise Unparsed(f"{spares_path}: unparsed line: {line.strip()}")
            group, name, cell, x, y, orientation, clock, used = fields
            listed[name] = (cell, float(x), float(y), orientation, clock, used)
            groups.add(group)
    lines = []
    for name in sorted(set(placed) - set(listed)):
        lines.append(f"{name} is a spare cell of the DEF and not listed")
    for name in sorted(set(listed) - set(placed)):
        lines.append(f"{name} is listed and not a spare cell of the DEF")
    in_use = 0
    for name in sorted(set(listed) & set(placed)):
        cell, x, y, orientation, clock, used = listed[name]
        def_cell, def_x, def_y, def_orientation = placed[name]
        if cell != def_cell:
            lines.append(f"{name} is {cell} in the list and {def_cell} in the DEF")
        if abs(x - def_x) > PIN_TOLERANCE_UM or abs(y - def_y) > PIN_TOLERANCE_UM or orientation != def_orientation:
            lines.append(f"{name} at {x:.3f} {y:.3f} {orientation} in the list, "
                         f"{def_x:.3f} {def_y:.3f} {def_orientation} in the DEF")
        scan_clock = clocks.get(name, "none")
        if clock != scan_clock:
            lines.append(f"{name} has clock {clock} in the list and {scan_clock} in the scan order")
        if name not in pins:
            lines.append(f"{name} is not in the netlist")
            continue
        netlist_use = spare_use(cell, pins[name], tied)
        in_use += bool(used)
        if used != netlist_use:
            lines.append(f"{name} is " + (f"in use on {used}" if used else "unused")
                         + " in the list and " + (f"in use on {netlist_use}" if netlist_use else "unused")
                         + " in the netlist")
    return len(groups), len(listed), in_use, lines


def def_pins(path):
    scale = None
    text = []
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("PINS"):
                text.append(line)
                for line in file:
                    text.append(line)
                    if line.startswith("END PINS"):
                        break
                break
    if scale is None or not text or not text[-1].startswith("END PINS"):
        raise Unparsed(f"{path}: no units or no complete PINS section")
    statements = " ".join(text[1:-1]).split(";")
    pins = {}
    for statement in statements:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Unparsed(f"{path}: PINS statement {statement.strip()[:80]}")
        name = words[1]
        shapes = []
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 1
                continue
            if word == "PORT":
                ports.append({"boxes": [], "place": None})
            elif word in ("NET", "DIRECTION", "USE", "MASK"):
                index += 1
            elif word == "SPECIAL":
                pass
            elif word == "LAYER":
                if not ports:
                    ports.append({"boxes": [], "place": None})
                layer = words[index + 1]
                index += 2
                if words[index] == "MASK" or words[index] == "SPACING" or words[index] == "DESIGNRULEWIDTH":
                    index += 2
                numbers = [w for w in words[index:index + 8] if w not in "()"]
                if len(numbers) != 4 or words[index] != "(":
                    raise Unparsed(f"{path}: pin {name} layer box")
                ports[-1]["boxes"].append((layer, *map(float, numbers)))
                index += 7
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y = float(words[index + 2]), float(words[index + 3])
                ports[-1]["place"] = (x, y, words[index + 5])
                index += 5
            else:
                raise Unparsed(f"{path}: pin {name}: {word}")
            index += 1
        for port in ports:
            if port["place"] is None:
                raise Unparsed(f"{path}: pin {name} has a port without a place")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in port["boxes"]:
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = sorted(x + c[0] for c in corners)
                ys = sorted(y + c[1] for c in corners)
                shapes.append((layer, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
        pins[name] = shapes
    return pins


def unmatched_shapes(lef_shapes, def_shapes):
    left = list(def_shapes)
    missing = []
    for shape in lef_shapes:
        for candidate in left:
            if candidate[0] == shape[0] and all(
                    abs(a - b) <= PIN_TOLERANCE_UM for a, b in zip(candidate[1:], shape[1:])):
                left.remove(candidate)
                break
        else:
            missing.append(shape)
    return missing, left


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]$]+|[(){}:;,]', re.S)


def liberty_tokens(path):
    with open(path) as file:
        text = file.read()
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unparsed(f"{path}:{line}: {text[position:position + 40]!r}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token.strip('"') if token.startswith('"') else token)
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def statement():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            if tokens[position + 2] != ";":
                raise Unparsed(f"{path}: attribute {name}")
            position += 3
            return ("attribute", name, value)
        if tokens[position] != "(":
            raise Unparsed(f"{path}: statement {name} {tokens[position]}")
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position])
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
            return ("complex", name, arguments)
        if tokens[position] != "{":
            raise Unparsed(f"{path}: group {name}")
        position += 1
        group = {"type": name, "arguments": arguments, "attributes": {}, "complex": {}, "groups": []}
        while tokens[position] != "}":
            kind, child, value = statement()
            if kind == "attribute":
                group["attributes"][child] = value
            elif kind == "complex":
                group["complex"][child] = value
            else:
                group["groups"].append(value)
        position += 1
        if position < len(tokens) and tokens[position] == ";":
            position += 1
        return ("group", name, group)

    try:
        kind, name, library = statement()
    except IndexError:
        raise Unparsed(f"{path}: ends inside a group")
    if kind != "group" or name != "library" or position != len(tokens):
        raise Unparsed(f"{path}: not one library group")
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def table_points(table, templates, path):
    name = table["arguments"][0]
    template = templates.get(name)
    if template is None:
        raise Unparsed(f"{path}: table template {name} not found")
    variables = [template["attributes"][key] for key in ("variable_1", "variable_2")
                 if key in template["attributes"]]
    axes = {}
    for number, variable in enumerate(variables, 1):
        index = table["complex"].get(f"index_{number}", template["complex"].get(f"index_{number}"))
        if index is None:
            raise Unparsed(f"{path}: template {name} lacks index_{number}")
        axes[variable] = [float(value) for value in index[0].split(",")]
    rows = [[float(value) for value in row.split(",")] for row in table["complex"]["values"]]
    if not variables:
        raise Unparsed(f"{path}: template {name} has no variable")
    if len(variables) == 1:
        rows = [[value] for value in rows[0]] if len(rows) == 1 else rows
    width = len(axes[variables[1]]) if len(variables) == 2 else 1
    if len(rows) != len(axes[variables[0]]) or any(len(row) != width for row in rows):
        raise Unparsed(f"{path}: table of template {name} does not fit its indices")
    middle = [len(axes[variable]) // 2 for variable in variables]
    point = {variable: axes[variable][index] for variable, index in zip(variables, middle)}
    value = rows[middle[0]][middle[1] if len(middle) == 2 else 0]
    return point, axes, value


def liberty_arcs(path):
    library = parse_liberty(path)
    templates = {group["arguments"][0]: group for group in children(library, "lu_table_template")}
    cells = children(library, "cell")
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells, one expected")
    arcs = []
    pins = children(cells[0], "pin")
    for bus in children(cells[0], "bus"):
        pins.extend(children(bus, "pin"))
    for pin in pins:
        port = pin["arguments"][0]
        for timing in children(pin, "timing"):
            kind = timing["attributes"].get("timing_type")
            clock = timing["attributes"].get("related_pin")
            # the clock pins' pulse width and period limits are no port paths
            if kind in ("min_pulse_width", "minimum_period"):
                continue
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for transition in ("rise", "fall"):
                    tables = children(timing, f"{transition}_constraint")
                    if len(tables) != 1:
                        raise Unparsed(f"{path}: {port} {kind} has no {transition}_constraint")
                    point, _, value = table_points(tables[0], templates, path)
                    arcs.append((check, port, clock, transition, point["related_pin_transition"],
                                 point["constrained_pin_transition"], value))
            elif kind == "rising_edge":
                delay = "early" if "sdf_cond" in timing["attributes"] else "late"
                for transition in ("rise", "fall"):
                    tables = children(timing, f"cell_{transition}")
                    if len(tables) != 1:
                        raise Unparsed(f"{path}: {port} {kind} has no cell_{transition}")
                    point, axes, value = table_points(tables[0], templates, path)
                    # the load axis counts the port's own wire from its first point
                    loads = axes["total_output_net_capacitance"]
                    external = point["total_output_net_capacitance"] - loads[0]
                    arcs.append((delay, port, clock, transition, point["input_net_transition"], external,
                                 value))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                delay = "earliest" if kind.startswith("min") else "latest"
                for transition in ("rise", "fall"):
                    tables = children(timing, f"cell_{transition}")
                    if len(tables) != 1:
                        raise Unparsed(f"{path}: {port} {kind} has no cell_{transition}")
                    point, _, value = table_points(tables[0], templates, path)
                    arcs.append((delay, port, port, transition, point["input_net_transition"], 0.0, value))
            else:
                raise Unparsed(f"{path}: {port} has a {kind} arc, which this check does not time")
    return library, arcs


def timer_values(corner, arcs, arguments, work):
    command = os.environ.get("XTC_PLACE_ROUTE", "").split()
    if not command:
        raise Unparsed("XTC_PLACE_ROUTE holds no place-and-route command")
    queries = os.path.join(work, f"queries_{corner}.txt")
    results = os.path.join(work, f"results_{corner}.txt")
    log = os.path.join(work, f"port_timing_{corner}.log")
    with open(queries, "w") as file:
        for kind, port, clock, transition, clock_slew, value, _ in arcs:
            file.write(f"{kind} {{{port}}} {clock} {transition} {clock_slew:.6g} {value:.6g}\n")
    if os.path.exists(results):
        os.remove(results)
    environment = dict(os.environ, XTC_VIEW_CORNER=corner, XTC_VIEW_QUERIES=queries,
                       XTC_VIEW_RESULTS=results, XTC_VIEW_DB=arguments.database, XTC_VIEW_SDC=arguments.sdc,
                       XTC_VIEW_SPEF=os.path.join(arguments.handoff, f"xtc_{corner}.spef"))
    with open(log, "w") as file:
        status = subprocess.run(command + ["scripts/port_timing.tcl"], env=environment, stdout=file,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(results):
        raise Unparsed(f"the timer ended with status {status} and no results, log {log}")
    values = {}
    with open(results) as file:
        for line in file:
            match = re.fullmatch(r"(\w+) (\S+) (\w+) (rise|fall) (\S+)\n?", line)
            if not match:
                raise Unparsed(f"{results}: {line.strip()}")
            kind, port, clock, transition, value = match.groups()
            values[(kind, port, clock, transition)] = None if value == "none" else float(value)
    return values


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back against the RTL, the layout "
                                     "and the timer.")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--flow", default=os.environ.get("XTC_BUILD", "build/flow"))
    parser.add_argument("--design", default=os.environ.get("XTC_DESIGN", "design.json"))
    parser.add_argument("--lef", help="LEF to check, the hand-off's by default")
    parser.add_argument("--def", dest="def_file", help="DEF with the pins, the hand-off's by default")
    parser.add_argument("--database", help="routed database for the timer, the hand-off's by default")
    parser.add_argument("--sdc", help="constraints of the views, the finishing stage's by default")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--work", help="folder for the timer's queries and logs")
    arguments = parser.parse_args()
    handoff = arguments.handoff
    arguments.lef = arguments.lef or os.path.join(handoff, "xtc.lef")
    arguments.def_file = arguments.def_file or os.path.join(handoff, "xtc.def")
    arguments.database = arguments.database or os.path.join(handoff, "xtc.odb")
    arguments.sdc = arguments.sdc or os.path.join(arguments.flow, "reports", "final_view.sdc")
    arguments.work = arguments.work or os.path.join(handoff, "reports", "check")
    os.makedirs(arguments.work, exist_ok=True)

    views = ["xtc.odb", "xtc.def", "xtc.gds", "xtc.lef", "xtc.v", "xtc_lvs.v", "xtc_func.sdc", "xtc_shift.sdc",
             "xtc_pins.csv", "xtc_scan.csv", "xtc_spares.csv", "xtc_rules.txt"]
    views += [f"xtc_{corner}.lib" for corner in CORNERS] + [f"xtc_{corner}.spef" for corner in CORNERS]
    absent = [name for name in views if not os.path.isfile(os.path.join(handoff, name))
              or os.path.getsize(os.path.join(handoff, name)) == 0]
    report("views", not absent, f"{len(views) - len(absent)} of {len(views)} in {handoff}"
           + (f", missing or empty: {', '.join(absent)}" if absent else ""))
    rules = os.path.join(handoff, "xtc_rules.txt")
    verdicts = []
    if os.path.isfile(rules):
        with open(rules) as file:
            verdicts = [line.strip() for line in file if re.match(r"RULES (PASS|FAIL)", line)]
    report("rule report", verdicts == ["RULES PASS"], verdicts[-1] if verdicts else f"no verdict in {rules}")
    for path in (arguments.lef, arguments.def_file, arguments.database, arguments.sdc):
        if not os.path.isfile(path):
            report("inputs", False, f"{path} not found")
            finish()

    try:
        ports = rtl_ports(arguments.design)
        macro = parse_lef(arguments.lef)
        placed = def_pins(arguments.def_file)
    except (Unparsed, OSError, KeyError, ValueError) as error:
        report("pins", False, f"cannot read: {error}")
        finish()

    # LEF pins against the RTL ports
    signals = {name: pin["direction"] for name, pin in macro["pins"].items()
               if pin["use"] not in ("POWER", "GROUND")}
    lines = []
    for name in sorted(set(ports) - set(signals)):
        lines.append(f"{name} is a port of the RTL and no pin of the LEF")
    for name in sorted(set(signals) - set(ports)):
        lines.append(f"{name} is a pin of the LEF and no port of the RTL")
    for name in sorted(set(ports) & set(signals)):
        if signals[name] != ports[name].upper():
            lines.append(f"{name} is {ports[name]} in the RTL and {signals[name]} in the LEF")
    report("ports", not lines, f"{len(signals)} signal pins against {len(ports)} RTL ports"
           + "".join(f"\n    {line}" for line in lines[:8]))

    # LEF pin shapes against the DEF
    lines = []
    shapes = 0
    for name in sorted(set(macro["pins"]) | set(placed)):
        if name not in placed:
            lines.append(f"{name} is in the LEF and not in the DEF")
            continue
        if name not in macro["pins"]:
            lines.append(f"{name} is in the DEF and not in the LEF")
            continue
        lef_shapes = macro["pins"][name]["shapes"]
        shapes += len(lef_shapes)
        missing, extra = unmatched_shapes(lef_shapes, placed[name])
        if not lef_shapes:
            lines.append(f"{name} has no shape in the LEF")
        for shape in missing:
            lines.append(f"{name} {shape[0]} ({shape[1]:.3f} {shape[2]:.3f}) ({shape[3]:.3f} {shape[4]:.3f})"
                         " in the LEF has no such shape in the DEF")
        for shape in extra:
            lines.append(f"{name} {shape[0]} ({shape[1]:.3f} {shape[2]:.3f}) ({shape[3]:.3f} {shape[4]:.3f})"
                         " in the DEF has no such shape in the LEF")
    report("pin shapes", not lines, f"{shapes} shapes of {len(macro['pins'])} pins within {PIN_TOLERANCE_UM} um"
           + "".join(f"\n    {line}" for line in lines[:8])
           + (f"\n    and {len(lines) - 8} more" if len(lines) > 8 else ""))

    # feedthrough channels open in the abstract
    with open("flow/settings.tcl") as file:
        match = re.search(r"^set reserved_layers \{([^}]*)\}", file.read(), re.M)
    reserved = match.group(1).split() if match else []
    width, height = macro["size"]
    lines = []
    counts = []
    for layer in reserved:
        boxes = [box for box in macro["obstructions"] if box[0] == layer]
        whole = [box for box in boxes if box[1] <= 0 and box[2] <= 0 and box[3] >= width and box[4] >= height]
        counts.append(f"{len(boxes)} rectangles on {layer}")
        if not boxes:
            lines.append(f"{layer} has no obstruction")
        if whole:
            lines.append(f"{layer} is blocked over the whole block")
    report("channels", bool(reserved) and not lines,
           (", ".join(counts) if reserved else "no reserved layers found in flow/settings.tcl")
           + "".join(f"\n    {line}" for line in lines))

    # scan order against the netlist
    try:
        chains, registers, lines = scan_lines(os.path.join(handoff, "xtc_scan.csv"), os.path.join(handoff, "xtc.v"))
        report("scan order", chains > 0 and not lines, f"{chains} chains of {registers} registers follow the netlist"
               + "".join(f"\n    {line}" for line in lines[:8])
               + (f"\n    and {len(lines) - 8} more" if len(lines) > 8 else ""))
    except (Unparsed, OSError) as error:
        report("scan order", False, f"cannot compare: {error}")

    # spare list against the DEF, the scan order and the netlist
    try:
        groups, cells, in_use, lines = spare_lines(os.path.join(handoff, "xtc_spares.csv"), arguments.def_file,
                                                   os.path.join(handoff, "xtc_scan.csv"),
                                                   os.path.join(handoff, "xtc.v"))
        report("spare list", cells > 0 and not lines, f"{cells} spare cells in {groups} groups match the DEF, "
               f"{in_use} in use as the netlist shows"
               + "".join(f"\n    {line}" for line in lines[:8])
               + (f"\n    and {len(lines) - 8} more" if len(lines) > 8 else ""))
    except (Unparsed, OSError, ValueError) as error:
        report("spare list", False, f"cannot compare: {error}")

    # Liberty arcs against the timer
    for corner in arguments.corners:
        path = os.path.join(handoff, f"xtc_{corner}.lib")
        try:
            library, arcs = liberty_arcs(path)
            values = timer_values(corner, arcs, arguments, arguments.work)
        except (Unparsed, OSError, KeyError, ValueError, IndexError) as error:
            report(f"arcs {corner}", False, f"cannot compare: {error}")
            continue
        lines = []
        worst = 0.0
        ports_timed = {arc[1] for arc in arcs}
        table = open(os.path.join(arguments.work, f"arcs_{corner}.txt"), "w")
        table.write("kind port clock transition clock_slew slew_or_load view timer difference\n")
        for kind, port, clock, transition, clock_slew, point, value in arcs:
            timed = values.get((kind, port, clock, transition))
            table.write(f"{kind} {port} {clock} {transition} {clock_slew:g} {point:g} {value:.5f} "
                        + (f"{timed:.5f} {value - timed:+.5f}\n" if timed is not None else "none\n"))
            if timed is None:
                lines.append(f"{kind} {port} {clock} {transition}: the timer finds no path")
                continue
            difference = value - timed
            worst = max(worst, abs(difference))
            if abs(difference) > ARC_TOLERANCE_NS:
                lines.append(f"{kind} {port} {clock} {transition}: view {value:.4f}, timer {timed:.4f} ns")
        table.close()
        name = library["arguments"][0] if library["arguments"] else ""
        if name != f"xtc_{corner}":
            lines.insert(0, f"library is named {name}")
        report(f"arcs {corner}", bool(arcs) and not lines,
               f"{len(arcs)} arcs of {len(ports_timed)} ports, largest difference {1000 * worst:.1f} ps "
               f"(limit {1000 * ARC_TOLERANCE_NS:.0f})"
               + "".join(f"\n    {line}" for line in lines[:8])
               + (f"\n    and {len(lines) - 8} more" if len(lines) > 8 else ""))
    finish()


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# storm_power_breakdown.py    Step-storm power by group, unit and instance
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

TOTAL_TOLERANCE = 0.001
GROUP_TOLERANCE = 0.01
TOP_COUNT = 10
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

GROUPS = ("clock", "registers", "combinational", "macros")
GROUP_TITLES = {"clock": "clock network", "registers": "registers", "combinational": "combinational logic",
                "macros": "macros"}
SIGNOFF_FIGURES = {"clock": "clock_power_mw", "registers": "sequential_power_mw",
                   "combinational": "combinational_power_mw", "macros": "macro_power_mw"}

RING = "ring node and bridge"
CLOCK_TREE = "clock tree"
UNATTRIBUTED = "unattributed"
SCOPES = {
    "u_feedforward": "feedforward banks",
    "u_pd": "PD pipeline",
    "u_receiver": "command receiver",
    "u_sequencer": "loop sequencer",
    "u_ring_node": RING,
    "u_ring_bridge": RING,
    "u_ring_clock_mux": RING,
    "u_ring_reset": RING,
    # The core reset synchronizer serves every unit of the clock domain.
    "u_core_reset": UNATTRIBUTED,
}
UNIT_ORDER = ("feedforward banks", "PD pipeline", "command receiver", "loop sequencer", RING, CLOCK_TREE)

METHODS = (
    ("name", "instance name"),
    ("clock", "clock trace, top-level clock cells"),
    ("cone", "fan-out cone, all in one unit"),
    ("majority", "fan-out cone, over half in one unit"),
    ("fanin", "drivers, no unit in the fan-out cone"),
    ("split", "none, no unit holds over half the cone"),
    ("none", "none, no unit in the cone or drivers"),
)
INFERRED = ("cone", "majority", "fanin")


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.selects = set()
        self.sequential = False
        self.clock_gate = False
        self.macro = False

    def has_output(self):
        return any(direction in ("output", "inout") for direction in self.directions.values())


def select_pins(function):
    """Inputs that a function uses both plain and inverted, as a mux uses its select."""
    plain = set()
    inverted = set()
    for bang, name in re.findall(r"(!?)\s*([A-Za-z_][\w\[\]]*)", function):
        (inverted if bang else plain).add(name)
    return plain & inverted


def read_liberty(paths):
    """Pin directions, clock pins and the kind of every cell in the views."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
        tokens = LIBERTY_TOKEN.findall(text)
        stack = []
        cell = None
        pins = None
        index = 0
        while index < len(tokens):
            word = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if word == "}":
                if not stack:
                    raise ValueError("%s closes a group that it never opened" % path)
                kind, owns_pins = stack.pop()
                if kind == "cell":
                    cell = None
                if owns_pins:
                    pins = None
                index += 1
            elif following == "(":
                close = tokens.index(")", index)
                arguments = [argument.strip('"') for argument in tokens[index + 2:close] if argument != ","]
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    owns_pins = False
                    if word == "cell" and arguments:
                        cell = cells.setdefault(arguments[0], Cell(arguments[0]))
                    elif cell and word in ("pin", "bus", "bundle") and stack[-1][0] == "cell":
                        pins = arguments
                        owns_pins = True
                    elif cell and word in SEQUENTIAL_GROUPS:
                        cell.sequential = True
                    elif cell and word == "memory":
                        cell.macro = True
                    stack.append((word, owns_pins))
                    index = close + 2
                else:
                    index = close + 1
            elif following == ":" and index + 2 < len(tokens):
                value = tokens[index + 2].strip('"')
                if cell and pins:
                    if word == "direction":
                        cell.directions.update((pin, value) for pin in pins)
                    elif word == "clock" and value.lower() == "true":
                        cell.clock_pins.update(pins)
                    elif word == "function":
                        cell.selects |= select_pins(value)
                elif cell and word == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif cell and word == "is_macro_cell" and value.lower() == "true":
                    cell.macro = True
                index += 3
            else:
                index += 1
        if stack:
            raise ValueError("%s ends inside a group" % path)
    return cells


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S", re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
CONSTANT = re.compile(r"(\d+)'[sS]?[bBoOdDhH][\w?]+")
DECLARATIONS = ("input", "output", "inout", "wire")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def span(most, least):
    step = -1 if most >= least else 1
    return range(most, least + step, step)


def expand(tokens, vectors):
    """Net bits of a connection, most significant first; None for a constant bit."""
    if not tokens:
        return []
    if tokens[0] == "{" and tokens[-1] == "}":
        bits = []
        depth = 0
        start = 1
        for index in range(1, len(tokens) - 1):
            if tokens[index] == "{":
                depth += 1
            elif tokens[index] == "}":
                depth -= 1
            elif tokens[index] == "," and depth == 0:
                bits += expand(tokens[start:index], vectors)
                start = index + 1
        return bits + expand(tokens[start:-1], vectors)
    constant = CONSTANT.fullmatch(tokens[0])
    if constant and len(tokens) == 1:
        return [None] * int(constant.group(1))
    if not IDENTIFIER.fullmatch(tokens[0]):
        raise ValueError("the connection '%s' is not understood" % " ".join(tokens))
    name = plain(tokens[0])
    if len(tokens) == 1:
        if name in vectors:
            return ["%s[%d]" % (name, bit) for bit in span(*vectors[name])]
        return [name]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return ["%s[%s]" % (name, tokens[2])]
    if (len(tokens) == 6 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == ":"
            and tokens[4].isdigit() and tokens[5] == "]"):
        return ["%s[%d]" % (name, bit) for bit in span(int(tokens[2]), int(tokens[4]))]
    raise ValueError("the connection '%s' is not understood" % " ".join(tokens))


def pin_connections(body, vectors):
    """Pin names and net bits of the named connections of one instance."""
    connections = []
    index = 0
    while index < len(body):
        if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
            raise ValueError("a connection that is not by name")
        depth = 0
        for end in range(index + 2, len(body)):
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise ValueError("an unclosed connection of pin %s" % body[index + 1])
        connections.append((body[index + 1], expand(body[index + 3:end], vectors)))
        index = end + 1
        if index < len(body):
            if body[index] != ",":
                raise ValueError("'%s' after the pin %s" % (body[index], connections[-1][0]))
            index += 1
    return connections


def read_netlist(path):
    """Port bits and the connections of every instance of a flat netlist."""
    tokens = [token for token in VERILOG_TOKEN.findall(open(path).read()) if not token.startswith(("//", "/*"))]
    statements = [[]]
    for token in tokens:
        if token == ";":
            statements.append([])
        else:
            statements[-1].append(token)

    # Declarations
    modules = 0
    ended = 0
    vectors = {}
    ports = {"input": [], "output": [], "inout": []}
    placed = []
    for statement in statements:
        while statement[:1] == ["endmodule"]:
            ended += 1
            statement = statement[1:]
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            modules += 1
        elif keyword in DECLARATIONS:
            rest = statement[1:]
            width = None
            if rest[:1] == ["["]:
                if len(rest) < 5 or not (rest[1].isdigit() and rest[2] == ":" and rest[3].isdigit() and rest[4] == "]"):
                    raise ValueError("%s: the declaration '%s' is not understood" % (path, " ".join(statement[:8])))
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            names = rest[0::2]
            if not names or any(not IDENTIFIER.fullmatch(name) for name in names) or any(comma != "," for comma in rest[1::2]):
                raise ValueError("%s: the declaration '%s' is not understood" % (path, " ".join(statement[:8])))
            for name in map(plain, names):
                if width:
                    vectors[name] = width
                if keyword in ports:
                    ports[keyword].append(name)
        elif (len(statement) >= 4 and IDENTIFIER.fullmatch(keyword) and IDENTIFIER.fullmatch(statement[1])
              and statement[2] == "(" and statement[-1] == ")"):
            placed.append(statement)
        else:
            raise ValueError("%s: the statement '%s' is not understood" % (path, " ".join(statement[:8])))
    if modules != 1 or ended != 1:
        raise ValueError("%s holds %d modules and %d ends of module, one of each expected" % (path, modules, ended))

    # Instances
    instances = {}
    for statement in placed:
        name = plain(statement[1])
        if name in instances:
            raise ValueError("%s: the instance %s is placed twice" % (path, name))
        try:
            instances[name] = (statement[0], pin_connections(statement[3:-1], vectors))
        except ValueError as error:
            raise ValueError("%s: instance %s has %s" % (path, name, error))
    bits = {kind: [bit for name in names for bit in expand([name], vectors)] for kind, names in ports.items()}
    return bits, instances


class Design:
    """Instances with their Liberty cells, and the driver and loads of each net."""

    def __init__(self, ports, instances, cells):
        if ports["inout"]:
            raise ValueError("the netlist has bidirectional ports, such as %s" % ports["inout"][0])
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for bit in ports["input"]:
            self.drivers[bit] = None
        for name, (master, connections) in instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError("the cell %s of %s is in no Liberty view" % (master, name))
            self.cells[name] = cell
            self.inputs[name] = {}
            self.outputs[name] = []
            for pin, nets in connections:
                direction = cell.directions.get(pin)
                if direction not in ("input", "output"):
                    raise ValueError("the pin %s of %s (%s) has no input or output direction in the Liberty"
                                     % (pin, name, master))
                for net in nets:
                    if net is None:
                        continue
                    if direction == "input":
                        self.inputs[name].setdefault(pin, []).append(net)
                        self.loads[net].append(name)
                    elif net in self.drivers:
                        raise ValueError("the net %s has two drivers, %s and %s" % (net, self.drivers[net] or "a port", name))
                    else:
                        self.drivers[net] = name
                        self.outputs[name].append(net)

    def input_nets(self, name, pins=None):
        return [net for pin, nets in self.inputs[name].items() if pins is None or pin in pins for net in nets]


# ============================================================================
# Power figures
# ============================================================================

def read_signoff(folder):
    """Workload line, activity window and group figures of the power check."""
    path = os.path.join(folder, "report.json")
    power = json.load(open(path)).get("checks", {}).get("power")
    if not power:
        raise ValueError("%s has no power check" % path)
    total = next((item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"), None)
    window = next((note for note in power.get("notes", []) if "counted from" in note), None)
    if not total or not window:
        raise ValueError("%s gives no workload line or activity window in its power check" % path)
    figures = {}
    for name in ("power_mw",) + tuple(SIGNOFF_FIGURES.values()):
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise ValueError("%s gives no power figure %s" % (path, name))
        figures[name] = float(value)
    return {"total": total, "window": window, "status": power.get("status", "?"), "figures": figures}


def read_power_table(path):
    """Internal, switching, leakage and total power in mW of every instance."""
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE)
        if next(reader, None) != POWER_COLUMNS:
            raise ValueError("%s does not start with the columns %s" % (path, " ".join(POWER_COLUMNS)))
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(POWER_COLUMNS):
                raise ValueError("%s line %d has %d fields, %d expected" % (path, number, len(fields), len(POWER_COLUMNS)))
            try:
                values = [1e3 * float(field) for field in fields[2:]]
            except ValueError:
                raise ValueError("%s line %d holds a power that is not a number" % (path, number))
            if fields[0] in rows:
                raise ValueError("%s lists %s twice" % (path, fields[0]))
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise ValueError("%s lists no instance" % path)
    return rows


def added_macro_power(path):
    """Power in mW that the sign-off configuration adds to each macro master."""
    config = tomllib.load(open(path, "rb"))
    added = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    # Included paths are relative to the project root, which holds the configuration's folder.
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    for include in [includes] if isinstance(includes, str) else includes:
        for master, value in added_macro_power(os.path.join(root, include)).items():
            if master in added:
                raise ValueError("%s and its includes give macro_mw of %s twice" % (path, master))
            added[master] = value
    return {master: float(value) for master, value in added.items()}


def read_reference(path):
    """Total power in mW of each group and unit of an earlier release's breakdown."""
    figures = {"group": {}, "unit": {}}
    for number, line in enumerate(open(path), start=1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or fields[0] not in figures:
            raise ValueError("%s line %d: section, name and mW expected" % (path, number))
        try:
            figures[fields[0]][fields[1]] = float(fields[2])
        except ValueError:
            raise ValueError("%s line %d holds a power that is not a number" % (path, number))
    if not figures["group"] or not figures["unit"]:
        raise ValueError("%s gives no group or no unit figures" % path)
    return figures


def beside(value, reference, name):
    """Columns of an earlier release's figure and the change to it."""
    if name not in reference:
        return ["-", "-"]
    return ["%.3f" % reference[name], "%+.3f" % (value - reference[name])]


# ============================================================================
# Groups
# ============================================================================

def clock_network(design):
    """Cells on a path from an input port to a register, gate or macro clock pin."""
    # Backward from the clock pins
    candidates = {}
    roots = set()
    waiting = [net for name, cell in design.cells.items() for net in design.input_nets(name, cell.clock_pins)]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net, "")
        if driver is None:
            roots.add(net)
        if not driver or driver in candidates:
            continue
        cell = design.cells[driver]
        if cell.macro or (cell.sequential and not cell.clock_gate):
            continue
        followed = cell.clock_pins if cell.clock_gate else set(design.inputs[driver]) - cell.selects
        candidates[driver] = followed
        waiting += design.input_nets(driver, followed)

    # Forward from the clock ports, which leaves out tie cells and select paths
    network = set()
    waiting = list(roots)
    while waiting:
        net = waiting.pop()
        for load in design.loads.get(net, ()):
            if load in candidates and load not in network and net in design.input_nets(load, candidates[load]):
                network.add(load)
                waiting += design.outputs[load]
    return network, sorted(roots)


def group_of(cell, name, network):
    if cell.macro:
        return "macros"
    if name in network:
        return "clock"
    if cell.sequential:
        return "registers"
    return "combinational"


# ============================================================================
# Units
# ============================================================================

def unit_by_name(name):
    """Unit of a hierarchical instance name, None for a top-level one."""
    lane = re.match(r"u_feedforward\.g_lane\[(\d+)\]\.", name)
    if lane:
        return "lane %s" % lane.group(1)
    if "." not in name:
        return None
    scope = re.match(r"[^.\[]+", name).group(0)
    return SCOPES.get(scope, scope)


def leader(shares):
    """Unit that holds more than half of a distribution, or None."""
    total = sum(shares.values())
    if total:
        unit, share = shares.most_common(1)[0]
        if 2 * share > total:
            return unit
    return None


def attribute_units(design, network):
    """Unit of every instance and how it was found."""
    unit = {}
    method = {}
    flattened = []
    for name in design.cells:
        scoped = unit_by_name(name)
        if scoped:
            unit[name], method[name] = scoped, "name"
        elif name in network:
            unit[name], method[name] = CLOCK_TREE, "clock"
        else:
            flattened.append(name)
    pending = set(flattened)

    # Each load pin is one vote, spread over the units that the load's own
    # fan-out reaches. A buffer tree is then weighed by its branches, and a
    # chain of single loads does not hand down the unit of one branch.
    cones = {}

    def cone(name):
        shares = Counter()
        for net in design.outputs[name]:
            for load in design.loads.get(net, ()):
                if load not in pending:
                    shares[unit[load]] += 1.0
                elif cones.get(load):
                    total = sum(cones[load].values())
                    for key, value in cones[load].items():
                        shares[key] += value / total
        return shares

    def settle(name, shares):
        cones[name] = shares
        chosen = leader(shares)
        if chosen:
            unit[name] = chosen
            method[name] = "cone" if len(shares) == 1 else "majority"
        else:
            unit[name], method[name] = UNATTRIBUTED, "split"

    # Fan-out cones, in reverse topological order
    remaining = {}
    feeders = defaultdict(set)
    for name in flattened:
        loads = {load for net in design.outputs[name] for load in design.loads.get(net, ()) if load in pending} - {name}
        remaining[name] = len(loads)
        for load in loads:
            feeders[load].add(name)
    ready = [name for name in flattened if remaining[name] == 0]
    deferred = []
    done = set()
    while ready:
        name = ready.pop()
        done.add(name)
        shares = cone(name)
        if shares:
            settle(name, shares)
        else:
            deferred.append(name)
        for feeder in feeders[name]:
            remaining[feeder] -= 1
            if remaining[feeder] == 0:
                ready.append(feeder)

    # Combinational loops take what their settled loads say
    looped = [name for name in flattened if name not in done]
    for name in looped:
        shares = cone(name)
        if shares:
            settle(name, shares)
        else:
            deferred.append(name)

    # Cells whose fan-out holds no unit take their drivers', in topological order
    for name in reversed(deferred):
        votes = Counter(unit[design.drivers[net]] for net in design.input_nets(name) if design.drivers.get(net) in unit)
        chosen = leader(votes)
        unit[name], method[name] = (chosen, "fanin") if chosen else (UNATTRIBUTED, "none")
    return unit, method, len(looped)


# ============================================================================
# Report
# ============================================================================

def aligned(header, rows, text_columns=1):
    """Table lines with the text columns to the left and the figures to the right."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column < text_columns else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "-" * max(len(line) for line in lines))
    return lines


def unit_key(name):
    lane = re.fullmatch(r"lane (\d+)", name)
    if lane:
        return (0, int(lane.group(1)), "")
    if name in UNIT_ORDER:
        return (1, UNIT_ORDER.index(name), "")
    return (3 if name == UNATTRIBUTED else 2, 0, name)


def group_explanation(group, mine, signoff, clock_gates, added):
    """The likely cause of a group figure that differs from the sign-off's."""
    if group in ("clock", "registers") and clock_gates:
        moved = mine - clock_gates if group == "clock" else mine + clock_gates
        if abs(moved - signoff) <= GROUP_TOLERANCE * signoff:
            return "the sign-off analysis counts the clock gates (%.3f mW) as registers" % clock_gates
    if group == "macros" and added and abs(mine - added - signoff) <= GROUP_TOLERANCE * signoff:
        return "the sign-off figure leaves out the %.3f mW of added access power" % added
    return "neither the clock gates nor the added macro power explains it"


def breakdown(options, out):
    """Report lines of the breakdown; the reason of a failure, or None."""
    signoff = read_signoff(options.power_folder)
    out.append("Step-storm power breakdown of %s: %s" % (options.power_folder.rstrip("/"), signoff["total"]))
    out.append("")
    out.append("%-12s %s" % ("window", signoff["window"]))
    out.append("%-12s %s" % ("power check", signoff["status"]))
    out.append("%-12s %s" % ("netlist", options.netlist))

    rows = read_power_table(os.path.join(options.power_folder, "power", "instances.tsv"))
    cells = read_liberty(options.liberty)
    ports, instances = read_netlist(options.netlist)
    design = Design(ports, instances, cells)
    added = added_macro_power(options.config)

    # Table against netlist
    outside = []
    for name, (master, values) in rows.items():
        if name in instances:
            if instances[name][0] != master:
                raise ValueError("the power table gives %s as %s, the netlist as %s" % (name, master, instances[name][0]))
        elif master in cells and not cells[master].has_output() and values[3] == 0.0:
            outside.append(name)
        else:
            raise ValueError("the power table lists %s (%s), which the netlist lacks" % (name, master))
    missing = [name for name in instances if name not in rows]
    if missing:
        raise ValueError("the power table lacks %d instances of the netlist, such as %s" % (len(missing), missing[0]))
    out.append("%-12s %s" % ("added", options.config))
    for master, value in sorted(added.items()):
        out.append("%-12s %.3f mW to each %s" % ("", value, master))
    out.append("%-12s %d rows of physical cells at zero power, not in the netlist (%s)" % (
        "fillers", len(outside), ", ".join(sorted({rows[name][0] for name in outside})) or "none"))
    out.append("")

    reference = read_reference(options.reference) if options.reference else None
    written = {"group": {}, "unit": {}}

    network, roots = clock_network(design)
    unit, method, looped = attribute_units(design, network)
    power = {}
    group = {}
    for name, cell in design.cells.items():
        values = rows[name][1]
        power[name] = values + [added.get(cell.name, 0.0)]
        group[name] = group_of(cell, name, network)
    total = sum(values[3] + values[4] for values in power.values())

    # Groups
    out.append("Power by group (mW). Clock roots: %s." % ", ".join(roots))
    out.append("")
    summed = {key: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for key in GROUPS}
    for name, values in power.items():
        entry = summed[group[name]]
        entry[0] += 1
        for index in range(5):
            entry[index + 1] += values[index]
    table = []
    notes = []
    gates = [name for name, cell in design.cells.items() if cell.clock_gate and name in network]
    clock_gates = sum(power[name][3] for name in gates)
    earlier = reference
    for key in GROUPS:
        count, internal, switching, leakage, views, extra = summed[key]
        mine = views + extra
        reference = signoff["figures"][SIGNOFF_FIGURES[key]]
        difference = 100.0 * (mine - reference) / reference if reference else 0.0
        table.append([GROUP_TITLES[key], count, "%.3f" % internal, "%.3f" % switching, "%.4f" % leakage,
                      "%.3f" % extra, "%.3f" % mine, "%.3f" % reference, "%+.2f %%" % difference]
                     + (beside(mine, earlier["group"], GROUP_TITLES[key]) if earlier else []))
        written["group"][GROUP_TITLES[key]] = mine
        if abs(mine - reference) > GROUP_TOLERANCE * abs(reference):
            notes.append("%s differs from the sign-off's %s by %+.3f mW (%+.1f %%): %s"
                         % (GROUP_TITLES[key], SIGNOFF_FIGURES[key], mine - reference, difference,
                            group_explanation(key, mine, reference, clock_gates, extra)))
    reference = signoff["figures"]["power_mw"]
    table.append(["total", len(power), "%.3f" % sum(entry[1] for entry in summed.values()),
                  "%.3f" % sum(entry[2] for entry in summed.values()), "%.4f" % sum(entry[3] for entry in summed.values()),
                  "%.3f" % sum(entry[5] for entry in summed.values()), "%.3f" % total, "%.3f" % reference,
                  "%+.2f %%" % (100.0 * (total - reference) / reference)]
                 + (beside(total, earlier["group"], "total") if earlier else []))
    written["group"]["total"] = total
    out += aligned(["Group", "Cells", "Internal", "Switching", "Leakage", "Added", "Total", "Sign-off", "Difference"]
                   + ([options.reference_name, "Change"] if earlier else []), table)
    out.append("")
    out.append("Clock gates (%d cells, %.3f mW) drive only gated clocks, so they are counted with the clock network."
               % (len(gates), clock_gates))
    out.append("Added is the configuration's macro access power, which the sign-off's totals include.")
    for note in notes:
        out.append("Note: %s." % note)
    out.append("")

    # Units
    out.append("Power by unit (mW). Inferred is the power of cells that got their unit by connectivity.")
    out.append("")
    units = defaultdict(lambda: {"cells": 0, "inferred": 0.0, **{key: 0.0 for key in GROUPS}})
    for name, values in power.items():
        entry = units[unit[name]]
        entry["cells"] += 1
        entry[group[name]] += values[3] + values[4]
        if method[name] in INFERRED:
            entry["inferred"] += values[3] + values[4]
    table = []
    for name in sorted(units, key=unit_key):
        entry = units[name]
        summed_unit = sum(entry[key] for key in GROUPS)
        table.append([name, entry["cells"]] + ["%.3f" % entry[key] for key in GROUPS]
                     + ["%.3f" % summed_unit, "%.1f %%" % (100.0 * summed_unit / total), "%.3f" % entry["inferred"]]
                     + (beside(summed_unit, earlier["unit"], name) if earlier else []))
        written["unit"][name] = summed_unit
    table.append(["total", len(power)] + ["%.3f" % sum(entry[key] for entry in units.values()) for key in GROUPS]
                 + ["%.3f" % total, "100.0 %", "%.3f" % sum(entry["inferred"] for entry in units.values())]
                 + (beside(total, earlier["unit"], "total") if earlier else []))
    written["unit"]["total"] = total
    out += aligned(["Unit", "Cells", "Clock", "Registers", "Combinational", "Macros", "Total", "Share", "Inferred"]
                   + ([options.reference_name, "Change"] if earlier else []), table)
    if earlier:
        for section in ("group", "unit"):
            for name in sorted(set(earlier[section]) - set(written[section])):
                out.append("Note: %s %s of %s (%.3f mW) has no counterpart here." % (
                    section, name, options.reference_name, earlier[section][name]))
    if options.write_reference:
        with open(options.write_reference, "w") as stream:
            stream.write("# Step-storm power by group and unit (mW), %s\n" % options.title)
            stream.write("# Generated by scripts/storm_power_breakdown.py --write-reference on that run's folder\n")
            for section in ("group", "unit"):
                for name, value in written[section].items():
                    stream.write("%s\t%s\t%.3f\n" % (section, name, value))
    out.append("")

    # Attribution methods
    out.append("How each instance got its unit.")
    out.append("")
    table = []
    for key, title in METHODS:
        chosen = [name for name in power if method[name] == key]
        milliwatts = sum(power[name][3] + power[name][4] for name in chosen)
        table.append([title, len(chosen), "%.3f" % milliwatts, "%.1f %%" % (100.0 * milliwatts / total)])
    out += aligned(["Method", "Cells", "mW", "Share"], table)
    out.append("")
    out.append("A load pin is one vote, shared among the units that its own fan-out reaches. Cells left without")
    out.append("a unit (split, none) are charged to the unattributed row.")
    out.append("Cells in combinational loops: %d." % looped)
    out.append("")

    # Largest instances
    out.append("The %d largest instances (mW, macros with their added access power)." % TOP_COUNT)
    out.append("")
    largest = sorted(power, key=lambda name: power[name][3] + power[name][4], reverse=True)[:TOP_COUNT]
    out += aligned(["Instance", "Cell", "Unit", "Group", "Views", "Added", "Total"],
                   [[name, design.cells[name].name, unit[name], GROUP_TITLES[group[name]], "%.4f" % power[name][3],
                     "%.4f" % power[name][4], "%.4f" % (power[name][3] + power[name][4])] for name in largest], 4)
    out.append("")
    cell = next((name for name in sorted(power, key=lambda name: power[name][3], reverse=True) if group[name] != "macros"), None)
    if cell:
        out.append("The largest instance outside the macros is %s (%s, %s, %s) at %.4f mW."
                   % (cell, design.cells[cell].name, unit[cell], GROUP_TITLES[group[cell]], power[cell][3]))
        out.append("")

    if abs(total - reference) > TOTAL_TOLERANCE * reference:
        return "the instances and added macro power sum to %.3f mW, the sign-off's power_mw is %.3f mW (%+.2f %%)" % (
            total, reference, 100.0 * (total - reference) / reference)
    out.append("storm_power_breakdown: PASS, %.3f mW over %d instances against the sign-off's %.3f mW (%+.3f %%)"
               % (total, len(power), reference, 100.0 * (total - reference) / reference))
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-folder", required=True, help="folder of one sign-off run, such as build/signoff/ple-eco1")
    parser.add_argument("--config", required=True, help="sign-off configuration that adds the macro access power")
    parser.add_argument("--netlist", required=True, help="final netlist of the same build")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical views of the cells and macros")
    parser.add_argument("--reference", help="an earlier release's figures by group and unit, printed beside")
    parser.add_argument("--reference-name", default="reference", help="column title of those figures")
    parser.add_argument("--write-reference", help="write this run's figures by group and unit to a file")
    parser.add_argument("--title", default="", help="release and run named in the written file")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    out = []
    try:
        reason = breakdown(options, out)
    except (OSError, ValueError, KeyError, AttributeError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        reason = str(error)
    if reason:
        out.append("storm_power_breakdown: FAIL, %s" % reason)
    try:
        with open(options.report, "w") as stream:
            stream.write("\n".join(out) + "\n")
    except OSError as error:
        out.append("storm_power_breakdown: FAIL, cannot write the report: %s" % error)
        reason = reason or str(error)
    print("\n".join(out))
    return 1 if reason else 0


if __name__ == "__main__":
    sys.exit(main())

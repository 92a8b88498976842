#!/usr/bin/env python3
# ============================================================================
# check_lanes.py    Lane cells against their tiles and placement regions
# ============================================================================

import argparse
import fnmatch
import re
import sys
import time

LANES = 6
LISTED = 20

LANE_NAME = re.compile(r"^u_feedforward\.g_lane\[(\d+)\]\.u_lane\.")
BANK_NAME = re.compile(r"^u_feedforward\.g_bank\[(\d+)\]\.")
MULTIPLIER_NAME = re.compile(r"\.u_lane\.(?:partial_high|partial_low|product\[|acc\[)")
STAGES = (("partial", re.compile(r"\.u_lane\.partial_(?:high|low)")),
          ("product", re.compile(r"\.u_lane\.product\[")),
          ("acc", re.compile(r"\.u_lane\.acc\[")))
OPERAND_NET = re.compile(r"^u_feedforward\.g_lane\[(\d+)\]\.u_lane\.(?:coef|step)_operand\[\d+\]$")

# Sequential masters and clock gates by name, besides the LEF classes
SEQUENTIAL_MASTERS = ("sg13g2_*df*", "sg13g2_*dll*", "sg13g2_*dlh*", "sg13g2_*lgcp*")
TIE_MASTERS = ("sg13g2_tiehi*", "sg13g2_tielo*")
IGNORED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP", "CORE DECAP")

# Clock, reset, scan and test pins of registers and macros
CONTROL_PINS = {"CLK", "RESET_B", "SET_B", "SCD", "SCE", "GATE_N"}
MACRO_CONTROL_PIN = re.compile(r"CLK|BIST")
CONTROL_PORTS = ("scan_en", "test_mode", "rst_n", "ring_rst_n")

NONE = -1
MIXED = 99

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}


def unescape(name):
    return name.replace("\\", "")


def join(first, second):
    if first == NONE:
        return second
    if second == NONE or first == second:
        return first
    return MIXED


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    """Macros as {name: {"class", "size", "pins": {pin: (direction, use)}}}."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = unescape(words[1])
                macro["pins"][pin] = ["INPUT", "SIGNAL"]
            elif key == "DIRECTION" and pin is not None:
                macro["pins"][pin][0] = words[1]
            elif key == "USE" and pin is not None:
                macro["pins"][pin][1] = words[1]
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] in macros and macros[words[1]] is macro:
                    macro = None
    return macros


# ============================================================================
# DEF
# ============================================================================

WIRE = re.compile(
    r"(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)) [\w.]+(?: TAPER| TAPERRULE \S+| STYLE \d+)*"
    r"(?: \( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)| RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)"
    r"| MASK \d+| VIRTUAL \( -?\d+ -?\d+ \)| [A-Za-z_][\w.$]*(?: (?:N|S|E|W|FN|FS|FE|FW))?)+ ?;?")
NET_ATTRIBUTES = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "ESTCAP": 1, "PATTERN": 1,
                  "FIXEDBUMP": 0}
COMPONENT_ATTRIBUTES = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1}


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.groups = {}
        self.has_groups = False
        self.unread = []
        self.counts = {}


def statements(lines, start):
    """Statements of a DEF section from line index start up to its END line,
    as (index of the first line, text)."""
    statement = []
    first = start
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith("END "):
            return
        if line and not line.startswith("#"):
            if not statement:
                first = index
            statement.append(line)
            if line.endswith(";"):
                yield first, " ".join(statement)
                statement = []


def read_component(design, text):
    tokens = text.split()
    if tokens[:1] != ["-"] or len(tokens) < 4 or tokens[-1] != ";":
        return False
    component = {"master": tokens[2], "place": None, "status": "UNPLACED"}
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] != "+" or position + 1 >= len(tokens):
            return False
        key = tokens[position + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if position + 6 >= len(tokens) or tokens[position + 2] != "(" or tokens[position + 5] != ")" \
                    or tokens[position + 6] not in ORIENTATIONS:
                return False
            component["place"] = (int(tokens[position + 3]), int(tokens[position + 4]), tokens[position + 6])
            component["status"] = key
            position += 7
        elif key == "UNPLACED":
            position += 2
        elif key in COMPONENT_ATTRIBUTES:
            position += 2 + COMPONENT_ATTRIBUTES[key]
        elif key == "HALO":
            position += 7 if tokens[position + 2] == "SOFT" else 6
        elif key == "ROUTEHALO":
            position += 5
        else:
            return False
    if position != len(tokens) - 1:
        return False
    design.components[unescape(tokens[1])] = component
    return True


def read_nets(design, lines, start, special=False):
    """Connections of every net. Wiring is matched line by line but not kept."""
    index = start
    net = None
    in_wiring = False
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        if line.startswith("END "):
            if net is not None:
                design.unread.append("net %s: no closing ';'" % net)
            return index - 1
        if special:
            # Supply nets: only the header carries connections
            if line.startswith("- "):
                tokens = line.split()
                name = unescape(tokens[1])
                design.nets.setdefault("special:" + name, [])
                uses = re.findall(r"\+ USE (\w+)", line)
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if instance != "*" and instance != "PIN":
                        design.nets["special:" + name].append((unescape(instance), unescape(pin)))
                if uses and uses[0] not in ("POWER", "GROUND"):
                    design.unread.append("special net %s is USE %s" % (name, uses[0]))
            continue
        if net is None:
            if not line.startswith("- "):
                design.unread.append("net line %d: %s" % (index, line[:120]))
                continue
            tokens = line.split()
            net = unescape(tokens[1])
            if net in design.nets:
                design.unread.append("net %s twice" % net)
            design.nets[net] = []
            in_wiring = False
            position = 2
        else:
            tokens = line.split()
            position = 0
        ends = line.endswith(";")
        if in_wiring or (tokens[position:position + 1] == ["NEW"]) or \
                (tokens[position:position + 1] == ["+"] and tokens[position + 1:position + 2]
                 and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
            if not WIRE.fullmatch(" ".join(tokens[position:])):
                design.unread.append("net %s wiring line %d: %s" % (net, index, line[:120]))
            in_wiring = True
            if ends:
                net = None
            continue
        connections = design.nets[net]
        last = len(tokens) - (1 if ends else 0)
        while position < last:
            token = tokens[position]
            if token == "(":
                if position + 3 >= len(tokens) or tokens[position + 3] != ")":
                    design.unread.append("net %s line %d: %s" % (net, index, line[:120]))
                    break
                connections.append((unescape(tokens[position + 1]), unescape(tokens[position + 2])))
                position += 4
            elif token == "+":
                key = tokens[position + 1] if position + 1 < len(tokens) else ""
                if key in NET_ATTRIBUTES:
                    position += 2 + NET_ATTRIBUTES[key]
                elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    if not WIRE.fullmatch(" ".join(tokens[position:])):
                        design.unread.append("net %s wiring line %d: %s" % (net, index, line[:120]))
                    in_wiring = True
                    break
                else:
                    design.unread.append("net %s line %d: keyword %s" % (net, index, key))
                    break
            else:
                design.unread.append("net %s line %d: token %s" % (net, index, token))
                break
        if ends:
            net = None
    return index


def read_regions(design, text):
    tokens = text.split()
    name = unescape(tokens[1])
    boxes = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        x0, y0 = int(tokens[position + 1]), int(tokens[position + 2])
        x1, y1 = int(tokens[position + 5]), int(tokens[position + 6])
        boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        position += 8
    kind = "FENCE"
    while position < len(tokens) - 1:
        if tokens[position] == "+" and tokens[position + 1] == "TYPE":
            kind = tokens[position + 2]
            position += 3
        elif tokens[position] == "+" and tokens[position + 1] == "PROPERTY":
            position += 4
        else:
            return False
    design.regions[name] = {"boxes": boxes, "type": kind, "source": "DEF"}
    return bool(boxes)


def read_group(design, text):
    tokens = text.split()
    name = unescape(tokens[1])
    members = []
    region = None
    position = 2
    while position < len(tokens) - 1 and tokens[position] != "+":
        members.append(unescape(tokens[position]))
        position += 1
    while position < len(tokens) - 1:
        if tokens[position] == "+" and tokens[position + 1] == "REGION":
            region = unescape(tokens[position + 2])
            position += 3
        elif tokens[position] == "+" and tokens[position + 1] == "PROPERTY":
            position += 4
        elif tokens[position] == "+" and tokens[position + 1] == "SOFT":
            position += 2
            while position < len(tokens) - 1 and tokens[position] != "+":
                position += 1
        else:
            return False
    design.groups[name] = {"members": members, "region": region}
    return True


def read_def(path):
    design = Design()
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        words = line.split()
        key = words[0] if words else ""
        if key == "UNITS":
            design.units = float(words[3])
        elif key == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design.die = tuple(numbers[:4])
        elif key in ("NETS", "SPECIALNETS") and len(words) == 3:
            design.counts[key] = int(words[1])
            index = read_nets(design, lines, index + 1, special=(key == "SPECIALNETS"))
        elif key in ("COMPONENTS", "PINS", "REGIONS", "GROUPS") and len(words) == 3:
            design.counts[key] = int(words[1])
            found = 0
            for number, text in statements(lines, index + 1):
                found += 1
                try:
                    if key == "COMPONENTS":
                        read = read_component(design, text)
                    elif key == "PINS":
                        match = re.match(r"- (\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)", text)
                        if match:
                            design.pins[unescape(match.group(1))] = match.group(3)
                        read = bool(match)
                    elif key == "REGIONS":
                        read = read_regions(design, text)
                    else:
                        read = read_group(design, text)
                except (IndexError, ValueError):
                    read = False
                if not read:
                    design.unread.append("%s line %d: %s" % (key.lower()[:-1], number + 1, text[:120]))
            design.counts[key + " read"] = found
            while index < len(lines) and not lines[index].strip().startswith("END " + key):
                index += 1
        index += 1

    design.has_groups = "GROUPS" in design.counts
    for key, found in (("COMPONENTS", len(design.components)),
                       ("NETS", sum(1 for name in design.nets if not name.startswith("special:"))),
                       ("PINS", design.counts.get("PINS read", 0)),
                       ("REGIONS", len(design.regions)), ("GROUPS", len(design.groups))):
        if key in design.counts and design.counts[key] != found:
            design.unread.append("%s: %d declared, %d read" % (key, design.counts[key], found))
    return design


# ============================================================================
# Geometry
# ============================================================================

def box_of(component, macro, units):
    x, y, orientation = component["place"]
    width, height = macro["size"]
    if orientation in TURNED:
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def intersect(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def union_area(boxes):
    boxes = [box for box in boxes if area(box) > 0]
    if not boxes:
        return 0
    xs = sorted(set(x for box in boxes for x in (box[0], box[2])))
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def covered_area(box, boxes):
    return union_area([intersect(box, other) for other in boxes])


def bounding(boxes):
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    """Signal graph with the clock, reset, scan, test and constant nets set
    apart, so that lane reach follows data alone."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.kind = {}
        self.owner = {}
        self.inputs = {}
        self.outputs = {}
        self.drivers = {}
        self.sinks = {}
        self.control_sinks = {}
        self.unknown = []
        self.classify()
        self.connect()
        self.find_ignored_nets()

    # ------------------------------------------------------------------------
    # Instances
    # ------------------------------------------------------------------------

    def classify(self):
        for name, component in self.design.components.items():
            master = self.masters.get(component["master"])
            if master is None or master["size"] is None:
                self.unknown.append("%s (%s)" % (name, component["master"]))
                continue
            cell_class = master["class"]
            if cell_class.startswith("BLOCK") or cell_class.startswith("RING") or cell_class.startswith("PAD"):
                kind = "macro"
            elif cell_class in IGNORED_CLASSES or cell_class.startswith("CORE SPACER"):
                kind = "filler"
            elif "ANTENNA" in cell_class:
                kind = "antenna"
            elif any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in TIE_MASTERS) \
                    or cell_class in ("CORE TIEHIGH", "CORE TIELOW"):
                kind = "tie"
            elif any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in SEQUENTIAL_MASTERS):
                kind = "register"
            else:
                kind = "logic"
            self.kind[name] = kind
            lane = LANE_NAME.match(name)
            bank = BANK_NAME.match(name)
            if lane and kind in ("register", "macro"):
                self.owner[name] = int(lane.group(1))
            elif bank and kind == "macro":
                self.owner[name] = int(bank.group(1)) // 2
            else:
                self.owner[name] = MIXED

    def control_pin(self, name, pin, use):
        kind = self.kind[name]
        if use == "CLOCK":
            return True
        if kind == "register":
            return pin in CONTROL_PINS
        if kind == "macro":
            return bool(MACRO_CONTROL_PIN.search(pin))
        return False

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------

    def connect(self):
        for net, connections in self.design.nets.items():
            if net.startswith("special:"):
                for name, pin in connections:
                    master = self.masters.get(self.design.components.get(name, {}).get("master"), {})
                    if master.get("pins", {}).get(pin, (None, None))[1] not in ("POWER", "GROUND"):
                        self.unknown.append("supply net %s reaches %s %s, no supply pin" % (net[8:], name, pin))
                continue
            drivers = self.drivers.setdefault(net, [])
            sinks = self.sinks.setdefault(net, [])
            control = self.control_sinks.setdefault(net, [])
            for name, pin in connections:
                if name == "PIN":
                    direction = self.design.pins.get(pin)
                    if direction is None:
                        self.unknown.append("port %s of net %s has no PINS entry" % (pin, net))
                    elif direction == "INPUT":
                        drivers.append(("port", pin))
                    elif direction == "OUTPUT":
                        sinks.append(("port", pin))
                    else:
                        drivers.append(("port", pin))
                        sinks.append(("port", pin))
                    continue
                component = self.design.components.get(name)
                if component is None:
                    self.unknown.append("net %s names no component %s" % (net, name))
                    continue
                if name not in self.kind:
                    continue
                pins = self.masters[component["master"]]["pins"]
                if pin not in pins:
                    self.unknown.append("%s has no pin %s (%s)" % (name, pin, component["master"]))
                    continue
                direction, use = pins[pin]
                if use in ("POWER", "GROUND"):
                    continue
                if self.control_pin(name, pin, use):
                    control.append((name, pin, direction))
                    continue
                if direction in ("OUTPUT", "INOUT"):
                    drivers.append((name, pin))
                    self.outputs.setdefault(name, []).append(net)
                if direction in ("INPUT", "INOUT"):
                    sinks.append((name, pin))
                    self.inputs.setdefault(name, []).append(net)

    def buffer_like(self, name):
        return self.kind.get(name) == "logic" and len(self.inputs.get(name, ())) == 1

    def find_ignored_nets(self):
        ignored = {}

        # Constant nets
        for net, drivers in self.drivers.items():
            if drivers and all(driver[0] != "port" and self.kind.get(driver[0]) == "tie" for driver in drivers):
                ignored[net] = "constant"

        # Scan enable, test mode and reset from their ports through buffers
        pending = [net for net, drivers in self.drivers.items()
                   if any(driver == ("port", port) for driver in drivers for port in CONTROL_PORTS)]
        while pending:
            net = pending.pop()
            if net in ignored:
                continue
            ignored[net] = "control"
            for name, pin in self.sinks.get(net, ()):
                if name != "port" and self.buffer_like(name):
                    pending.extend(self.outputs.get(name, ()))

        # Reset and scan enable trees back from the flops' pins
        pending = [net for net, control in self.control_sinks.items()
                   if any(pin in ("RESET_B", "SET_B", "SCE") for name, pin, direction in control)]
        while pending:
            net = pending.pop()
            if net in ignored:
                continue
            ignored[net] = "reset or scan enable"
            for name, pin in self.drivers.get(net, ()):
                if name != "port" and self.buffer_like(name):
                    pending.extend(self.inputs.get(name, ()))

        # Clock nets: every net into a clock pin, back through the tree's
        # buffers and muxes, and every gated clock out of a clock gate
        self.clock_nets = set()
        pending = [net for net, control in self.control_sinks.items()
                   if any(pin == "CLK" or MACRO_CONTROL_PIN.search(pin) and "CLK" in pin
                          for name, pin, direction in control)]
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for name, pin in self.drivers.get(net, ()):
                if name != "port" and self.kind.get(name) == "logic":
                    pending.extend(self.inputs.get(name, ()))
        for net in self.clock_nets:
            ignored[net] = "clock"
        self.ignored = ignored

    # ------------------------------------------------------------------------
    # Reach
    # ------------------------------------------------------------------------

    def endpoint_label(self, name):
        if name == "port":
            return MIXED
        return self.owner.get(name, MIXED)

    def reach(self):
        """Lane of every net's fan-in sources and of its fan-out sinks,
        through logic cells only: a lane, MIXED or NONE."""
        source = {}
        sink = {}

        self.loops = set()

        def walk(start, memo, ends, across):
            active = set()
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in memo and not expanded:
                    continue
                if not expanded:
                    if net in self.ignored:
                        memo[net] = NONE
                        continue
                    memo[net] = NONE
                    stack.append((net, True))
                    active.add(net)
                    for name, pin in ends(net):
                        if name != "port" and self.kind.get(name) in ("logic", "antenna"):
                            for other in across(name):
                                if other in active and other not in self.ignored:
                                    self.loops.add(other)
                                elif other not in memo:
                                    stack.append((other, False))
                    continue
                active.discard(net)
                label = NONE
                for name, pin in ends(net):
                    if name != "port" and self.kind.get(name) in ("logic", "antenna"):
                        for other in across(name):
                            label = join(label, memo.get(other, NONE))
                    elif name == "port" or self.kind.get(name) in ("register", "macro"):
                        label = join(label, self.endpoint_label(name))
                    if label == MIXED:
                        break
                memo[net] = label

        # A loop of logic would leave its labels open, so the check fails on it
        for net in self.drivers:
            if net not in source:
                walk(net, source, lambda n: self.drivers.get(n, ()), lambda c: self.inputs.get(c, ()))
            if net not in sink:
                walk(net, sink, lambda n: self.sinks.get(n, ()), lambda c: self.outputs.get(c, ()))
        self.source = source
        self.sink = sink

    def cell_label(self, name):
        label = NONE
        kind = self.kind[name]
        for net in self.inputs.get(name, ()):
            if net in self.ignored:
                continue
            label = join(label, self.source.get(net, NONE))
            if kind == "antenna":
                label = join(label, self.sink.get(net, NONE))
        for net in self.outputs.get(name, ()):
            if net in self.ignored:
                continue
            label = join(label, self.sink.get(net, NONE))
        return label

    # ------------------------------------------------------------------------
    # Clock network
    # ------------------------------------------------------------------------

    def clock_labels(self):
        """Lane of each clock buffer whose clock comes from a lane gate and
        whose sinks are all of that lane."""
        gate_source = {}
        sink_owner = {}

        def source_of(net, seen):
            if net in gate_source:
                return gate_source[net]
            if net in seen:
                return NONE
            seen.add(net)
            label = NONE
            for name, pin in self.drivers.get(net, ()):
                if name == "port":
                    label = join(label, MIXED)
                elif self.kind.get(name) == "register":
                    label = join(label, self.owner.get(name, MIXED))
                elif self.kind.get(name) == "logic":
                    for other in self.inputs.get(name, ()):
                        if other in self.clock_nets:
                            label = join(label, source_of(other, seen))
                else:
                    label = join(label, MIXED)
            gate_source[net] = label
            return label

        def sinks_of(net, seen):
            if net in sink_owner:
                return sink_owner[net]
            if net in seen:
                return NONE
            seen.add(net)
            label = NONE
            for name, pin, direction in self.control_sinks.get(net, ()):
                label = join(label, self.owner.get(name, MIXED))
            for name, pin in self.sinks.get(net, ()):
                if name == "port":
                    label = join(label, MIXED)
                elif self.kind.get(name) == "logic":
                    for other in self.outputs.get(name, ()):
                        label = join(label, sinks_of(other, seen))
                elif self.kind.get(name) in ("register", "macro"):
                    label = join(label, self.owner.get(name, MIXED))
            sink_owner[net] = label
            return label

        labels = {}
        for name, kind in self.kind.items():
            if kind != "logic":
                continue
            outputs = [net for net in self.outputs.get(name, ()) if net in self.clock_nets]
            if not outputs:
                continue
            label = NONE
            for net in self.inputs.get(name, ()):
                if net in self.clock_nets:
                    label = join(label, source_of(net, set()))
            for net in outputs:
                label = join(label, sinks_of(net, set()))
            labels[name] = label
        return labels

    # ------------------------------------------------------------------------
    # Multiplier and accumulator cone
    # ------------------------------------------------------------------------

    def fan_in_cone(self, registers):
        cone = set()
        pending = []
        for register in registers:
            pending.extend(self.data_input_nets(register))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net in self.ignored:
                continue
            seen.add(net)
            for name, pin in self.drivers.get(net, ()):
                if name != "port" and self.kind.get(name) == "logic" and name not in cone:
                    cone.add(name)
                    # The cone ends at the operand holds, because the
                    # operand registers' nets may be buffered in the column
                    # ahead of them.
                    if not OPERAND_NET.match(net):
                        pending.extend(self.inputs.get(name, ()))
        return cone

    def data_input_nets(self, register):
        return [net for net in self.inputs.get(register, ())
                if (register, "D") in self.sinks.get(net, ())]


# ============================================================================
# Check
# ============================================================================

class Faults:
    def __init__(self):
        self.kinds = {}
        self.order = []

    def add(self, kind, text):
        if kind not in self.kinds:
            self.kinds[kind] = []
            self.order.append(kind)
        self.kinds[kind].append(text)

    def __bool__(self):
        return bool(self.order)

    def lines(self):
        result = []
        for kind in self.order:
            entries = self.kinds[kind]
            result.append("FAIL %s: %d" % (kind, len(entries)))
            for entry in entries[:LISTED]:
                result.append("  %s" % entry)
            if len(entries) > LISTED:
                result.append("  ... %d more" % (len(entries) - LISTED))
        return result


def parse_debug_region(text, units):
    name, _, value = text.partition("=")
    boxes = []
    for part in value.split("+"):
        numbers = [float(number) for number in part.split(",")]
        if len(numbers) != 4:
            raise SystemExit("check_lanes: --debug-region %s: a box is x0,y0,x1,y1 in um" % text)
        boxes.append(tuple(round(number * units) for number in numbers))
    return name, boxes


def um(value, units):
    return value / units


def main():
    parser = argparse.ArgumentParser(description="Lane cells against their tiles, channel blocks and groups")
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--require-groups", action="store_true", help="fail without lane regions and groups")
    parser.add_argument("--report", help="text report")
    parser.add_argument("--assignment", help="lane of every lane cell, one a line")
    parser.add_argument("--debug-region", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1[+...]",
                        help="stand-in region box in um, over any region of that name in the DEF")
    arguments = parser.parse_args()
    started = time.time()

    masters = read_lef(arguments.lef)
    design = read_def(arguments.layout)
    units = design.units
    faults = Faults()
    for entry in design.unread:
        faults.add("DEF statements not read", entry)
    for text in arguments.debug_region:
        name, boxes = parse_debug_region(text, units)
        design.regions[name] = {"boxes": boxes, "type": "debug", "source": "debug option"}

    netlist = Netlist(design, masters)
    for entry in netlist.unknown:
        faults.add("unknown masters, pins or components", entry)
    netlist.reach()
    for net in sorted(netlist.loops):
        faults.add("nets on a loop of logic", net)
    clock_labels = netlist.clock_labels()

    # ------------------------------------------------------------------------
    # Tiles
    # ------------------------------------------------------------------------

    banks = {}
    for name, component in design.components.items():
        match = BANK_NAME.match(name)
        if match and netlist.kind.get(name) == "macro":
            banks[int(match.group(1))] = name
    tiles = {}
    for lane in range(LANES):
        west, east = banks.get(2 * lane), banks.get(2 * lane + 1)
        if west is None or east is None or design.components[west]["place"] is None \
                or design.components[east]["place"] is None:
            faults.add("tiles not found",
                       "lane %d: banks %d and %d are not both placed" % (lane, 2 * lane, 2 * lane + 1))
            continue
        west_box = box_of(design.components[west], masters[design.components[west]["master"]], units)
        east_box = box_of(design.components[east], masters[design.components[east]["master"]], units)
        tiles[lane] = {"x": (west_box[0], east_box[2]), "column": (west_box[2], east_box[0]),
                       "channel_top": min(west_box[1], east_box[1])}

    # ------------------------------------------------------------------------
    # Lane assignment
    # ------------------------------------------------------------------------

    lane_cells = {lane: {} for lane in range(LANES)}
    registers = {lane: [] for lane in range(LANES)}
    multiplier = {lane: set() for lane in range(LANES)}
    for name, kind in netlist.kind.items():
        match = LANE_NAME.match(name)
        if match and kind not in ("filler", "macro"):
            lane = int(match.group(1))
            lane_cells[lane][name] = "register" if kind == "register" else "named"
            if kind == "register":
                registers[lane].append(name)
                if MULTIPLIER_NAME.search(name):
                    multiplier[lane].add(name)

    stages = {lane: {} for lane in range(LANES)}
    for lane in range(LANES):
        for stage, pattern in STAGES:
            stage_registers = sorted(name for name in multiplier[lane] if pattern.search(name))
            stages[lane][stage] = set(stage_registers) | netlist.fan_in_cone(stage_registers)
        cone = netlist.fan_in_cone(sorted(multiplier[lane]))
        multiplier[lane] |= cone
        for name in cone:
            lane_cells[lane].setdefault(name, "multiplier")
        for name in multiplier[lane]:
            if lane_cells[lane][name] == "register":
                lane_cells[lane][name] = "multiplier register"

    # Kept operand nets must be reached by the cone
    operand_nets = {lane: 0 for lane in range(LANES)}
    for net, drivers in netlist.drivers.items():
        match = OPERAND_NET.match(net)
        if not match:
            continue
        lane = int(match.group(1))
        operand_nets[lane] += 1
        for name, pin in drivers:
            if name == "port" or name not in multiplier[lane]:
                faults.add("operand nets outside the multiplier cone",
                           "lane %d: %s driven by %s" % (lane, net, name))
    for lane in range(LANES):
        if operand_nets[lane] != 32:
            faults.add("operand nets outside the multiplier cone",
                       "lane %d: %d coef_operand and step_operand nets, not 32" % (lane, operand_nets[lane]))
        if not registers[lane] or not multiplier[lane]:
            faults.add("lanes without registers", "lane %d: %d registers, %d multiplier and accumulator cells"
                       % (lane, len(registers[lane]), len(multiplier[lane])))

    other_lane = {}
    for name, kind in netlist.kind.items():
        if kind in ("logic", "antenna") and name in clock_labels:
            label = clock_labels[name]
            source = "clock"
        elif kind in ("logic", "antenna"):
            label = netlist.cell_label(name)
            source = "reach"
        else:
            continue
        if 0 <= label < LANES:
            if name not in lane_cells[label]:
                lane_cells[label][name] = source
            for lane in range(LANES):
                if lane != label and name in lane_cells[lane]:
                    other_lane[name] = (lane, label)

    for name, (named, reached) in sorted(other_lane.items()):
        faults.add("cells assigned to two lanes",
                   "%s: lane %d by name or cone, lane %d by reach" % (name, named, reached))

    # ------------------------------------------------------------------------
    # Regions and groups
    # ------------------------------------------------------------------------

    member_group = {}
    pattern_groups = []
    for group, entry in design.groups.items():
        for member in entry["members"]:
            if "*" in member or "%" in member:
                pattern_groups.append((re.compile(re.escape(member).replace(r"\*", ".*").replace("%", ".")), group))
            else:
                member_group.setdefault(member, []).append(group)
            if "*" not in member and "%" not in member and member not in design.components:
                faults.add("group members not in COMPONENTS", "%s in group %s" % (member, group))

    def groups_of(name):
        found = list(member_group.get(name, ()))
        for pattern, group in pattern_groups:
            if pattern.fullmatch(name):
                found.append(group)
        return found

    use_groups = arguments.require_groups or design.has_groups
    for lane in range(LANES):
        for kind in ("column", "block"):
            region = "lane%d_%s" % (lane, kind)
            if region not in design.regions and (kind == "block" or arguments.require_groups):
                faults.add("missing lane regions", "%s is not in REGIONS" % region)
            if arguments.require_groups:
                group = design.groups.get(region)
                if group is None:
                    faults.add("missing lane groups", "%s is not in GROUPS" % region)
                elif group["region"] != region:
                    faults.add("missing lane groups", "group %s is bound to region %s" % (region, group["region"]))

    # Regions within their lane's tile: the column between the banks, the
    # block below them
    for lane, tile in sorted(tiles.items()):
        for kind in ("column", "block"):
            region = design.regions.get("lane%d_%s" % (lane, kind))
            if region is None:
                continue
            for box in region["boxes"]:
                left, right = tile["column"] if kind == "column" else tile["x"]
                inside = left <= box[0] and box[2] <= right
                if kind == "block":
                    inside = inside and box[3] <= tile["channel_top"]
                if not inside:
                    corners = tuple(um(value, units) for value in box)
                    faults.add("lane regions outside their tile",
                               "lane%d_%s box (%.2f %.2f) (%.2f %.2f) um" % ((lane, kind) + corners))

    # ------------------------------------------------------------------------
    # Places
    # ------------------------------------------------------------------------

    boxes = {}
    for name, kind in netlist.kind.items():
        component = design.components[name]
        if component["place"] is not None and kind != "filler":
            boxes[name] = box_of(component, masters[component["master"]], units)

    ungrouped = {lane: 0 for lane in range(LANES)}
    for lane in range(LANES):
        tile = tiles.get(lane)
        block = design.regions.get("lane%d_block" % lane, {}).get("boxes", [])
        for name in sorted(lane_cells[lane]):
            box = boxes.get(name)
            if box is None:
                faults.add("lane cells not placed", "lane %d: %s" % (lane, name))
                continue
            if tile and not (tile["x"][0] <= box[0] and box[2] <= tile["x"][1]):
                faults.add("lane cells outside their tile",
                           "lane %d: %s (%s) at x %.2f to %.2f um, tile x %.2f to %.2f um"
                           % (lane, name, lane_cells[lane][name], um(box[0], units), um(box[2], units),
                              um(tile["x"][0], units), um(tile["x"][1], units)))
            if name in multiplier[lane] and block and covered_area(box, block) != area(box):
                faults.add("multiplier and accumulator cells outside their block",
                           "lane %d: %s at (%.2f %.2f) um" % (lane, name, um(box[0], units), um(box[1], units)))
            if use_groups:
                groups = groups_of(name)
                own = [group for group in groups if group in ("lane%d_column" % lane, "lane%d_block" % lane)]
                if not groups:
                    ungrouped[lane] += 1
                    faults.add("lane cells in no group", "lane %d: %s (%s)" % (lane, name, lane_cells[lane][name]))
                elif not own:
                    faults.add("lane cells in another lane's group",
                               "lane %d: %s in %s" % (lane, name, " ".join(groups)))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    def cell_area(name):
        box = boxes.get(name)
        return area(box) / units / units if box else 0.0

    region_fill = {}
    for region, entry in design.regions.items():
        outline = bounding(entry["boxes"])
        members = set()
        group = design.groups.get(region)
        if group:
            members = {name for name in design.components if region in groups_of(name)} \
                if pattern_groups else set(group["members"])
        filled = {"members": 0.0, "others": 0.0, "member_count": 0, "other_count": 0}
        for name, box in boxes.items():
            if box[2] <= outline[0] or box[0] >= outline[2] or box[3] <= outline[1] or box[1] >= outline[3]:
                continue
            share = covered_area(box, entry["boxes"])
            if share == 0:
                continue
            key = "members" if name in members else "others"
            filled[key] += share / units / units
            filled[key[:-1] + "_count"] += 1
        filled["area"] = union_area(entry["boxes"]) / units / units
        region_fill[region] = filled

    seconds = time.time() - started
    report = []
    report.append("check_lanes report")
    report.append("DEF            %s" % arguments.layout)
    report.append("components     %d, nets %d, regions %d, groups %d"
                  % (len(design.components), design.counts.get("NETS", 0), len(design.regions), len(design.groups)))
    report.append("groups         %s" % ("checked" if use_groups else "not checked (the DEF has no GROUPS)"))
    report.append("")
    report.append("%-5s %-19s %-10s %-10s %-10s %-10s %-9s" % ("lane", "tile x (um)", "cells", "area um2",
                                                               "mult", "area um2", "ungrouped"))
    for lane in range(LANES):
        tile = tiles.get(lane)
        span = "%.2f-%.2f" % (um(tile["x"][0], units), um(tile["x"][1], units)) if tile else "none"
        report.append("%-5d %-19s %-10d %-10.0f %-10d %-10.0f %-9s"
                      % (lane, span, len(lane_cells[lane]), sum(cell_area(name) for name in lane_cells[lane]),
                         len(multiplier[lane]), sum(cell_area(name) for name in multiplier[lane]),
                         ungrouped[lane] if use_groups else "-"))
    report.append("")
    report.append("Lane cells by source (register, named, multiplier register, multiplier, reach, clock).")
    for lane in range(LANES):
        counts = {}
        for source in lane_cells[lane].values():
            counts[source] = counts.get(source, 0) + 1
        report.append("%-5d %s" % (lane, "  ".join("%s %d" % (source, counts.get(source, 0))
                                                    for source in ("register", "named", "multiplier register",
                                                                   "multiplier", "reach", "clock"))))
    report.append("")
    report.append("Spreads are bounding boxes, width x height in um. The cone is split by the")
    report.append("registers that its cells feed: partial, product and acc.")
    report.append("%-5s %-15s %-15s %-15s %-15s %-15s" % ("lane", "registers", "cone", "partial", "product", "acc"))
    for lane in range(LANES):
        spreads = []
        for names in ([name for name in registers[lane] if "df" in design.components[name]["master"]],
                      multiplier[lane], stages[lane]["partial"], stages[lane]["product"], stages[lane]["acc"]):
            outline = bounding([boxes[name] for name in names if name in boxes])
            spreads.append("%.1f x %.1f" % (um(outline[2] - outline[0], units), um(outline[3] - outline[1], units))
                           if outline else "none")
        report.append("%-5d %-15s %-15s %-15s %-15s %-15s" % ((lane,) + tuple(spreads)))
    report.append("")
    report.append("%-14s %-12s %-44s %-9s %-9s %-9s %-6s" % ("region", "source", "boxes (um)", "area um2",
                                                            "members", "others", "util"))
    for lane in range(LANES):
        for kind in ("column", "block"):
            region = "lane%d_%s" % (lane, kind)
            entry = design.regions.get(region)
            if entry is None:
                report.append("%-14s %s" % (region, "none"))
                continue
            filled = region_fill[region]
            text = " ".join("(%.2f %.2f %.2f %.2f)" % tuple(um(value, units) for value in box)
                            for box in entry["boxes"])
            used = filled["members"] + filled["others"]
            report.append("%-14s %-12s %-44s %-9.0f %-9.0f %-9.0f %-6.3f"
                          % (region, entry["source"].replace(" option", ""), text, filled["area"],
                             filled["members"], filled["others"], used / filled["area"] if filled["area"] else 0.0))
    report.append("")
    debug = sorted(name for name, entry in design.regions.items() if entry["source"] == "debug option")
    if debug:
        report.append("debug regions  %s stand in for the DEF's, so this result is not the layout's"
                      % " ".join(debug))
    report.append("result         %s" % ("FAIL" if faults else "pass"))
    report.extend(faults.lines())
    report.append("time           %.1f s" % seconds)

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    if arguments.assignment:
        with open(arguments.assignment, "w") as handle:
            for lane in range(LANES):
                for name in sorted(lane_cells[lane]):
                    kind = "multiplier" if name in multiplier[lane] else "lane"
                    handle.write("%d %s %s\n" % (lane, kind, name))

    for line in report:
        print("check_lanes: " + line if line else "")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

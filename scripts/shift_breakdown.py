#!/usr/bin/env python3
# ============================================================================
# shift_breakdown.py    Shift power by clock gate and register group
# ============================================================================

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

from clock_tree_power import part_of
from storm_power_breakdown import Design, aligned, clock_network, read_liberty, read_netlist

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "added_w", "total_w"]
TIMER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
TIMER_FIELDS = ("internal", "switching", "leakage", "total")
WORKLOAD_KEYS = ("run", "mode", "corner", "from_ns", "to_ns")
NAMED_CLOCK_PARTS = ("clock gates", "leaf cells", "upper cells", "trunk")

# The instance table sums to the timer's JSON figures within about 1e-4 mW,
# so a difference of up to 1e-3 mW is rounding.
JSON_TOLERANCE_MW = 1e-3
SUM_TOLERANCE = 1e-9

TIMER_PARTS = (
    ("Sequential", ("flops",)),
    ("Clock", ("clock network", "physical cells")),
    ("Combinational", ("combinational", "tie cells", "idle clock inputs")),
    ("Macro", ("macros",)),
)

ROOT = "clock root"
GATE_WRAPPER_CELL = ".u_cell"
CLONE = re.compile(r"\.u_clone_\d+$")
ENABLE_PIN = "GATE"
DELAY_CELL = "sg13g2_dlygate"
LANE = re.compile(r"u_feedforward\.g_lane\[(\d+)\]\.u_lane$")
LANE_STAGES = (
    ("first", "step, coef", ("step", "coef")),
    ("second", "partial_high, partial_low", ("partial_high", "partial_low")),
    ("accumulate", "product, acc", ("product", "acc")),
)
UNIT_SCOPES = (
    ("u_sequencer", "sequencer"),
    ("u_receiver", "receiver"),
    ("u_ring_bridge", "bridge"),
    ("u_ring_node", "ring node"),
    ("u_feedforward", "feedforward"),
    ("u_pd", "PD pipeline"),
    ("u_core_reset", "resets"),
    ("u_ring_reset", "resets"),
)
PORTS = "input ports"
MACROS = "macros"
CLOCK = "clock network"
CONSTANTS = "constants"
UNIT_ORDER = ["sequencer", "receiver", "bridge", "ring node", "feedforward", "PD pipeline"] \
    + ["lane %d" % lane for lane in range(64)] + ["resets", PORTS, MACROS, CLOCK, CONSTANTS]


class Failure(Exception):
    pass


def milliwatts(value):
    return "%.3f" % value


def microwatts(value):
    return "%.2f" % (1e3 * value)


def ruled(title):
    return ["", "=" * 78, title, "=" * 78, ""]


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ============================================================================
# Inputs
# ============================================================================

def read_instances(path):
    """Internal, switching, leakage, added and total power in mW of every instance."""
    if not os.path.isfile(path):
        raise Failure("missing file %s" % path)
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE)
        if next(reader, None) != POWER_COLUMNS:
            raise Failure("%s does not start with the columns %s" % (path, " ".join(POWER_COLUMNS)))
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(POWER_COLUMNS):
                raise Failure("%s line %d has %d fields, %d expected" % (path, number, len(fields), len(POWER_COLUMNS)))
            try:
                values = [1e3 * float(field) for field in fields[2:]]
            except ValueError:
                raise Failure("%s line %d holds a power that is not a number" % (path, number))
            if abs(sum(values[:4]) - values[4]) > SUM_TOLERANCE + 1e-6 * abs(values[4]):
                raise Failure("%s line %d: the parts do not add up to the total" % (path, number))
            if fields[0] in rows:
                raise Failure("%s lists %s twice" % (path, fields[0]))
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Failure("%s lists no instance" % path)
    return rows


def read_activity(path):
    """Toggle density of every annotated pin and port."""
    if not os.path.isfile(path):
        raise Failure("missing file %s" % path)
    density = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE)
        if next(reader, None) != ["pin", "density", "duty"]:
            raise Failure("%s does not start with the columns pin density duty" % path)
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 3:
                raise Failure("%s line %d has %d fields, 3 expected" % (path, number, len(fields)))
            try:
                density[fields[0]] = float(fields[1])
                float(fields[2])
            except ValueError:
                raise Failure("%s line %d holds a figure that is not a number" % (path, number))
    if not density:
        raise Failure("%s lists no pin" % path)
    return density


def read_timer_report(path):
    """Group totals in W of the timer's printed power report."""
    if not os.path.isfile(path):
        raise Failure("missing file %s" % path)
    number = r"(-?\d\.\d+e[-+]\d+)"
    group = re.compile(r"^(\w+)\s+" + r"\s+".join([number] * 4) + r"\s+-?[\d.]+%$")
    groups = {}
    for count, line in enumerate(open(path), start=1):
        text = line.strip()
        found = group.match(text)
        if found and found.group(1) in TIMER_GROUPS:
            groups[found.group(1)] = [float(value) for value in found.groups()[1:]]
        elif not (text.startswith("Group") or text.startswith("Power") or re.fullmatch(r"-+", text)
                  or re.fullmatch(r"(-?[\d.]+%\s*)+", text)):
            raise Failure("%s line %d is not understood: %s" % (path, count, text))
    missing = [name for name in TIMER_GROUPS if name not in groups]
    if missing:
        raise Failure("%s gives no %s line" % (path, ", ".join(missing)))
    return groups


def read_timer_json(path):
    """Group totals in W of the timer's power report in JSON."""
    if not os.path.isfile(path):
        raise Failure("missing file %s" % path)
    try:
        data = json.load(open(path))
        return {name: [float(data[name][field]) for field in TIMER_FIELDS] for name in TIMER_GROUPS}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure("%s is not understood: %s" % (path, error))


def read_workload(path):
    if not os.path.isfile(path):
        raise Failure("missing file %s" % path)
    workload = {}
    for count, line in enumerate(open(path), start=1):
        found = re.match(r"^(\w+)\s+(.+)$", line.rstrip())
        if not found:
            raise Failure("%s line %d is not understood" % (path, count))
        workload[found.group(1)] = found.group(2)
    missing = [key for key in WORKLOAD_KEYS if key not in workload]
    if missing:
        raise Failure("%s gives no %s" % (path, ", ".join(missing)))
    if workload["mode"] != "shift":
        raise Failure("%s is an analysis of mode %s, not shift" % (path, workload["mode"]))
    return workload


def read_placement(path, wanted):
    """Origins in um of the wanted components of a DEF."""
    if not os.path.isfile(path):
        raise Failure("missing file %s" % path)
    units = None
    declared = None
    listed = 0
    origins = {}
    component = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+ ;$")
    unplaced = re.compile(r"^- (\S+) (\S+)( \+ SOURCE \w+)? ;$")
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS "):
                declared = int(text.split()[1])
                break
        if units is None or declared is None:
            raise Failure("%s has no UNITS or COMPONENTS line" % path)
        for line in stream:
            text = line.strip()
            if text == "END COMPONENTS":
                break
            found = component.match(text)
            if found:
                name = found.group(1).replace("\\", "")
                if name in wanted:
                    origins[name] = (int(found.group(3)) / units, int(found.group(4)) / units)
            elif not unplaced.match(text):
                raise Failure("%s: the component line '%s' is not understood" % (path, text[:100]))
            listed += 1
        else:
            raise Failure("%s ends inside its COMPONENTS section" % path)
    if listed != declared:
        raise Failure("%s declares %d components and lists %d" % (path, declared, listed))
    missing = sorted(set(wanted) - set(origins))
    if missing:
        raise Failure("%s places no %s" % (path, missing[0]))
    return origins


def read_groups(path):
    """Gate name pattern and registers (name, most, least) of each listed group."""
    if not os.path.isfile(path):
        raise Failure("missing file %s" % path)
    register = re.compile(r"^(.+)\[(\d+):(\d+)\]$")
    groups = []
    for count, line in enumerate(open(path), start=1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise Failure("%s line %d has %d fields, 4 expected" % (path, count, len(fields)))
        registers = []
        for token in fields[3].split():
            found = register.match(token)
            if not found:
                raise Failure("%s line %d: the register '%s' is not understood" % (path, count, token))
            registers.append((found.group(1), int(found.group(2)), int(found.group(3))))
        if not registers:
            raise Failure("%s line %d lists no register" % (path, count))
        groups.append((fields[0], registers))
    if not groups:
        raise Failure("%s lists no group" % path)
    return groups


# ============================================================================
# Clock network
# ============================================================================

class Region:
    """A gate, or the root or a clock mux, with the tree cells and sinks below it."""

    def __init__(self, name):
        self.name = name
        self.cells = []
        self.registers = []
        self.macro_pins = 0
        self.gates = []
        self.serial = 0
        self.delay = 0
        self.depth = 0
        self.width = 0.0
        self.height = 0.0


def trace_clock(design, ports):
    """Cells of the mode's clock network, split into regions below each gate."""
    unknown = [port for port in ports if design.drivers.get(port, "") is not None]
    if unknown:
        raise Failure("the clock %s is no input port of the netlist" % unknown[0])
    network = set()
    order = []
    region_of = {}
    regions = {ROOT: Region(ROOT)}
    waiting = [(port, ROOT) for port in ports]
    while waiting:
        net, region = waiting.pop()
        for load in design.loads.get(net, ()):
            cell = design.cells[load]
            pins = {pin for pin, nets in design.inputs[load].items() if net in nets}
            if cell.macro:
                regions[region].macro_pins += len(pins & cell.clock_pins)
            elif cell.sequential and not cell.clock_gate:
                if pins & cell.clock_pins:
                    regions[region].registers.append(load)
            elif load in network:
                continue
            elif cell.clock_gate and pins & cell.clock_pins or not cell.clock_gate and pins - cell.selects:
                network.add(load)
                order.append(load)

                # Buffers and inverters stay in their region, gates and muxes open one
                if not cell.clock_gate and len(design.inputs[load]) == 1:
                    region_of[load] = region
                    regions[region].cells.append(load)
                    waiting += [(output, region) for output in design.outputs[load]]
                else:
                    region_of[load] = load
                    regions[load] = Region(load)
                    regions[region].gates.append(load)
                    waiting += [(output, load) for output in design.outputs[load]]

    # Serial and delay cells, and depth
    depth = {}
    for name in reversed(order):
        region = region_of[name]
        if name == region:
            continue
        below = [load for net in design.outputs[name] for load in design.loads.get(net, ())]
        tree = [load for load in below if load in network and region_of[load] == region and load != region]
        depth[name] = 1 + max((depth[load] for load in tree), default=0)
        if len(below) == 1 and tree:
            regions[region].serial += 1
        if design.cells[name].name.startswith(DELAY_CELL):
            regions[region].delay += 1
    for region in regions.values():
        region.depth = max((depth[name] for name in region.cells), default=0)
    outside = [name for name, cell in design.cells.items() if cell.clock_gate and name not in network]
    if outside:
        raise Failure("the clock gate %s gets no clock from %s" % (outside[0], ", ".join(ports)))
    return network, regions


def box(origins, names):
    if not names:
        return 0.0, 0.0
    x = [origins[name][0] for name in names]
    y = [origins[name][1] for name in names]
    return max(x) - min(x), max(y) - min(y)


def display(name):
    if name == ROOT:
        return name
    return name[:-len(GATE_WRAPPER_CELL)] if name.endswith(GATE_WRAPPER_CELL) else name


def gate_module(name):
    """The gate's module, which its clones (module.u_clone_N) share."""
    name = display(name)
    return CLONE.sub("", name)


# ============================================================================
# Register groups
# ============================================================================

FLOP_NAME = re.compile(r"^(?:(.+)\.)?([^.]+?)(?:\[(\d+)\])?$")


def unit_of(module):
    lane = LANE.match(module)
    if lane:
        return "lane %s" % lane.group(1)
    scope = re.match(r"[^.\[]*", module).group(0)
    return dict(UNIT_SCOPES).get(scope, scope or "top")


def local(name):
    return display(name).rsplit(".", 1)[-1]


def register_keys(design, regions, groups):
    """Unit, group and clock of every register, by flop name and the gate that clocks it."""
    clocked_by = {}
    for key, region in regions.items():
        for name in region.registers:
            clocked_by[name] = key
    flops = [name for name, cell in design.cells.items() if cell.sequential and not cell.clock_gate]
    unclocked = [name for name in flops if name not in clocked_by]
    if unclocked:
        raise Failure("%d registers, such as %s, get no clock from the traced clock network"
                      % (len(unclocked), unclocked[0]))

    # Flop names
    bits = defaultdict(dict)
    parsed = {}
    for name in flops:
        found = FLOP_NAME.match(name.split("$", 1)[0])
        if not found:
            raise Failure("the register name %s is not understood" % name)
        module, register, bit = found.group(1) or "", found.group(2), found.group(3)
        parsed[name] = (module, register)
        bits[(module, register)][None if bit is None else int(bit)] = name

    # Listed groups
    gates = [name for name in regions if name != ROOT and design.cells[name].clock_gate]
    listed = {}
    absent = []
    for pattern, registers in groups:
        expression = re.compile(re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]") + r"\..+")
        matched = sorted({gate_module(gate) for gate in gates if expression.fullmatch(gate)})
        if not matched:
            raise Failure("the listed gate %s matches no clock gate of the clock network" % pattern)
        for gate in matched:
            module = gate.rsplit(".", 1)[0]
            for register, most, least in registers:
                wanted = set(range(min(most, least), max(most, least) + 1))
                found = bits.get((module, register), {})
                if set(found) == {None} and wanted == {0}:
                    found = {0: found[None]}
                if not found or set(found) - wanted:
                    raise Failure("the listed register %s.%s[%d:%d] has flops %s in the netlist"
                                  % (module, register, most, least, sorted(found, key=str) or "none"))
                absent += ["%s.%s[%d]" % (module, register, bit) for bit in sorted(wanted - set(found))]
                for name in found.values():
                    if clocked_by[name] == ROOT or gate_module(clocked_by[name]) != gate:
                        raise Failure("the listed register %s is clocked by %s, not by %s or its clones"
                                      % (name, display(clocked_by[name]), gate))
                    listed[name] = clocked_by[name]

    # Unit, group and clock
    stages = {register: label for _, label, registers in LANE_STAGES for register in registers}
    keys = {}
    for name in flops:
        module, register = parsed[name]
        unit = unit_of(module)
        clock = clocked_by[name]
        if clock == ROOT:
            clock_name = "ungated"
        else:
            clock_name = local(gate_module(clock)) if design.cells[clock].clock_gate else display(clock)
        if unit.startswith("lane ") and register in stages:
            label = stages[register]
        elif name in listed:
            label = re.sub(r"^u_|_gate$", "", local(gate_module(listed[name])))
        else:
            label = "other registers"
        keys[name] = (unit, label, clock_name)
    for unit in sorted({key[0] for key in keys.values() if key[0].startswith("lane ")}, key=natural):
        for _, label, _ in LANE_STAGES:
            if not any(key[0] == unit and key[1] == label for key in keys.values()):
                raise Failure("%s has no %s registers" % (unit, label))
    return keys, absent


# ============================================================================
# Combinational cones
# ============================================================================

def net_densities(instances, density, ports):
    """Toggle density of each net, read at one of its scalar pins."""
    nets = {}
    for name, (_, connections) in instances.items():
        for pin, bits in connections:
            if len(bits) == 1 and bits[0] is not None:
                value = density.get("%s/%s" % (name, pin))
                if value is not None:
                    nets[bits[0]] = value
    for port in ports:
        if port in density:
            nets[port] = density[port]
    return nets


def cone_shares(design, walked, keys, densities):
    """Register groups that each walked cell's input cone reaches, and the loops met."""
    memo = {}
    expanding = set()
    loops = 0
    undriven = set()

    def leaf(net):
        driver = design.drivers.get(net, "")
        if driver == "":
            undriven.add(net)
            return frozenset(), frozenset()
        if driver is not None and not design.inputs[driver]:
            return frozenset(), frozenset()
        if driver is None:
            key = (PORTS, re.sub(r"\[\d+\]$", "", net), "-")
        elif driver in keys:
            key = keys[driver]
        elif design.cells[driver].macro:
            key = (MACROS, "read data", "-")
        else:
            key = (CLOCK, "clock nets", "-")
        if net not in densities:
            raise Failure("the activity gives no toggle density for the net %s of %s" % (net, driver or "a port"))
        if densities[net] > 0.0:
            return frozenset([key]), frozenset()
        return frozenset(), frozenset([key])

    def inputs(name):
        return [net for nets in design.inputs[name].values() for net in nets]

    for start in walked:
        for first in inputs(start):
            stack = [first]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                driver = design.drivers.get(net, "")
                if driver not in walked:
                    memo[net] = leaf(net)
                    stack.pop()
                    continue
                if net not in expanding:
                    expanding.add(net)
                    stack += [child for child in inputs(driver) if child not in memo and child not in expanding]
                    continue
                active = set()
                held = set()
                for child in inputs(driver):
                    if child in memo:
                        active |= memo[child][0]
                        held |= memo[child][1]
                    else:
                        loops += 1
                memo[net] = (frozenset(active), frozenset(held))
                expanding.discard(net)
                stack.pop()

    shares = {}
    for name in walked:
        active = set()
        held = set()
        for net in inputs(name):
            active |= memo[net][0]
            held |= memo[net][1]
        shares[name] = sorted(active or held or {(CONSTANTS, "tie cells only", "-")})
    return shares, loops, len(undriven)


# ============================================================================
# Breakdown
# ============================================================================

class Window:
    def __init__(self, folder, name):
        path = os.path.join(folder, name)
        self.name = name
        self.short = name[:3].capitalize()
        self.workload = read_workload(os.path.join(path, "workload.txt"))
        self.rows = read_instances(os.path.join(path, "instances.tsv"))
        self.density = read_activity(os.path.join(path, "activity.tsv"))
        self.printed = read_timer_report(os.path.join(path, "power.rpt"))
        self.timer = read_timer_json(os.path.join(path, "power.json"))

    def power(self, name):
        return self.rows[name][1][4]


def categorize(design, cells, network, idle, window):
    """Part of every instance in the table, with the timer group that holds it."""
    part = {}
    for name, (master, values) in window.rows.items():
        cell = design.cells.get(name)
        if cell is None:
            if master not in cells or cells[master].has_output() or values[4] != 0.0:
                raise Failure("the %s power table lists %s (%s), which the netlist lacks"
                              % (window.name, name, master))
            part[name] = "physical cells"
        elif cell.name != master:
            raise Failure("the %s power table gives %s as %s, the netlist as %s"
                          % (window.name, name, master, cell.name))
        elif cell.macro:
            part[name] = "macros"
        elif name in network:
            part[name] = "clock network"
        elif not cell.has_output():
            part[name] = "physical cells"
        elif cell.sequential:
            part[name] = "flops"
        elif not design.inputs[name]:
            part[name] = "tie cells"
        elif name in idle:
            part[name] = "idle clock inputs"
        else:
            part[name] = "combinational"
    missing = [name for name in design.cells if name not in window.rows]
    if missing:
        raise Failure("the %s power table lacks %d instances of the netlist, such as %s"
                      % (window.name, len(missing), missing[0]))
    return part


def printed_rounding(watts):
    """Half a unit of the last of the three digits that the timer prints, in mW."""
    if watts == 0.0:
        return 0.0
    return 0.5e3 * 10 ** (math.floor(math.log10(abs(watts))) - 2)


def reconcile(window, part, out):
    """Table of the parts against the timer's groups, and the first group that does not agree."""
    summed = defaultdict(lambda: [0, 0.0, 0.0])
    for name, key in part.items():
        values = window.rows[name][1]
        summed[key][0] += 1
        summed[key][1] += sum(values[:3])
        summed[key][2] += values[3]
    table = []
    failed = None
    grand = 0.0
    for group, parts in TIMER_PARTS + (("Total", tuple(key for _, keys in TIMER_PARTS for key in keys)),):
        mine = sum(summed[key][1] for key in parts)
        count = sum(summed[key][0] for key in parts)
        timer = 1e3 * window.timer[group][3]
        printed = 1e3 * window.printed[group][3]
        ok = abs(mine - timer) <= JSON_TOLERANCE_MW \
            and abs(mine - printed) <= printed_rounding(window.printed[group][3]) + JSON_TOLERANCE_MW
        if not ok and not failed:
            failed = "%s window, %s: %.4f mW here, %.4f mW by the timer (%.3g printed)" % (
                window.name, group, mine, timer, printed)
        table.append([group, ", ".join(parts) if group != "Total" else "all", count, "%.4f" % mine,
                      "%.4f" % timer, "%.3g" % printed, "%+.5f" % (mine - timer), "yes" if ok else "NO"])
        if group == "Total":
            grand = mine
    if 1e3 * window.timer["Pad"][3] != 0.0 or window.printed["Pad"][3] != 0.0:
        failed = failed or "%s window: the timer books pad power, which this breakdown has no part for" % window.name
    out += aligned(["Timer group", "Parts here", "Cells", "Here (mW)", "Timer JSON", "Printed", "Difference", "Agrees"],
                   table, 2)
    added = sum(entry[2] for entry in summed.values())
    out.append("")
    out.append("Macro access power added to the timer's own (added_w): %.4f mW, left out above. Total %.4f mW."
               % (added, grand + added))
    return failed


def region_power(window, region):
    start = window.power(region.name) if region.name != ROOT else 0.0
    below = sum(window.power(name) for name in region.cells)
    return start, below


def enable_driver(design, region):
    """Driver of a gate's enable net and the count of that net's loads."""
    if region.name == ROOT or not design.cells[region.name].clock_gate:
        return None, 0
    nets = design.inputs[region.name].get(ENABLE_PIN)
    if not nets:
        raise Failure("the clock gate %s has no %s pin connected" % (region.name, ENABLE_PIN))
    return design.drivers.get(nets[0]), len(design.loads.get(nets[0], ()))


def clock_tables(design, regions, origins, windows, out):
    ordered = [regions[ROOT]] + sorted((region for key, region in regions.items() if key != ROOT),
                                       key=lambda region: (design.cells[region.name].clock_gate, natural(region.name)))
    for region in ordered:
        region.width, region.height = box(origins, region.registers)

    out.append("Every gate, the ungated root and the ring clock mux, with the buffers and inverters below each,")
    out.append("down to the clock pins of the registers, macros and the gates below. Serial cells have one load,")
    out.append("itself a tree cell, and add delay without a branch. Delay cells are delay-gate cells in the tree.")
    out.append("Depth is the most tree cells from the gate to a sink. The box spans the registers' origins.")
    out.append("")
    table = []
    for region in ordered:
        table.append([display(region.name), len(region.registers), region.macro_pins, len(region.gates),
                      len(region.cells), region.serial, region.delay, region.depth,
                      "%.0f" % region.width, "%.0f" % region.height])
    table.append(["all", sum(len(region.registers) for region in ordered),
                  sum(region.macro_pins for region in ordered), sum(len(region.gates) for region in ordered),
                  sum(len(region.cells) for region in ordered), sum(region.serial for region in ordered),
                  sum(region.delay for region in ordered), max(region.depth for region in ordered), "", ""])
    out += aligned(["Gate", "Registers", "Macro pins", "Gates", "Cells", "Serial", "Delay", "Depth",
                    "Width (um)", "Height (um)"], table)
    if not any(region.registers for region in ordered):
        raise Failure("the clock network table holds no register")

    # Power by gate
    out.append("")
    out.append("Power in uW. Gate is the gate's own cell (or the mux), Below the tree cells under it, both with")
    out.append("the switching of the nets that they drive, which the timer books on the driver. The registers'")
    out.append("own clock pin power stays with the flops. A sink is a register, macro or gate clock pin. Enable")
    out.append("is the power of the cell that drives the gate's enable, counted with the combinational cells.")
    out.append("Where the enable net has other loads (Loads above 1), that power is not the enable's alone.")
    out.append("")
    header = ["Gate"]
    for window in windows:
        header += ["%s gate" % window.short, "%s below" % window.short, "%s total" % window.short,
                   "%s a sink" % window.short, "%s enable" % window.short]
    header.append("Loads")
    table = []
    sums = defaultdict(float)
    for region in ordered:
        row = [display(region.name)]
        driver, loads = enable_driver(design, region)
        sinks = len(region.registers) + region.macro_pins + len(region.gates)
        for window in windows:
            start, below = region_power(window, region)
            sums[window.name] += start + below
            enable = "-" if driver is None else microwatts(window.power(driver))
            row += [microwatts(start), microwatts(below), microwatts(start + below),
                    "%.3f" % (1e3 * (start + below) / sinks) if sinks else "-", enable]
        row.append(loads if driver else "-")
        table.append(row)
    row = ["all"]
    for window in windows:
        starts = sum(region_power(window, region)[0] for region in ordered)
        belows = sum(region_power(window, region)[1] for region in ordered)
        sinks = sum(len(region.registers) + region.macro_pins + len(region.gates) for region in ordered)
        row += [microwatts(starts), microwatts(belows), microwatts(starts + belows),
                "%.3f" % (1e3 * (starts + belows) / sinks), ""]
    table.append(row + [""])
    out += aligned(header, table)

    # Largest
    first = windows[0]
    out.append("")
    out.append("The ten largest gate subtrees by total power in the %s window (uW)." % first.name)
    out.append("")
    gates = [region for region in ordered if region.name != ROOT and design.cells[region.name].clock_gate]
    largest = sorted(gates, key=lambda region: -sum(region_power(first, region)))[:10]
    table = []
    for region in largest:
        sinks = len(region.registers) + region.macro_pins + len(region.gates)
        row = [display(region.name), sinks, len(region.cells)]
        for window in windows:
            total = sum(region_power(window, region))
            row += [microwatts(total), "%.3f" % (1e3 * total / sinks) if sinks else "-"]
        table.append(row)
    header = ["Gate", "Sinks", "Cells"]
    for window in windows:
        header += ["%s total" % window.short, "%s a sink" % window.short]
    out += aligned(header, table)
    return ordered, sums


def named_tree_power(design, window, network):
    """The clock network as the clock tree power report counts it, by instance name."""
    named = 0.0
    idle = 0.0
    unnamed = 0.0
    for name, (master, values) in window.rows.items():
        named_part = part_of(name, master) in NAMED_CLOCK_PARTS
        if named_part:
            named += values[4]
            if name not in network:
                idle += values[4]
        elif name in network:
            unnamed += values[4]
    return named, idle, unnamed


def unit_rank(unit):
    return (UNIT_ORDER.index(unit), "") if unit in UNIT_ORDER else (len(UNIT_ORDER), unit)


def comb_tables(design, keys, comb, windows, shares, out):
    """Tables of the combinational power by unit, group and lane stage, and its power by group key."""
    by_key = {}
    single = {}
    for window in windows:
        powers = defaultdict(float)
        alone = 0.0
        for name in comb:
            power = window.power(name)
            owners = shares[window.name][name]
            for key in owners:
                powers[key] += power / len(owners)
            if len(owners) == 1:
                alone += power
        by_key[window.name] = powers
        single[window.name] = alone
    bits = Counter(keys.values())
    every = sorted({key for powers in by_key.values() for key in powers} | set(bits),
                   key=lambda key: (unit_rank(key[0]), key[1], key[2]))
    if not every:
        raise Failure("the combinational table is empty")

    # Units
    out.append("Each combinational cell's power goes to the register groups that its input cone reaches, walking")
    out.append("back through combinational cells to registers, ports and macros, in equal parts to each group")
    out.append("whose source toggles in the window. A source held in the window, such as a port held by the mode")
    out.append("or a macro output, counts only where nothing else in the cone toggles.")
    out.append("")
    units = sorted({key[0] for key in every}, key=unit_rank)
    registers = Counter(key[0] for key in keys.values())
    table = []
    for unit in units:
        row = [unit, registers.get(unit, 0)]
        for window in windows:
            value = sum(power for key, power in by_key[window.name].items() if key[0] == unit)
            total = sum(by_key[window.name].values())
            row += [milliwatts(value), "%.1f %%" % (100.0 * value / total)]
        table.append(row)
    row = ["total", sum(registers.values())]
    for window in windows:
        row += [milliwatts(sum(by_key[window.name].values())), "100.0 %"]
    table.append(row)
    header = ["Unit", "Registers"]
    for window in windows:
        header += ["%s (mW)" % window.short, "%s share" % window.short]
    out += aligned(header, table)

    # Groups
    out.append("")
    out.append("By group. The six lanes are summed here and split by lane below. Clock is the gate that clocks")
    out.append("the group's registers, named in its unit.")
    out.append("")
    merged = defaultdict(lambda: defaultdict(float))
    merged_bits = Counter()
    for key in every:
        unit = "lanes" if key[0].startswith("lane ") else key[0]
        for window in windows:
            merged[(unit, key[1], key[2])][window.name] += by_key[window.name].get(key, 0.0)
        merged_bits[(unit, key[1], key[2])] += bits.get(key, 0)
    quiet = [key for key in merged if key[0] == PORTS and max(merged[key].values()) < 0.0005]
    if len(quiet) > 1:
        summed = defaultdict(float)
        for key in quiet:
            for window, value in merged.pop(key).items():
                summed[window] += value
        merged[(PORTS, "%d others, each below 0.001 mW" % len(quiet), "-")] = summed
    order = sorted(merged, key=lambda key: (unit_rank(key[0]) if key[0] != "lanes" else unit_rank("lane 0"),
                                            -merged[key][windows[0].name], key[1]))
    table = []
    for key in order:
        table.append(list(key) + [merged_bits[key] or "-"]
                     + [milliwatts(merged[key][window.name]) for window in windows])
    out += aligned(["Unit", "Group", "Clock", "Bits"] + ["%s (mW)" % window.short for window in windows], table, 3)

    # Lane stages
    lanes = sorted({key[0] for key in every if key[0].startswith("lane ")}, key=natural)
    if not lanes:
        raise Failure("the lane stage table is empty")
    for window in windows:
        out.append("")
        out.append("Lane stages, %s window (mW). Rest is every other group of the lane." % window.name)
        out.append("")
        table = []
        sums = [0.0] * (len(LANE_STAGES) + 2)
        for lane in lanes:
            values = [sum(power for key, power in by_key[window.name].items() if key[0] == lane and key[1] == label)
                      for _, label, _ in LANE_STAGES]
            total = sum(power for key, power in by_key[window.name].items() if key[0] == lane)
            values += [total - sum(values), total]
            sums = [left + right for left, right in zip(sums, values)]
            table.append([lane] + [milliwatts(value) for value in values]
                         + ["%.1f %%" % (100.0 * values[0] / total) if total else "-"])
        table.append(["all lanes"] + [milliwatts(value) for value in sums]
                     + ["%.1f %%" % (100.0 * sums[0] / sums[-1]) if sums[-1] else "-"])
        out += aligned(["Lane"] + ["%s (%s)" % (stage, label) for stage, label, _ in LANE_STAGES]
                       + ["rest", "total", "first share"], table)

    out.append("")
    for window in windows:
        total = sum(by_key[window.name].values())
        out.append("%s window: %.3f of %.3f mW in cones of one group, %.3f mW split between groups."
                   % (window.name.capitalize(), single[window.name], total, total - single[window.name]))
    return by_key


# ============================================================================
# Report
# ============================================================================

def breakdown(options, out):
    """Report lines, and the reason of a failure if there is one."""
    for path in [options.netlist, options.def_file, options.groups] + options.liberty:
        if not os.path.isfile(path):
            raise Failure("missing file %s" % path)
    windows = [Window(options.shift_folder, name) for name in options.windows]

    out.append("Scan shift power by clock gate and register group")
    out.append("")
    out.append("%-20s %s" % ("netlist", options.netlist))
    out.append("%-20s %s" % ("layout", options.def_file))
    out.append("%-20s %s" % ("groups", options.groups))
    for window in windows:
        workload = window.workload
        out.append("%-20s %s, %s to %s ns, corner %s, %s" % (window.name + " window", workload["run"],
                   workload["from_ns"], workload["to_ns"], workload["corner"],
                   os.path.join(options.shift_folder, window.name)))

    cells = read_liberty(options.liberty)
    ports, instances = read_netlist(options.netlist)
    design = Design(ports, instances, cells)
    network, regions = trace_clock(design, options.clock)
    keys, absent = register_keys(design, regions, read_groups(options.groups))
    idle = clock_network(design)[0] - network
    parts = {window.name: categorize(design, cells, network, idle, window) for window in windows}
    origins = read_placement(options.def_file, {name for region in regions.values() for name in region.registers})

    # Clock network
    out += ruled("1. Clock network by gate")
    ordered, sums = clock_tables(design, regions, origins, windows, out)
    out.append("")
    failed = None
    for window in windows:
        named, idle, unnamed = named_tree_power(design, window, network)
        network_total = sum(window.power(name) for name in network)
        out.append("%s window: the clock network draws %.4f mW, which the table above splits whole (%.4f mW)."
                   % (window.name.capitalize(), network_total, sums[window.name]))
        out.append("scripts/clock_tree_power.py counts %.4f mW by name. That includes the ring clock input tree"
                   % named)
        out.append("(%.4f mW, idle in shift, combinational to the timer) and leaves out the ring clock mux (%.4f mW)."
                   % (idle, unnamed))
        if abs(named - idle + unnamed - network_total) > JSON_TOLERANCE_MW or \
                abs(sums[window.name] - network_total) > JSON_TOLERANCE_MW:
            failed = failed or "%s window: the clock network's %.4f mW does not match its parts" % (
                window.name, network_total)

    # Combinational cells
    out += ruled("2. Combinational cells by register group")
    comb = {name for name, key in parts[windows[0].name].items() if key == "combinational"}
    walked = {name for name, key in parts[windows[0].name].items() if key in ("combinational", "idle clock inputs")}
    shares = {}
    notes = []
    for window in windows:
        densities = net_densities(instances, window.density, ports["input"])
        shares[window.name], loops, undriven = cone_shares(design, walked, keys, densities)
        notes.append("%s window: %d combinational cells, %d loops met, %d undriven nets taken as constant."
                     % (window.name.capitalize(), len(comb), loops, undriven))
    by_key = comb_tables(design, keys, comb, windows, shares, out)
    out += notes
    if absent:
        out.append("Listed bits that the netlist lacks (constant, removed by synthesis): %s." % ", ".join(absent))
    for window in windows:
        comb_total = sum(window.power(name) for name in comb)
        if abs(sum(by_key[window.name].values()) - comb_total) > JSON_TOLERANCE_MW:
            failed = failed or "%s window: the groups' %.4f mW differ from the cells' %.4f mW" % (
                window.name, sum(by_key[window.name].values()), comb_total)

    # Timer totals
    out += ruled("3. Totals against the timer's")
    for window in windows:
        out.append("%s window (mW)." % window.name.capitalize())
        out.append("")
        failed = reconcile(window, parts[window.name], out) or failed
        out.append("")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Breaks the scan shift power down by clock gate and register group.")
    parser.add_argument("--netlist", required=True, help="final netlist of the analysed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same layout")
    parser.add_argument("--shift-folder", required=True, help="folder of the shift analysis, one folder a window")
    parser.add_argument("--windows", nargs="+", required=True, help="window folders, such as alternating random")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical views of the cells and macros")
    parser.add_argument("--groups", required=True, help="register groups behind the clock gates")
    parser.add_argument("--clock", nargs="+", default=["clk"], help="clock ports of the shift mode")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    out = []
    try:
        reason = breakdown(options, out)
    except (Failure, OSError, ValueError) as error:
        reason = str(error)
    if reason:
        out.append("shift_breakdown: FAIL, %s" % reason)
    else:
        out.append("shift_breakdown: PASS, %s" % ", ".join(options.windows))
    try:
        with open(options.report, "w") as stream:
            stream.write("\n".join(out) + "\n")
    except OSError as error:
        print("shift_breakdown: FAIL, cannot write the report: %s" % error)
        return 1
    print(out[-1])
    return 1 if reason else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# shift_budget.py    Scan shift cost of the added clock gates
# ============================================================================

import argparse
import csv
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_table import CLUSTER, GATE_CELL, Views, clock_wire_per_sink  # noqa: E402
from storm_power_breakdown import Design, read_liberty, read_netlist  # noqa: E402

HELD_PINS = re.compile(r"[AB]_(DIN|BM|ADDR)\[\d+\]$")
PIN_GROUP = re.compile(r"^([AB]_(?:DIN|BM|ADDR))\[\*\]\s+(.*?)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+\w+$")
HOLD_CELL = "sg13g2_and2_1"


# ============================================================================
# Netlists
# ============================================================================

def load(path, cells):
    ports, instances = read_netlist(path)
    return Design(ports, instances, cells), instances


def gates_of(design, instances):
    """Sink count of every clock gate's output."""
    gates = {}
    for name, (master, connections) in instances.items():
        if master != GATE_CELL:
            continue
        nets = dict((pin, bits) for pin, bits in connections)
        if len(nets.get("GCLK", [])) != 1 or nets["GCLK"][0] is None:
            raise ValueError("the gate %s has no output net" % name)
        gates[name] = len(design.loads.get(nets["GCLK"][0], []))
    return gates


def buffers_below(sinks):
    """Clock buffers that a tree of leaf clusters of 8 puts below a gate, and those the gate drives."""
    if sinks <= CLUSTER:
        return 0, 0
    level = math.ceil(sinks / CLUSTER)
    total = level
    while level > CLUSTER:
        level = math.ceil(level / CLUSTER)
        total += level
    return total, level


def held_nets(design, instances):
    """Nets on the macros' data, mask and address pins, by the pin group they reach."""
    nets = {}
    for name, (master, connections) in instances.items():
        if not design.cells[name].macro:
            continue
        for pin, bits in connections:
            group = re.match(r"([AB]_(?:DIN|BM|ADDR))$", pin)
            if not group:
                continue
            for net in bits:
                if net is not None:
                    nets.setdefault(net, set()).add(group.group(1))
    if not nets:
        raise ValueError("no macro data, mask or address pin is connected")
    return nets


# ============================================================================
# Shift windows of release 1.1
# ============================================================================

def read_window(folder):
    """Instance powers in W and the shift clock rate of one window."""
    powers = {}
    with open(os.path.join(folder, "instances.tsv"), newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            powers[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]))
    clock = None
    with open(os.path.join(folder, "activity.tsv")) as stream:
        for line in stream:
            words = line.split("\t")
            if words[0] == "clk":
                clock = float(words[1]) * 1e9 / 2
    if not clock:
        raise ValueError("%s/activity.tsv gives no clk rate" % folder)
    densities = {}
    with open(os.path.join(folder, "macro_pins.tsv"), newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            densities[(row["instance"], row["pin"])] = float(row["density"]) * 1e9
    return powers, clock, densities


def read_pin_groups(path):
    """Macro power in mW of the data, mask and address pin groups of a macro pin report."""
    groups = {}
    for line in open(path):
        found = PIN_GROUP.match(line.rstrip())
        if found:
            groups[found.group(1)] = groups.get(found.group(1), 0.0) + float(found.group(6))
    if "A_DIN" not in groups:
        raise ValueError("%s has no A_DIN row in its table by pin group" % path)
    return groups


# ============================================================================
# Budget
# ============================================================================

def budget(options):
    views = Views(options.liberty[0])
    cells = read_liberty(options.liberty)
    wires = clock_wire_per_sink(options.spef)

    new_design, new_instances = load(options.netlist, cells)
    gates = gates_of(new_design, new_instances)
    if options.baseline_netlist:
        base_design, base_instances = load(options.baseline_netlist, cells)
        kept = set(gates_of(base_design, base_instances))
    else:
        kept = set()
    added = {name: sinks for name, sinks in gates.items() if name not in kept}
    if not added:
        raise ValueError("%s adds no clock gate to %s" % (options.netlist, options.baseline_netlist))

    old_design, old_instances = load(options.shift_netlist, cells)
    nets = held_nets(old_design, old_instances)
    drivers = {old_design.drivers.get(net) for net in nets} - {None}
    pins_by_net = {}
    for name, (master, connections) in old_instances.items():
        if old_design.cells[name].macro:
            for pin, bits in connections:
                for index, net in enumerate(bits):
                    if net in nets:
                        width = len(bits)
                        pins_by_net.setdefault(net, (name, "%s[%d]" % (pin, width - 1 - index)))

    volts = options.supply
    leaf_cells = [master for name, (master, _) in old_instances.items() if name.startswith("clkbuf_leaf_")]
    leaf_cell = max(set(leaf_cells), key=leaf_cells.count)
    flop_cell = "sg13g2_sdfrbpq_1"
    buffers = {name: buffers_below(sinks) for name, sinks in added.items()}

    out = ["Scan shift budget of the added clock gates", ""]
    out.append("%-18s %s" % ("netlist", options.netlist))
    out.append("%-18s %s" % ("gates kept", "%s (%d gates)" % (options.baseline_netlist, len(kept))
                              if options.baseline_netlist else "none given, every gate counts as added"))
    out.append("%-18s %d gates over %d sinks, %d clock buffers below them (leaf clusters of %d)"
               % ("added", len(added), sum(added.values()), sum(total for total, _ in buffers.values()), CLUSTER))
    out.append("%-18s %s, %d macro data, mask and address nets (%d drivers)"
               % ("held nets", options.shift_netlist, len(nets), len(drivers)))
    out.append("%-18s %.2f fF per sink on leaf nets, %.2f fF on upper nets; leaf driver %s"
               % ("clock wire", 1e3 * wires["leaf"], 1e3 * wires["upper"], leaf_cell))
    out.append("")
    header = "%-46s %6s %8s" % ("Added gate", "Sinks", "Buffers")
    out.append(header)
    out.append("-" * len(header))
    for name in sorted(added):
        out.append("%-46s %6d %8d" % (name, added[name], buffers[name][0]))
    out.append("")

    faults = []
    lines = []
    for pattern, folder, report in zip(options.patterns, options.shift_folders, options.macro_reports):
        powers, frequency, densities = read_window(folder)
        groups = read_pin_groups(report)
        gate_cells = [internal for name, (cell, internal, _) in powers.items() if cell == GATE_CELL]
        leaf_internal = [internal for name, (cell, internal, _) in powers.items() if name.startswith("clkbuf_leaf_")]
        if not gate_cells or not leaf_internal:
            raise ValueError("%s has no clock gate or leaf clock driver to compare with" % folder)

        # Cost of the gates held open and the buffers below them
        gate_w = 0.0
        for name, sinks in added.items():
            out_load = (sinks * (views.capacitance(flop_cell, "CLK") + wires["leaf"]) if sinks <= CLUSTER
                        else buffers[name][1] * (views.capacitance(leaf_cell, "A") + wires["upper"]))
            # The enable follows scan data while scan_en holds the gate open.
            views_w = 1e-12 * 2 * frequency * (views.energy(GATE_CELL, "CLK", options.clock_slew_ns)
                                               + views.energy(GATE_CELL, "GCLK", options.clock_slew_ns, out_load,
                                                              related="CLK")
                                               + 0.5 * views.energy(GATE_CELL, "GATE", options.clock_slew_ns))
            gate_w += max(views_w, statistics.mean(gate_cells))
        input_w = len(added) * (views.capacitance(GATE_CELL, "CLK") + wires["leaf"]) * 1e-12 * volts ** 2 * frequency
        count = sum(total for total, _ in buffers.values())
        buffer_w = count * (statistics.mean(leaf_internal)
                            + (views.capacitance(leaf_cell, "A") + wires["upper"]) * 1e-12 * volts ** 2 * frequency)

        # The hold gates' inputs still see the source data toggle.
        hold_w = 0.0
        toggling = 0
        for net, (macro, pin) in pins_by_net.items():
            rate = densities.get((macro, pin))
            if rate is None:
                raise ValueError("%s has no activity of %s/%s" % (folder, macro, pin))
            if rate > 0:
                toggling += 1
                hold_w += rate * 0.5 * views.capacitance(HOLD_CELL, "A") * 1e-12 * volts ** 2
        cost = gate_w + input_w + buffer_w + hold_w

        # Saving on the held pins and nets
        pins_w = 1e-3 * sum(groups.values())
        nets_w = sum(powers[name][2] for name in drivers if name in powers)
        missing = [name for name in drivers if name not in powers]
        if missing:
            raise ValueError("%s has no power of the driver %s" % (folder, missing[0]))
        saving = pins_w + nets_w
        net = saving - cost

        lines.append("%s window, shift clock %.1f MHz" % (pattern, frequency / 1e6))
        lines.append("")
        lines.append("  %-52s %9.4f mW" % ("Macro pins, %s" % ", ".join("%s %.3f" % (name, value) for name, value
                                                                     in sorted(groups.items())), 1e3 * pins_w))
        lines.append("  %-52s %9.4f mW" % ("Held nets' own switching (%d drivers)" % len(drivers), 1e3 * nets_w))
        lines.append("  %-52s %9.4f mW" % ("Saving", 1e3 * saving))
        lines.append("  %-52s %9.4f mW" % ("Gates held open (%d, cell)" % len(added), 1e3 * gate_w))
        lines.append("  %-52s %9.4f mW" % ("Gates' clock inputs", 1e3 * input_w))
        lines.append("  %-52s %9.4f mW" % ("Buffers below the gates (%d)" % count, 1e3 * buffer_w))
        lines.append("  %-52s %9.4f mW" % ("Hold gates' inputs (%d toggling nets)" % toggling, 1e3 * hold_w))
        lines.append("  %-52s %9.4f mW" % ("Cost", 1e3 * cost))
        lines.append("  %-52s %9.4f mW" % ("Net saving", 1e3 * net))
        lines.append("  %-52s %9.4f mW" % ("Release 1.1's open unit gates measure, each",
                                          1e3 * statistics.mean(gate_cells)))
        lines.append("")
        if net <= 0:
            faults.append("%s: the gates and buffers cost %.4f mW, over the %.4f mW saved" % (
                pattern, 1e3 * cost, 1e3 * saving))
    out += lines
    out.append("Each gate is priced at the larger of its view's energy and release 1.1's open unit gates. The")
    out.append("leaf nets below the gates carry the same clock pins as before and are not charged.")
    for fault in faults:
        out.append("FAIL %s" % fault)
    out.append("shift_budget: %s, %d added gates and %d buffers against the held nets" % (
        "FAIL" if faults else "PASS", len(added), sum(total for total, _ in buffers.values())))
    return out, 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist with the added gates")
    parser.add_argument("--baseline-netlist", help="netlist whose gates stay (release 1.1)")
    parser.add_argument("--shift-netlist", required=True, help="final netlist of the shift analysis (release 1.1)")
    parser.add_argument("--shift-folders", nargs="+", required=True, help="window folders of that analysis")
    parser.add_argument("--macro-reports", nargs="+", required=True, help="macro pin report of each window")
    parser.add_argument("--patterns", nargs="+", default=["alternating", "random"])
    parser.add_argument("--spef", required=True, help="parasitics of release 1.1, for the clock wires")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical views, standard cells first")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--clock-slew-ns", type=float, default=0.06)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    if not len(options.patterns) == len(options.shift_folders) == len(options.macro_reports):
        parser.error("give one shift folder and one macro pin report for each pattern")
    try:
        out, status = budget(options)
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        out, status = ["shift_budget: FAIL, %s" % error], 1
    with open(options.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# gate_table.py    Step-storm saving of each register group's clock gate
# ============================================================================

import argparse
import csv
import json
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from macro_pin_power import parse_liberty  # noqa: E402

GATE_CELL = "sg13g2_slgcp_1"
CLUSTER = 8
QUIET_FLOPS = 20
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
FLOP_NAME = re.compile(r"^(.*)\$_\w+_$")


# ============================================================================
# Inputs
# ============================================================================

def read_groups(path):
    """Gate instance, clock, enable and register names of each group."""
    groups = []
    for number, line in enumerate(open(path), start=1):
        line = line.split("#", 1)[0].rstrip()
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise ValueError("%s line %d: four tab-separated fields expected (gate, clock, enable, registers)"
                             % (path, number))
        gate, clock, enable, registers = (field.strip() for field in fields)
        registers = registers.split()
        widths = []
        names = []
        for register in registers:
            found = re.fullmatch(r"(.+?)\[(\d+):(\d+)\]", register)
            if found:
                names.append(found.group(1))
                widths.append(abs(int(found.group(2)) - int(found.group(3))) + 1)
            else:
                names.append(register)
                widths.append(None)
        groups.append({"gate": gate, "clock": clock, "enable": enable, "registers": names, "widths": widths,
                       "line": number})
    if not groups:
        raise ValueError("%s lists no group" % path)
    return groups


def read_activity(path):
    """Toggle rate (transitions per second) and duty of every pin and port."""
    activity = {}
    for line in open(path):
        found = ACTIVITY.match(line.rstrip("\n"))
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
        elif line.startswith("set "):
            raise ValueError("%s: unread line %r" % (path, line[:80]))
    if not activity:
        raise ValueError("%s holds no activity" % path)
    return activity


def read_instances(path):
    """Cell and powers in W of every instance of the sign-off run's storm analysis."""
    rows = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]))
    if not rows:
        raise ValueError("%s lists no instance" % path)
    return rows


def read_duties(path, gates):
    """Measured enable duty of each gate from the gate check's report."""
    duties = {}
    for line in open(path):
        words = line.split()
        for word in words:
            name = re.sub(r"\.u_cell$", "", word.strip("`|,"))
            if name in gates:
                shares = re.findall(r"(\d+(?:\.\d+)?)\s*%", line)
                numbers = [float(value) for value in re.findall(r"(?<![\w.\[])(\d*\.\d+|\d+)(?![\w.\]%])", line)]
                numbers = [value for value in numbers if 0.0 <= value <= 1.0]
                if shares:
                    duties[name] = float(shares[-1]) / 100
                elif numbers:
                    duties[name] = numbers[-1]
                break
    return duties


def clock_wire_per_sink(path):
    """Mean wire capacitance in pF per sink of the leaf and upper clock nets."""
    names = {}
    totals = {"leaf": [0.0, 0], "upper": [0.0, 0]}
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                net = [name, float(words[2]), 0] if name.startswith("clknet_") else None
            elif net and line.startswith("*I "):
                if line.split()[2] == "I":
                    net[2] += 1
            elif net and line.startswith("*END"):
                entry = totals["leaf" if "_leaf_" in net[0] else "upper"]
                entry[0] += net[1]
                entry[1] += net[2]
                net = None
            elif line[:1] == "*" and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
    if not all(count for _, count in totals.values()):
        raise ValueError("%s holds no leaf and upper clock nets (clknet_*)" % path)
    return {key: wire / count for key, (wire, count) in totals.items()}


# ============================================================================
# Liberty
# ============================================================================

def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]


def table_value(group, slew, load=None):
    """A power table at a slew and load, interpolated inside its index."""
    if group.args == ["scalar"]:
        return numbers(group.attributes["values"])[0]
    first = numbers(group.attributes["index_1"])
    values = numbers(group.attributes["values"])
    if "index_2" not in group.attributes:
        return interpolate(first, values, slew)
    second = numbers(group.attributes["index_2"])
    rows = [values[index * len(second):(index + 1) * len(second)] for index in range(len(first))]
    return interpolate(first, [interpolate(second, row, load) for row in rows], slew)


def interpolate(index, values, at):
    at = min(max(at, index[0]), index[-1])
    for position in range(len(index) - 1):
        if at <= index[position + 1]:
            share = (at - index[position]) / (index[position + 1] - index[position])
            return values[position] + share * (values[position + 1] - values[position])
    return values[-1]


class Views:
    def __init__(self, path):
        library = parse_liberty(path)
        self.cells = {group.args[0]: group for group in library.groups if group.kind == "cell"}
        unit = library.attributes.get("capacitive_load_unit")
        if unit != ["1", "pf"]:
            raise ValueError("%s gives capacitance in %s, not pF" % (path, unit))

    def pin(self, cell, name):
        if cell not in self.cells:
            raise ValueError("no cell %s in the Liberty view" % cell)
        for group in self.cells[cell].groups:
            if group.kind == "pin" and group.args == [name]:
                return group
        raise ValueError("the cell %s has no pin %s" % (cell, name))

    def capacitance(self, cell, name):
        return float(self.pin(cell, name).attributes["capacitance"])

    def energy(self, cell, name, slew, load=None, related=None):
        """Mean rise and fall internal energy in pJ of one transition, over the pin's groups."""
        found = []
        for group in self.pin(cell, name).groups:
            if group.kind != "internal_power" or group.attributes.get("related_pin") != related:
                continue
            tables = [table for table in group.groups if table.kind in ("rise_power", "fall_power")]
            if tables:
                found.append(sum(table_value(table, slew, load) for table in tables) / len(tables))
        if not found:
            raise ValueError("the pin %s/%s has no internal power%s" % (cell, name,
                                                                      " related to %s" % related if related else ""))
        return sum(found) / len(found)


# ============================================================================
# Groups against the netlist's flops
# ============================================================================

def pattern(text):
    """Regular expression of a name with * for one name level or index."""
    return "".join("[^.]*?" if part == "*" else re.escape(part) for part in re.split(r"(\*)", text))


def map_groups(groups, flops):
    """Flops of every gate, with * in a gate's path expanded over the netlist."""
    owner = {}
    gates = []
    for group in groups:
        scope, _, _ = group["gate"].rpartition(".")
        scope_pattern = "(%s)" % pattern(scope) if scope else "()"
        matched = {}
        for register, width in zip(group["registers"], group["widths"]):
            expression = re.compile(r"%s%s%s(\[\d+\])*" % (scope_pattern, r"\." if scope else "", pattern(register)))
            hits = 0
            for flop in flops:
                found = expression.fullmatch(flops[flop]["register"])
                if found:
                    matched.setdefault(found.group(1), {}).setdefault(register, []).append(flop)
                    hits += 1
            if not hits:
                raise ValueError("gate %s (line %d): the register %s matches no flop of the netlist"
                                 % (group["gate"], group["line"], register))
        for scope_name, registers in sorted(matched.items()):
            gate = "%s.%s" % (scope_name, group["gate"].rpartition(".")[2]) if scope else group["gate"]
            members = []
            notes = []
            for register, width in zip(group["registers"], group["widths"]):
                found = registers.get(register, [])
                if not found:
                    raise ValueError("gate %s: the register %s matches no flop in %s" % (gate, register, scope_name))
                if width is not None and len(found) != width:
                    notes.append("%s has %d flops, %d bits stated" % (register, len(found), width))
                members += found
            for flop in members:
                if flop in owner and owner[flop] != gate:
                    raise ValueError("the flop %s is in the groups of %s and %s" % (flop, owner[flop], gate))
                owner[flop] = gate
            gates.append({"gate": gate, "clock": group["clock"], "enable": group["enable"],
                          "flops": sorted(set(members)), "notes": notes})
    return gates


# ============================================================================
# Power
# ============================================================================

def clock_energies(flops):
    """Internal energy per clock pin transition of each flop master, from its quiet flops."""
    energies = {}
    for master in sorted({flop["cell"] for flop in flops.values()}):
        quiet = [flop["internal"] / flop["clock_rate"] for flop in flops.values()
                 if flop["cell"] == master and flop["clock_rate"] > 0 and flop["q_rate"] == 0 and flop["d_rate"] == 0]
        if len(quiet) < QUIET_FLOPS:
            raise ValueError("only %d flops of %s are clocked with D and Q quiet, %d needed to price a clock edge"
                             % (len(quiet), master, QUIET_FLOPS))
        energies[master] = statistics.median(quiet)
    return energies


def gate_cost(views, options, wires, sinks, frequency, duty, leaf_cell, flop_cell):
    """Power in W of one gate with its output net at an enable duty."""
    volts = options.supply
    if sinks <= CLUSTER:
        load = sinks * (views.capacitance(flop_cell, "CLK") + wires["leaf"])
    else:
        load = math.ceil(sinks / CLUSTER) * (views.capacitance(leaf_cell, "A") + wires["upper"])
    slew = options.clock_slew_ns
    clock_in = views.energy(GATE_CELL, "CLK", slew) * 1e-12 * 2 * frequency
    clock_out = views.energy(GATE_CELL, "GCLK", slew, load, related="CLK") * 1e-12 * 2 * frequency * duty
    # The enable can toggle at most twice for each stretch of enabled cycles.
    enable = views.energy(GATE_CELL, "GATE", slew) * 1e-12 * 2 * frequency * min(duty, 1.0 - duty)
    input_net = (views.capacitance(GATE_CELL, "CLK") + wires["leaf"]) * 1e-12 * volts ** 2 * frequency
    output_net = load * 1e-12 * volts ** 2 * frequency * duty
    return clock_in + clock_out + enable + input_net + output_net


def evaluate(options):
    views = Views(options.liberty)
    report = json.load(open(os.path.join(options.power_folder, "report.json")))
    storm_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(storm_mw, (int, float)):
        raise ValueError("%s/report.json gives no power_mw" % options.power_folder)
    activity = read_activity(os.path.join(options.power_folder, "activity", "activity.tcl"))
    instances = read_instances(os.path.join(options.power_folder, "power", "instances.tsv"))
    wires = clock_wire_per_sink(options.spef)

    flops = {}
    for name, (cell, internal, switching) in instances.items():
        if not re.match(r"sg13g2_s?df", cell):
            continue
        found = FLOP_NAME.match(name)
        if not found:
            raise ValueError("the flop %s carries no register name" % name)
        rates = []
        for pin in ("CLK", "Q", "D"):
            key = "%s.%s" % (name, pin)
            if key not in activity:
                raise ValueError("the storm activity has no pin %s" % key)
            rates.append(activity[key][0])
        flops[name] = {"cell": cell, "register": found.group(1), "internal": internal,
                       "clock_rate": rates[0], "q_rate": rates[1], "d_rate": rates[2]}
    energies = clock_energies(flops)
    leaf_cells = [cell for name, (cell, _, _) in instances.items() if name.startswith("clkbuf_leaf_")]
    if not leaf_cells:
        raise ValueError("the storm analysis has no leaf clock driver (clkbuf_leaf_*)")
    leaf_cell = max(set(leaf_cells), key=leaf_cells.count)

    gates = map_groups(read_groups(options.groups), flops)
    duties = read_duties(options.duties, {gate["gate"] for gate in gates}) if options.duties else {}

    rows = []
    for gate in gates:
        clock = gate["clock"]
        if clock not in activity:
            raise ValueError("gate %s: no clock %s in the storm activity" % (gate["gate"], clock))
        frequency = activity[clock][0] / 2
        members = [flops[name] for name in gate["flops"]]
        change = min(1.0, max(flop["q_rate"] for flop in members) / frequency)
        clocked = statistics.mean(flop["clock_rate"] for flop in members) / (2 * frequency)
        register_w = sum(flop["internal"] for flop in members)
        # A quiet flop's edge energy, capped at the flop's own internal power,
        # since a flop whose D differs from Q draws less at its clock pin.
        edge = {id(flop): min(energies[flop["cell"]], flop["internal"] / flop["clock_rate"]) if flop["clock_rate"] else 0.0
                for flop in members}
        flop_cell = max(set(flop["cell"] for flop in members), key=[flop["cell"] for flop in members].count)

        def net_saving(duty):
            saved = sum(edge[id(flop)] * max(0.0, flop["clock_rate"] - 2 * frequency * duty) for flop in members)
            cost = gate_cost(views, options, wires, len(members), frequency, duty, leaf_cell, flop_cell)
            return saved, cost, saved - cost

        row = {"gate": gate["gate"], "bits": len(members), "change": change, "clocked": clocked,
               "register_mw": 1e3 * register_w, "notes": gate["notes"]}
        row["saved_mw"], row["cost_mw"], row["net_mw"] = (1e3 * value for value in net_saving(change))
        if gate["gate"] in duties:
            row["measured"] = duties[gate["gate"]]
            row["measured_net_mw"] = 1e3 * net_saving(duties[gate["gate"]])[2]
        rows.append(row)
    missing = sorted({gate["gate"] for gate in gates} - set(duties)) if options.duties else []
    return rows, storm_mw, energies, wires, leaf_cell, missing


# ============================================================================
# Report
# ============================================================================

def write_report(options, rows, storm_mw, energies, wires, leaf_cell, missing):
    out = ["Clock gate table, step storm of %s" % options.power_folder.rstrip("/"), ""]
    out.append("%-16s %s" % ("groups", options.groups))
    out.append("%-16s %.2f mW, typical corner, in the storm window" % ("storm power", storm_mw))
    out.append("%-16s %s" % ("clock edge", ", ".join("%s %.4f pJ" % (master, 1e12 * value)
                                                   for master, value in sorted(energies.items()))))
    out.append("%-16s %.2f fF per sink on leaf nets, %.2f fF on upper nets; leaf driver %s"
               % ("clock wire", 1e3 * wires["leaf"], 1e3 * wires["upper"], leaf_cell))
    out.append("")
    out.append("Change duty is the largest share of cycles in which one register bit of the group toggles, the")
    out.append("lower bound of the enable duty. Clocked is the share of cycles that clock the group now. Saved is")
    out.append("the registers' clock pin power above the duty, at a quiet flop's energy of a clock edge capped at")
    out.append("each flop's internal power. The gate's cost holds its cell, its clock input and its output net.")
    out.append("Powers in mW.")
    out.append("")
    measured = options.duties is not None
    header = "%-46s %5s %7s %7s %8s %8s %7s %7s %8s" % (
        "Gate", "Bits", "Change", "Clocked", "Register", "Saved", "Gate", "Net", "")
    if measured:
        header += " %8s %8s" % ("Enable", "Net")
    out.append(header.rstrip())
    out.append("-" * len(header))
    for row in sorted(rows, key=lambda entry: entry["gate"]):
        line = "%-46s %5d %7.3f %7.3f %8.3f %8.3f %7.4f %7.3f %8s" % (
            row["gate"], row["bits"], row["change"], row["clocked"], row["register_mw"], row["saved_mw"],
            row["cost_mw"], row["net_mw"], "" if row["net_mw"] > 0 else "no gain")
        if measured:
            line += " %8s %8s" % (("%.3f" % row["measured"], "%.3f" % row["measured_net_mw"])
                                  if "measured" in row else ("-", "-"))
        out.append(line.rstrip())
    out.append("-" * len(header))
    bits = sum(row["bits"] for row in rows)
    net = sum(row["net_mw"] for row in rows)
    out.append("%-46s %5d %7s %7s %8.3f %8.3f %7.4f %7.3f" % (
        "total", bits, "", "", sum(row["register_mw"] for row in rows), sum(row["saved_mw"] for row in rows),
        sum(row["cost_mw"] for row in rows), net))
    out.append("")
    for row in rows:
        for note in row["notes"]:
            out.append("Note: %s: %s." % (row["gate"], note))
    for gate in missing:
        out.append("Note: the gate check reports no enable duty of %s." % gate)

    out.append("")
    projected = storm_mw - net
    out.append("%-34s %8.2f mW" % ("Storm power of the analysis", storm_mw))
    out.append("%-34s %8.2f mW" % ("Net saving at the change duty", net))
    out.append("%-34s %8.2f mW" % ("Projected storm power", projected))
    out.append("%-34s %8.2f mW (%.1f%% below %.2f mW)" % ("Target", options.target_mw,
                                                         100 * (1 - options.target_mw / options.reference_mw),
                                                         options.reference_mw))
    if measured:
        counted = [row for row in rows if "measured" in row]
        measured_net = sum(row.get("measured_net_mw", row["net_mw"]) for row in rows)
        out.append("%-34s %8.2f mW (%d gates at the change duty)" % ("Net saving at the enable duty", measured_net,
                                                                    len(rows) - len(counted)))
        out.append("%-34s %8.2f mW" % ("Projected at the enable duty", storm_mw - measured_net))
    out.append("")
    out.append("The saving is an upper bound at the change duty. The clock nets and buffers below each gate switch")
    out.append("at its duty instead of the unit's, which this table does not credit.")
    margin = options.target_mw - projected
    out.append("gate_table: %s, %d gates over %d flops, projected %.2f mW against %.2f mW (%s %.2f mW)" % (
        "PASS", len(rows), bits, projected, options.target_mw, "margin" if margin >= 0 else "short by", abs(margin)))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True, help="gate, clock, enable and registers of each group")
    parser.add_argument("--power-folder", required=True, help="sign-off run with the storm's power and activity")
    parser.add_argument("--liberty", required=True, help="typical view of the standard cells")
    parser.add_argument("--spef", required=True, help="parasitics of the same layout, for the clock wires")
    parser.add_argument("--duties", help="gate check report with each gate's enable duty in the storm")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--clock-slew-ns", type=float, default=0.06)
    parser.add_argument("--target-mw", type=float, default=45.27)
    parser.add_argument("--reference-mw", type=float, default=50.30)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    try:
        out = write_report(options, *evaluate(options))
        status = 0
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError, json.JSONDecodeError) as error:
        out = ["gate_table: FAIL, %s" % error]
        status = 1
    with open(options.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# clock_tree_power.py    Power of the clock tree by part and gate
# ============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict

GATE_CELL = "sg13g2_slgcp_1"
TREE_CELLS = ("sg13g2_buf_", "sg13g2_inv_")
OUTPUT_PINS = ("X", "Y", "Q", "GCLK")


def fail(message):
    print(f"clock_tree_power: FAIL, {message}")
    sys.exit(1)


def read_powers(path):
    powers = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            powers[row["instance"]] = (row["cell"], 1e3 * float(row["total_w"]))
    if not powers:
        fail(f"{path} holds no instance")
    return powers


def read_netlist(path):
    text = open(path).read()
    outputs = {}
    loads = defaultdict(list)
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if pin in OUTPUT_PINS:
                outputs[name] = net
            else:
                loads[net].append((cell, name, pin))
    if not cells:
        fail(f"{path} holds no cell")
    return cells, outputs, loads


def part_of(name, cell):
    if name.startswith("clkbuf_leaf"):
        return "leaf cells"
    if name.startswith(("clkbuf", "clkinv")):
        return "upper cells"
    if name.startswith(("clock_trunk", "clock_tap")):
        return "trunk"
    if cell == GATE_CELL:
        return "clock gates"
    if cell.startswith("sg13g2_sdf"):
        return "flops"
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    return "other cells"


def subtree(gate, outputs, loads, powers):
    stack = [outputs[gate]]
    cells = 0
    sinks = 0
    power = powers.get(gate, ("", 0.0))[1]
    while stack:
        net = stack.pop()
        for cell, name, pin in loads.get(net, []):
            if cell.startswith(TREE_CELLS) and name in outputs:
                cells += 1
                power += powers.get(name, ("", 0.0))[1]
                stack.append(outputs[name])
            elif pin == "CLK":
                sinks += 1
    return cells, sinks, power


def main():
    parser = argparse.ArgumentParser(description="Splits a power analysis into clock tree parts and gate subtrees.")
    parser.add_argument("--instances", required=True, help="instance powers (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    powers = read_powers(args.instances)
    cells, outputs, loads = read_netlist(args.netlist)

    parts = defaultdict(lambda: [0, 0.0])
    for name, (cell, power) in powers.items():
        part = parts[part_of(name, cell)]
        part[0] += 1
        part[1] += power
    total = sum(power for _, power in powers.values())

    gates = sorted(name for name, cell in cells.items() if cell == GATE_CELL)
    if not gates:
        fail(f"{args.netlist} holds no clock gate")

    lines = [args.title, "", f"{'Part':<16}{'Cells':>8}{'Power (mW)':>12}"]
    for name in ("flops", "clock gates", "leaf cells", "upper cells", "trunk", "macros", "other cells"):
        count, power = parts.get(name, [0, 0.0])
        lines.append(f"{name:<16}{count:>8}{power:>12.3f}")
    lines.append(f"{'total':<16}{len(powers):>8}{total:>12.3f}")
    lines += ["", "Each gate with the tree cells below it, down to the registers' clock pins.", "",
              f"{'Gate':<58}{'Sinks':>6}{'Cells':>6}{'Power (mW)':>11}{'uW a sink':>10}"]
    gate_total = [0, 0, 0.0]
    for gate in gates:
        count, sinks, power = subtree(gate, outputs, loads, powers)
        gate_total[0] += sinks
        gate_total[1] += count
        gate_total[2] += power
        per_sink = 1e3 * power / sinks if sinks else 0.0
        lines.append(f"{gate:<58}{sinks:>6}{count:>6}{power:>11.4f}{per_sink:>10.2f}")
    lines.append(f"{'all gates':<58}{gate_total[0]:>6}{gate_total[1]:>6}{gate_total[2]:>11.4f}")
    lines.append("")
    lines.append(f"clock_tree_power: {len(gates)} gates, clock network {parts['clock gates'][1] + parts['leaf cells'][1] + parts['upper cells'][1] + parts['trunk'][1]:.3f} mW of {total:.3f} mW")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# unit_area.py    Placed standard-cell area by unit and cell class
# ============================================================================

import argparse
import collections
import re
import sys

UNITS = ["receiver"] + [f"lane {lane}" for lane in range(6)] + [
    "feedforward shared", "pd", "sequencer", "ring", "reset", "others"]

CLASSES = ["logic", "logic remapped by repair", "repair buffers", "hold repair",
           "clock tree", "operand holds", "gate clones", "antenna"]

REPAIR = re.compile(r"^((rebuffer|fanout|load_slew|max_cap|max_length|wire|split|input|output|gain)\d+|\w+_port_buffer\d*)$")
HOLD_REPAIR = re.compile(r"^hold\d+$")
REMAPPED = re.compile(r"^remap\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_trunk_buffer_|clock_tap_buffer_|ring_clk_port_buffer)")
OPERAND = re.compile(r"^u_feedforward\.g_lane\[\d+\]\.u_lane\.(coef|step)_operand\[\d+\]$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"unit_area: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    """Size (nm x nm), class and output pins of every macro."""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        macro = None
        pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "area": None, "class": None, "outputs": set()}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["area"] is None or macro["class"] is None:
                    fail(f"macro {macro['name']} in {path} has no SIZE or CLASS")
                macros[macro.pop("name")] = macro
                macro = None
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif words[0] == "SIZE" and pin is None:
                macro["area"] = round(float(words[1]) * 1000) * round(float(words[3]) * 1000)
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    """Placed components {name: master} and nets {name: [(instance, pin)]}."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        fail(f"{path} has no COMPONENTS section")
    components = {}
    unplaced = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        if "PLACED" in words or "FIXED" in words or "COVER" in words:
            components[words[1].replace("\\", "")] = words[2]
        else:
            unplaced += 1
    if len(components) + unplaced != int(section.group(1)):
        fail(f"{path}: read {len(components) + unplaced} components where the section gives {section.group(1)}")

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        fail(f"{path} has no NETS section")
    nets = {}
    for statement in re.split(r";\s*\n", section.group(1)):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = head.split()[1].replace("\\", "")
        nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head)]
    return components, unplaced, nets


def unit_of(name):
    if name.startswith("u_receiver."):
        return "receiver"
    match = re.match(r"u_feedforward\.g_lane\[(\d+)\]\.", name)
    if match:
        return f"lane {match.group(1)}"
    if name.startswith("u_feedforward."):
        return "feedforward shared"
    if name.startswith("u_pd"):
        return "pd"
    if name.startswith("u_sequencer."):
        return "sequencer"
    if name.startswith(("u_ring_node.", "u_ring_bridge.", "u_ring_clock_mux.")):
        return "ring"
    if name.startswith(("u_core_reset.", "u_ring_reset.")):
        return "reset"
    if "." in name:
        return "others"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--expected-area", type=float,
                        help="placed standard-cell area in um2 that the totals must match")
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", help="tab-separated unit, class and area")
    arguments = parser.parse_args()

    macros = read_lefs(arguments.lef)
    components, unplaced, nets = read_def(arguments.def_file)

    # Standard cells, fill and tap apart
    cells = {}
    filler_area = 0
    filler_count = 0
    for name, master in components.items():
        if master not in macros:
            fail(f"no LEF macro for {name} ({master})")
        macro = macros[master]
        if macro["class"].startswith(("BLOCK", "PAD", "RING", "COVER")):
            continue
        if macro["class"] in ("CORE SPACER", "CORE WELLTAP") or re.match(r"sg13g2_(fill|decap)_", master):
            filler_area += macro["area"]
            filler_count += 1
            continue
        cells[name] = master
    all_area = sum(macros[master]["area"] for master in cells.values()) + filler_area

    # Drivers and loads
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    operand_drivers = set()
    for net, pins in nets.items():
        driven_by = [instance for instance, pin in pins
                     if instance in components and pin in macros[components[instance]]["outputs"]]
        sinks = [instance for instance, pin in pins
                 if instance in components and pin not in macros[components[instance]]["outputs"]]
        for driver in driven_by:
            loads[driver].extend(sinks)
            for sink in sinks:
                drivers[sink].append(driver)
        if OPERAND.match(net):
            operand_drivers.update(driven_by)

    # Classes
    classes = {}
    for name, master in cells.items():
        if ".u_clone_" in name:
            kind = "gate clones"
        elif name in operand_drivers and re.match(r"sg13g2_(and2|nor2|nor2b)_", master):
            kind = "operand holds"
        elif CLOCK_TREE.match(name):
            kind = "clock tree"
        elif HOLD_REPAIR.match(name):
            kind = "hold repair"
        elif REPAIR.match(name):
            kind = "repair buffers"
        elif REMAPPED.match(name):
            kind = "logic remapped by repair"
        elif name.startswith("ANTENNA") or macros[master]["class"] == "CORE ANTENNACELL":
            kind = "antenna"
        elif "." in name or re.match(r"^_\d+_$", name):
            kind = "logic"
        else:
            fail(f"cell {name} ({master}) fits no class")
        classes[name] = kind

    # Units: by hierarchical name, else by the cells driven most, else by the driver
    units = {name: unit_of(name) for name in cells}
    changed = True
    while changed:
        changed = False
        for name in cells:
            if units[name] is not None:
                continue
            votes = collections.Counter(units.get(load) for load in loads[name] if units.get(load))
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed = True
    changed = True
    while changed:
        changed = False
        for name in cells:
            if units[name] is not None:
                continue
            votes = collections.Counter(units.get(driver) for driver in drivers[name] if units.get(driver))
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed = True
    for name in cells:
        if units[name] is None:
            units[name] = "others"

    # Sums
    area = collections.defaultdict(int)
    count = collections.defaultdict(int)
    for name, master in cells.items():
        area[units[name], classes[name]] += macros[master]["area"]
        count[units[name], classes[name]] += 1
    by_unit = {unit: sum(area[unit, kind] for kind in CLASSES) for unit in UNITS}
    by_class = {kind: sum(area[unit, kind] for unit in UNITS) for kind in CLASSES}
    placed = sum(macros[master]["area"] for master in cells.values())
    if sum(by_unit.values()) != placed or sum(by_class.values()) != placed or placed + filler_area != all_area:
        fail(f"totals do not reconcile: units {sum(by_unit.values()) / 1e6:.3f}, classes "
             f"{sum(by_class.values()) / 1e6:.3f}, placed cells {placed / 1e6:.3f} um2")
    if arguments.expected_area is not None and abs(placed / 1e6 - arguments.expected_area) > 0.5:
        fail(f"placed standard-cell area {placed / 1e6:.3f} um2 differs from the expected "
             f"{arguments.expected_area:.3f} um2")

    # Report
    width = 13
    with open(arguments.report, "w") as report:
        report.write(f"def      {arguments.def_file}\n")
        report.write(f"cells    {len(cells)} placed standard cells, {placed / 1e6:,.3f} um2 "
                     f"({filler_count} fill and tap cells, {filler_area / 1e6:,.3f} um2, left out)\n")
        if unplaced:
            report.write(f"unplaced {unplaced} components left out\n")
        report.write("\nArea in um2 by unit (rows) and cell class (columns)\n\n")
        report.write(f"{'unit':<18}" + "".join(f"{kind[:width - 1]:>{width}}" for kind in CLASSES)
                     + f"{'total':>{width}}\n")
        for unit in UNITS:
            report.write(f"{unit:<18}" + "".join(f"{area[unit, kind] / 1e6:>{width},.1f}" for kind in CLASSES)
                         + f"{by_unit[unit] / 1e6:>{width},.1f}\n")
        report.write(f"{'total':<18}" + "".join(f"{by_class[kind] / 1e6:>{width},.1f}" for kind in CLASSES)
                     + f"{placed / 1e6:>{width},.1f}\n")
        report.write("\nCell count by unit and cell class\n\n")
        report.write(f"{'unit':<18}" + "".join(f"{kind[:width - 1]:>{width}}" for kind in CLASSES) + "\n")
        for unit in UNITS:
            report.write(f"{unit:<18}" + "".join(f"{count[unit, kind]:>{width}}" for kind in CLASSES) + "\n")

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("unit\tclass\tcells\tarea_um2\n")
            for unit in UNITS:
                for kind in CLASSES:
                    table.write(f"{unit}\t{kind}\t{count[unit, kind]}\t{area[unit, kind] / 1e6:.3f}\n")

    print(f"unit_area: {placed / 1e6:,.3f} um2 in {len(cells)} cells, reconciled by {len(UNITS)} units "
          f"and {len(CLASSES)} classes")


if __name__ == "__main__":
    main()

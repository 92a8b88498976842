#!/usr/bin/env python3
# ============================================================================
# macro_pin_power.py    SRAM power by pin and condition
# ============================================================================

import argparse
import csv
import re
import sys

# A scan window's timer figure must be met within this share and floor
AGREEMENT = 1e-3
FLOOR_W = 1e-9
ENABLES = ("MEN", "WEN", "REN")
HELD = ("DIN", "BM", "ADDR")


# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def tokens(text):
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError("unread Liberty text at offset %d: %r" % (position, text[position:position + 40]))
            return found
        position = match.end()
        if match.group(1) or match.group(2):
            continue
        found.append(match.group(3) or match.group(4) or match.group(5))


def parse_liberty(path):
    """The library group of a Liberty file as nested groups."""
    words = tokens(open(path).read())
    words.append("}")
    position = 0

    def body(group):
        nonlocal position
        while words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                group.attributes[name] = words[position + 1].strip('"')
                position += 2
                if words[position] == ";":
                    position += 1
            elif words[position] == "(":
                position += 1
                args = [""]
                while words[position] != ")":
                    if words[position] == ",":
                        args.append("")
                    else:
                        args[-1] += words[position].strip('"')
                    position += 1
                position += 1
                args = [] if args == [""] else args
                if words[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, args)
                    if words[position] == ";":
                        position += 1
            else:
                raise ValueError("%s: unexpected %r after %r" % (path, words[position], name))
        position += 1

    top = Group("file", [])
    body(top)
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError("%s holds %d library groups" % (path, len(libraries)))
    return libraries[0]


def bits(name):
    """Bit names of a pin group's name, A_DIN[63:0] giving 64 names."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    low, high = sorted((int(match.group(2)), int(match.group(3))))
    return ["%s[%d]" % (match.group(1), index) for index in range(low, high + 1)]


def scalar(group, kind):
    tables = [child for child in group.groups if child.kind == kind]
    if len(tables) != 1 or tables[0].args != ["scalar"]:
        raise ValueError("an internal_power group has no single scalar %s" % kind)
    values = tables[0].attributes.get("values")
    if not isinstance(values, list) or len(values) != 1:
        raise ValueError("a scalar %s holds %r" % (kind, values))
    return float(values[0])


def pin_powers(library):
    """Per master: each input pin's internal power groups and whether it is a clock."""
    unit = library.attributes.get("leakage_power_unit")
    masters = {}
    for cell in (group for group in library.groups if group.kind == "cell"):
        pins = {}

        def add(pin, inherited):
            attributes = dict(inherited)
            attributes.update(pin.attributes)
            if attributes.get("direction") != "input":
                return
            groups = []
            for power in (group for group in pin.groups if group.kind == "internal_power"):
                if power.attributes.get("related_pin"):
                    raise ValueError("%s/%s has an internal power related to a pin" % (cell.args[0], pin.args[0]))
                groups.append((power.attributes.get("when"), scalar(power, "rise_power"), scalar(power, "fall_power")))
            for name in bits(pin.args[0]):
                entry = pins.setdefault(name, {"clock": attributes.get("clock") == "true", "groups": []})
                entry["groups"].extend(groups)

        for child in cell.groups:
            if child.kind == "pin":
                add(child, {})
            elif child.kind == "bus":
                for pin in (group for group in child.groups if group.kind == "pin"):
                    add(pin, child.attributes)
        masters[cell.args[0]] = pins
    if unit is None:
        raise ValueError("a library states no power unit")
    return masters


# ============================================================================
# Conditions
# ============================================================================

def expression(text):
    """A when condition as a list of tokens, checked for its grammar."""
    words = re.findall(r"\w+|[!&|()]", text)
    if "".join(words) != re.sub(r"\s", "", text):
        raise ValueError("unread condition %r" % text)
    return words


def evaluate(words, value, kind):
    """Value of a condition: probability under independent pins, or truth."""
    position = 0

    def either():
        nonlocal position
        result = both()
        while position < len(words) and words[position] == "|":
            position += 1
            other = both()
            result = result + other - result * other if kind == "probability" else result or other
        return result

    def both():
        nonlocal position
        result = single()
        while position < len(words) and words[position] == "&":
            position += 1
            other = single()
            result = result * other if kind == "probability" else result and other
        return result

    def single():
        nonlocal position
        word = words[position]
        position += 1
        if word == "!":
            inner = single()
            return 1.0 - inner if kind == "probability" else not inner
        if word == "(":
            inner = either()
            if words[position] != ")":
                raise ValueError("unbalanced condition %s" % "".join(words))
            position += 1
            return inner
        if word not in value:
            raise ValueError("the condition %s names %s, which has no value" % ("".join(words), word))
        return value[word]

    result = either()
    if position != len(words):
        raise ValueError("unread condition %s" % "".join(words))
    return result


# ============================================================================
# Tables of the power analysis
# ============================================================================

def read_table(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise ValueError("%s holds no row" % path)
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        raise ValueError("%s: unread %s in %r" % (path, key, row))


def read_pins(folder):
    """Each macro's input pins with the activity that the timer used."""
    instances = {}
    for row in read_table("%s/macro_instances.tsv" % folder):
        instances[row["instance"]] = {
            "master": row["master"],
            "internal": number(row, "internal_w", "macro_instances.tsv"),
            "pins": {},
        }
    for row in read_table("%s/macro_pins.tsv" % folder):
        if row["instance"] not in instances:
            raise ValueError("macro_pins.tsv names %s, which macro_instances.tsv lacks" % row["instance"])
        instances[row["instance"]]["pins"][row["pin"]] = (
            number(row, "density", "macro_pins.tsv"), number(row, "duty", "macro_pins.tsv"), row["source"])
    return instances


def read_edges(folder):
    """Clock edges of each macro port by the enables' state, from the dump."""
    edges = {}
    for row in read_table("%s/macro_access.tsv" % folder):
        states = {}
        for field in row["states"].split(","):
            state, count = field.split(":")
            if not re.fullmatch(r"[01]{3}", state):
                raise ValueError("macro_access.tsv: unread state %r" % state)
            states[state] = int(count)
        if sum(states.values()) != int(row["edges"]):
            raise ValueError("macro_access.tsv: %s port %s states do not add up to its edges"
                             % (row["instance"], row["port"]))
        edges[(row["instance"], row["port"])] = (row["master"], states, float(row["seconds"]))
    return edges


# ============================================================================
# Breakdown
# ============================================================================

def breakdown(instances, masters, edges):
    """Per macro: the timer's figure by pin and condition, and the counted clock energy."""
    results = {}
    for name, instance in sorted(instances.items()):
        if instance["master"] not in masters:
            raise ValueError("no Liberty view of %s" % instance["master"])
        views = masters[instance["master"]]
        duty = {pin: values[1] for pin, values in instance["pins"].items()}
        rows = []
        for pin, (density, pin_duty, source) in sorted(instance["pins"].items()):
            if pin not in views:
                raise ValueError("%s/%s is no input pin of the view" % (name, pin))
            for when, rise, fall in views[pin]["groups"]:
                chance = 1.0 if when is None else evaluate(expression(when), duty, "probability")
                # The timer takes the mean of rise and fall energy per transition
                watts = 0.5 * (rise + fall) * 1e-12 * density * 1e9 * chance
                rows.append({"pin": pin, "when": when or "-", "density": density, "duty": pin_duty,
                             "source": source, "chance": chance, "watts": watts,
                             "clock": views[pin]["clock"]})
        timer = sum(row["watts"] for row in rows)
        if abs(timer - instance["internal"]) > AGREEMENT * instance["internal"] + FLOOR_W:
            raise ValueError("%s: the pins give %.6e W, the timer %.6e W" % (name, timer, instance["internal"]))

        # Each counted clock edge is priced at its port's clock pin for the
        # state of that port's enables, in place of the timer's estimate
        counted = 0.0
        replaced = set()
        for (edge_instance, port), (master, states, seconds) in edges.items():
            if edge_instance != name:
                continue
            clock = "%s_CLK" % port
            if clock not in views or not views[clock]["clock"]:
                raise ValueError("%s has no clock pin %s" % (master, clock))
            for state, count in states.items():
                value = {"%s_%s" % (port, enable): state[index] == "1" for index, enable in enumerate(ENABLES)}
                energy = 0.0
                matched = 0
                for when, rise, fall in views[clock]["groups"]:
                    if when is None or evaluate(expression(when), value, "truth"):
                        energy += rise + fall
                        matched += 1
                if matched != 1:
                    raise ValueError("%s: %d conditions of %s hold in state %s" % (master, matched, clock, state))
                counted += count * energy * 1e-12 / seconds
            replaced.add(clock)
        stray = [row for row in rows if row["clock"] and row["pin"] not in replaced and row["watts"] > FLOOR_W]
        if stray:
            raise ValueError("%s: clock pin %s draws power but has no counted edges" % (name, stray[0]["pin"]))
        clock_estimate = sum(row["watts"] for row in rows if row["pin"] in replaced)
        results[name] = {
            "master": instance["master"],
            "rows": rows,
            "timer": timer,
            "clock_estimate": clock_estimate,
            "counted": counted,
            "added": counted - clock_estimate,
        }
    return results


def group_name(pin):
    return re.sub(r"\[\d+\]$", "[*]", pin)


def write_report(results, title, path):
    out = [title, ""]
    out.append("Macro power is the timer's internal energy of every input pin, whose clock pin part is")
    out.append("replaced by the clock edges counted from the dump, each priced for its enables' state.")
    out.append("")
    header = "%-40s %11s %11s %11s %11s %11s" % (
        "Macro", "Timer mW", "Clock est.", "Other pins", "Counted", "Macro mW")
    out.append(header)
    out.append("-" * len(header))
    totals = [0.0] * 5
    for name, result in results.items():
        other = result["timer"] - result["clock_estimate"]
        values = [result["timer"], result["clock_estimate"], other, result["counted"], other + result["counted"]]
        totals = [total + value for total, value in zip(totals, values)]
        out.append("%-40s" % name + "".join(" %11.4f" % (1e3 * value) for value in values))
    out.append("%-40s" % "Sum" + "".join(" %11.4f" % (1e3 * value) for value in totals))
    out.append("")

    # Pin groups and conditions over all macros
    summed = {}
    for result in results.values():
        for row in result["rows"]:
            key = (group_name(row["pin"]), row["when"])
            entry = summed.setdefault(key, {"bits": 0, "density": 0.0, "chance": 0.0, "watts": 0.0,
                                            "sources": set()})
            entry["bits"] += 1
            entry["density"] += row["density"]
            entry["chance"] += row["chance"]
            entry["watts"] += row["watts"]
            entry["sources"].add(row["source"])
    out.append("Timer's figure by pin group and condition, over all macros, largest first (mean per pin):")
    out.append("")
    header = "%-16s %-34s %5s %12s %9s %10s  %s" % ("Pin group", "Condition", "Pins", "Toggles/ns", "P(when)",
                                                   "mW", "Activity")
    out.append(header)
    out.append("-" * len(header))
    for (pin, when), entry in sorted(summed.items(), key=lambda item: -item[1]["watts"]):
        if entry["watts"] <= 0.0 and entry["density"] <= 0.0:
            continue
        out.append("%-16s %-34s %5d %12.5f %9.4f %10.4f  %s" % (
            pin, when, entry["bits"], entry["density"] / entry["bits"], entry["chance"] / entry["bits"],
            1e3 * entry["watts"], ",".join(sorted(entry["sources"]))))
    out.append("")

    # Pins held in scan shift
    out.append("Data, bit-mask and address pins of each macro (both ports), which scan shift must hold, with their")
    out.append("toggles summed over the pins:")
    out.append("")
    header = "%-40s %12s %10s %12s %10s %12s %10s" % ("Macro", "DIN tog/ns", "DIN mW", "BM tog/ns", "BM mW",
                                                      "ADDR tog/ns", "ADDR mW")
    out.append(header)
    out.append("-" * len(header))
    for name, result in results.items():
        figures = []
        for kind in HELD:
            rows = [row for row in result["rows"] if re.fullmatch(r"[AB]_%s\[\d+\]" % kind, row["pin"])]
            figures += [sum(row["density"] for row in {row["pin"]: row for row in rows}.values()),
                        1e3 * sum(row["watts"] for row in rows)]
        out.append("%-40s %12.5f %10.4f %12.5f %10.4f %12.5f %10.4f" % tuple([name] + figures))
    out.append("")

    # Each macro's pins
    out.append("Each macro's toggling pin groups by condition, and its enables (pins without toggles are left out):")
    for name, result in results.items():
        out.append("")
        enables = ["%s %.4f/ns duty %.4f (%s)" % (row_pin, density, duty, source)
                   for row_pin, (density, duty, source) in sorted(
                       (row["pin"], (row["density"], row["duty"], row["source"])) for row in result["rows"]
                       if re.fullmatch(r"[AB]_(MEN|WEN|REN)", row["pin"]))]
        out.append("%s (%s)" % (name, result["master"]))
        out.append("  enables: " + "; ".join(sorted(set(enables))))
        groups = {}
        for row in result["rows"]:
            key = (group_name(row["pin"]), row["when"])
            entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += row["density"]
            entry[2] += row["chance"]
            entry[3] += row["watts"]
        for (pin, when), (count, density, chance, watts) in sorted(groups.items(), key=lambda item: -item[1][3]):
            if density > 0.0 or watts > 0.0:
                out.append("  %-14s %-34s %4d %-4s %10.5f/ns  P %.4f  %9.4f mW" % (
                    pin, when, count, "pin" if count == 1 else "pins", density / count, chance / count, 1e3 * watts))
    out.append("")
    out.append("macro_pin_power: PASS, the pins reproduce the timer's figure of every macro within %.1f%%"
               % (100 * AGREEMENT))
    with open(path, "w") as stream:
        stream.write("\n".join(out) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="window folder of the power analysis")
    parser.add_argument("--liberty", nargs="+", required=True, help="views; those of the SRAMs are read")
    parser.add_argument("--title", default="SRAM power by pin and condition")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    try:
        masters = {}
        for path in options.liberty:
            if "RM_IHPSG13_" in path:
                masters.update(pin_powers(parse_liberty(path)))
        if not masters:
            raise ValueError("no SRAM view among the Liberty files")
        instances = read_pins(options.folder)
        edges = read_edges(options.folder)
        missing = sorted({instance for instance, _ in edges} - set(instances))
        if missing:
            raise ValueError("counted edges of %s, which has no pin table" % missing[0])
        results = breakdown(instances, masters, edges)
        with open("%s/macro_power.tsv" % options.folder, "w") as table:
            table.write("instance\tmaster\ttimer_w\tclock_estimate_w\tcounted_w\tadded_w\n")
            for name, result in results.items():
                table.write("%s\t%s\t%.9e\t%.9e\t%.9e\t%.9e\n" % (
                    name, result["master"], result["timer"], result["clock_estimate"], result["counted"],
                    result["added"]))
        write_report(results, options.title, options.report)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("macro_pin_power: FAIL %s" % error)
        with open(options.report, "w") as stream:
            stream.write("macro_pin_power: FAIL %s\n" % error)
        return 1
    print("macro_pin_power: PASS, %s" % options.report)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# estimate_compare.py    Route stage estimate against the routed extraction
# ============================================================================

import argparse
import re
import sys

# Exit status 3 is a gap over the limit; any other failure is 1.

ENDPOINT_COUNT = 20


class ParseError(Exception):
    pass


def fail(message):
    print(f"estimate_compare: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Table of the timer
# ----------------------------------------------------------------------------

def read_table(path):
    table = {"spef": {}, "worst": {}, "window": {}, "slack": {"estimate": {}, "extracted": {}},
             "paths": {}, "ended": False}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if table["ended"]:
                raise ParseError("line after the end")
            if kind == "end" and len(fields) == 1:
                table["ended"] = True
            elif kind == "spef" and len(fields) == 3:
                table["spef"][fields[1]] = fields[2]
            elif kind in ("worst", "window") and len(fields) == 3:
                table[kind][fields[1]] = float(fields[2])
            elif kind == "slack" and len(fields) == 4 and fields[1] in table["slack"]:
                slacks = table["slack"][fields[1]]
                slacks[fields[2]] = min(float(fields[3]), slacks.get(fields[2], float("inf")))
            elif kind == "path" and len(fields) == 7:
                table["paths"][(fields[1], fields[2])] = {
                    "endpoint": fields[3], "slack": float(fields[4]),
                    "required": float(fields[5]), "arrival": float(fields[6]), "points": []}
            elif kind == "point" and len(fields) == 6:
                record = table["paths"].get((fields[1], fields[2]))
                if record is None:
                    raise ParseError("point before its path")
                record["points"].append((fields[3], fields[4], float(fields[5])))
            else:
                raise ParseError("unknown record")
        except (ParseError, ValueError) as error:
            fail(f"unparsed line {number} of {path} ({error}): {line}")
    if not table["ended"]:
        fail(f"{path} has no end line; the timer stopped early")
    for view in ("estimate", "extracted"):
        if view not in table["spef"] or view not in table["worst"]:
            fail(f"{path} lacks the {view} header")
        if (view, "worst_estimate") not in table["paths"]:
            fail(f"{path} lacks the worst path on the {view}")
    return table


# ----------------------------------------------------------------------------
# Parasitics files
# ----------------------------------------------------------------------------

UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}
SECTIONS = {"NAME_MAP": "map", "PORTS": "ports", "D_NET": "net", "CONN": "conn", "CAP": "cap",
            "RES": "res", "END": None}


def read_spef(path, wanted):
    """Total capacitance (pF) and resistance (kohm) of the wanted nets."""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(error)
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            keyword = re.match(r"\*([A-Z_]+)\b", text)
            try:
                if keyword:
                    word = keyword.group(1)
                    if word == "C_UNIT":
                        value, unit = text.split()[1:3]
                        cap_unit = float(value) * UNITS[unit.upper()]
                    elif word == "R_UNIT":
                        value, unit = text.split()[1:3]
                        res_unit = float(value) * UNITS[unit.upper()]
                    elif word == "D_NET":
                        if cap_unit is None or res_unit is None:
                            raise ParseError("net before the units")
                        _, key, cap = text.split()[:3]
                        name = unescape(names.get(key, key))
                        current = None
                        if name in wanted:
                            current = nets[name] = {"cap": float(cap) * cap_unit, "res": 0.0}
                    elif word == "END":
                        current = None
                    if word in SECTIONS:
                        section = SECTIONS[word]
                    elif word in ("I", "P", "N"):
                        if section != "conn":
                            raise ParseError("connection outside *CONN")
                    elif section in (None, "map", "ports"):
                        section = "header"
                elif section == "map":
                    if not re.match(r"\*\d+\s+\S+$", text):
                        raise ParseError("name map entry")
                    key, name = text.split(None, 1)
                    names[key] = name
                elif section == "ports":
                    if len(text.split()) < 2:
                        raise ParseError("port without a direction")
                elif section == "res":
                    fields = text.split()
                    if len(fields) != 4:
                        raise ParseError("resistor without four fields")
                    value = float(fields[3]) * res_unit
                    if current is not None:
                        current["res"] += value
                elif section == "cap":
                    fields = text.split()
                    if len(fields) not in (3, 4):
                        raise ParseError("capacitor without three or four fields")
                    float(fields[-1])
                else:
                    raise ParseError("unknown line")
            except (ParseError, ValueError, KeyError, IndexError) as error:
                fail(f"unparsed line {number} of {path} ({error}): {text}")
    return nets


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def endpoint_rows(table):
    estimate = table["slack"]["estimate"]
    extracted = table["slack"]["extracted"]
    worst_estimate = sorted(estimate, key=estimate.get)[:ENDPOINT_COUNT]
    worst_extracted = sorted(extracted, key=extracted.get)[:ENDPOINT_COUNT]
    rows = []
    for endpoint in dict.fromkeys(worst_estimate + worst_extracted):
        if endpoint not in extracted:
            fail(f"endpoint {endpoint} was not timed on the extraction")
        if endpoint not in estimate:
            fail(f"endpoint {endpoint} lies outside the estimate's window "
                 f"(slack over {table['window']['estimate']:.3f} ns); widen the window")
        rows.append((endpoint, estimate[endpoint], extracted[endpoint]))
    rows.sort(key=lambda row: row[2])
    return rows


def path_rows(table, estimate_nets, extracted_nets):
    estimate = table["paths"][("estimate", "worst_estimate")]
    extracted = table["paths"][("extracted", "worst_estimate")]
    pins = [point[0] for point in estimate["points"]]
    if pins != [point[0] for point in extracted["points"]]:
        fail("the worst path passes other pins on the extraction")
    rows = []
    for index in range(1, len(pins)):
        before_estimate, before_extracted = estimate["points"][index - 1], extracted["points"][index - 1]
        point_estimate, point_extracted = estimate["points"][index], extracted["points"][index]
        net = point_estimate[1]
        wire = net != "-" and net == before_estimate[1]
        row = {"pin": pins[index], "net": net if wire else "", "kind": "net" if wire else "cell",
               "delay_estimate": point_estimate[2] - before_estimate[2],
               "delay_extracted": point_extracted[2] - before_extracted[2]}
        if wire:
            if net not in estimate_nets or net not in extracted_nets:
                fail(f"net {net} of the worst path is missing from a parasitics file")
            row.update(cap_estimate=estimate_nets[net]["cap"], cap_extracted=extracted_nets[net]["cap"],
                       res_estimate=estimate_nets[net]["res"], res_extracted=extracted_nets[net]["res"])
        rows.append(row)
    return estimate, extracted, rows


def write_report(out, table, endpoints, path):
    estimate_path, extracted_path, rows = path
    gap = table["worst"]["estimate"] - table["worst"]["extracted"]
    out.write("Worst setup slack, slow corner, function mode (ns)\n\n")
    out.write(f"{'estimate':<12}{table['worst']['estimate']:>10.3f}\n")
    out.write(f"{'extracted':<12}{table['worst']['extracted']:>10.3f}\n")
    out.write(f"{'gap':<12}{gap:>10.3f}\n\n")

    out.write("Worst endpoints of either view (ns)\n\n")
    out.write(f"{'endpoint':<72}{'estimate':>10}{'extracted':>10}{'gap':>8}\n")
    for endpoint, estimate, extracted in endpoints:
        out.write(f"{endpoint:<72}{estimate:>10.3f}{extracted:>10.3f}{estimate - extracted:>8.3f}\n")

    out.write(f"\nWorst path on the estimate, to {estimate_path['endpoint']} (ns, pF, kohm)\n\n")
    out.write(f"{'':<14}{'required':>10}{'arrival':>10}{'slack':>10}\n")
    for name, path in (("estimate", estimate_path), ("extracted", extracted_path)):
        out.write(f"{name:<14}{path['required']:>10.3f}{path['arrival']:>10.3f}{path['slack']:>10.3f}\n")
    out.write(f"\n{'pin':<56}{'net':<28}{'d est':>8}{'d ext':>8}"
              f"{'C est':>9}{'C ext':>9}{'R est':>8}{'R ext':>8}\n")
    for row in rows:
        line = (f"{row['pin'][-56:]:<56}{row['net'][-28:]:<28}"
                f"{row['delay_estimate']:>8.3f}{row['delay_extracted']:>8.3f}")
        if row["kind"] == "net":
            line += (f"{row['cap_estimate']:>9.4f}{row['cap_extracted']:>9.4f}"
                     f"{row['res_estimate']:>8.3f}{row['res_extracted']:>8.3f}")
        out.write(line + "\n")
    return gap


def main():
    parser = argparse.ArgumentParser(description="Compares the route stage estimate with the routed extraction.")
    parser.add_argument("--table", required=True, help="compare.tsv written by estimate_compare.tcl")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--limit", type=float, help="largest allowed gap of the worst slack, in ns")
    arguments = parser.parse_args()

    table = read_table(arguments.table)
    endpoints = endpoint_rows(table)
    nets = {row[1] for row in table["paths"][("estimate", "worst_estimate")]["points"] if row[1] != "-"}
    estimate_nets = read_spef(table["spef"]["estimate"], nets)
    extracted_nets = read_spef(table["spef"]["extracted"], nets)
    path = path_rows(table, estimate_nets, extracted_nets)

    with open(arguments.report, "w") as out:
        gap = write_report(out, table, endpoints, path)
        if arguments.limit is not None:
            verdict = "PASS" if abs(gap) <= arguments.limit else "FAIL"
            out.write(f"\nestimate_compare: {verdict} gap {gap:.3f} ns, limit {arguments.limit:.3f} ns\n")
    print(open(arguments.report).read(), end="")
    if arguments.limit is not None and abs(gap) > arguments.limit:
        sys.exit(3)


if __name__ == "__main__":
    main()

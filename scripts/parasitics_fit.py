#!/usr/bin/env python3
# ============================================================================
# parasitics_fit.py    Wire and via RC fitted to extracted parasitics
# ============================================================================
"""Fit resistance and capacitance per layer, and resistance per cut, to the
nets of an extracted SPEF, and hold the flow's estimate values against them."""

import argparse
import math
import os
import re
import subprocess
import sys

import numpy

# Corner scaling of sign-off's extraction, on capacitance only
CORNER_SCALE = {"typ": 1.0, "slow": 1.12, "fast": 0.88}

# A value that differs from the measured one by more than this is set
TOLERANCE = 0.10

# Least fit quality over the nets of one kind. A net's capacitance also
# depends on its neighbours, which a value per length cannot follow, so
# single nets scatter far more in capacitance than in resistance.
MIN_R_SQUARED = {"resistance": 0.99, "capacitance": 0.95}
MAX_MEDIAN_ERROR = {"resistance": 0.05, "capacitance": 0.20}
MAX_TOTAL_ERROR = 0.03

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]

HERE = os.path.dirname(os.path.abspath(__file__))


class FitError(Exception):
    pass


def need_file(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise FitError(f"missing or empty file: {path}")
    return path


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def plain_name(name):
    return name.replace("\\", "")


def dump_lengths(odb, lengths, openroad):
    """Have OpenROAD write the routed length and vias of every net."""
    need_file(odb)
    environment = dict(os.environ, ODB_FILE=odb, LENGTHS_FILE=lengths)
    script = need_file(os.path.join(HERE, "parasitics_lengths.tcl"))
    result = subprocess.run([openroad, "-no_splash", "-no_init", "-threads", "4", "-exit", script],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or "routed nets" not in result.stdout:
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise FitError(f"the length dump of {odb} failed")


def read_lengths(path):
    """Nets by name: kind, rule, length per routing layer (um), vias per cut layer."""
    nets = {}
    for number, line in enumerate(open(need_file(path)), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 4 or fields[1] not in ("signal", "clock"):
            raise FitError(f"{path}:{number}: unparsed line: {line.strip()}")
        net = {"kind": fields[1], "rule": fields[2], "length": {}, "vias": {}}
        for item in fields[4:]:
            layer, _, value = item.partition("=")
            if layer in ROUTING_LAYERS:
                net["length"][layer] = float(value)
            elif layer in CUT_LAYERS and re.fullmatch(r"\d+/\d+", value):
                net["vias"][layer] = int(value.split("/")[1])
            else:
                raise FitError(f"{path}:{number}: unknown layer or value: {item}")
        nets[plain_name(fields[0])] = net
    if not nets:
        raise FitError(f"{path}: no routed nets")
    return nets


SPEF_HEADER = re.compile(r"\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|"
                         r"BUS_DELIMITER|T_UNIT|C_UNIT|R_UNIT|L_UNIT)\b(.*)")
UNIT_SCALE = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Total capacitance (fF) and the sum of resistances (ohm) of every net."""
    units = {}
    names = {}
    nets = {}
    section = None
    net = None
    for number, line in enumerate(open(need_file(path)), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        header = SPEF_HEADER.match(text)
        fields = text.split()
        if header and net is None:
            if header.group(1) in ("C_UNIT", "R_UNIT"):
                value, unit = header.group(2).split()
                units[header.group(1)] = float(value) * UNIT_SCALE[unit.upper()]
            continue
        if text in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
            section = text
            continue
        if fields[0] == "*D_NET" and len(fields) == 3:
            if net is not None:
                raise FitError(f"{path}:{number}: *D_NET inside a net")
            name = plain_name(names.get(fields[1], fields[1]))
            net = nets[name] = {"capacitance": float(fields[2]) * units["C_UNIT"], "resistance": 0.0}
            section = None
            continue
        if text == "*END" and net is not None:
            net = None
            section = None
            continue
        if section == "*NAME_MAP" and net is None and len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = fields[1]
            continue
        if section == "*PORTS" and net is None and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
            continue
        if section == "*CONN" and net is not None and fields[0] in ("*P", "*I") and len(fields) >= 3:
            continue
        if section == "*CAP" and net is not None and len(fields) in (3, 4) and fields[0].isdigit():
            float(fields[-1])
            continue
        if section == "*RES" and net is not None and len(fields) == 4 and fields[0].isdigit():
            net["resistance"] += float(fields[3]) * units["R_UNIT"]
            continue
        raise FitError(f"{path}:{number}: unparsed SPEF line: {text[:100]}")
    if net is not None:
        raise FitError(f"{path}: ends inside a net")
    if set(units) != {"C_UNIT", "R_UNIT"}:
        raise FitError(f"{path}: no C_UNIT or R_UNIT")
    if not nets:
        raise FitError(f"{path}: no nets")
    return nets, units


def spef_capacitance_unit(path):
    """Capacitance unit of a SPEF in fF, from its header."""
    with open(need_file(path)) as spef:
        for line in spef:
            match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                return float(match.group(1)) * UNIT_SCALE[match.group(2).upper()]
            if line.startswith("*D_NET"):
                break
    raise FitError(f"{path}: no C_UNIT")


def read_platform_rc(path):
    """Values of set_layer_rc and set_wire_rc, in ohm and fF per um and ohm per cut.
    The commands take the first Liberty's units (kohm, pF) per distance unit (um)."""
    values = {}
    for number, line in enumerate(open(need_file(path)), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        fields = text.split()
        options = dict(zip(fields[1::2], fields[2::2])) if fields[0] == "set_layer_rc" else {}
        if fields[0] == "set_layer_rc" and "-layer" in options:
            values[("layer", options["-layer"])] = (float(options["-resistance"]) * 1e3,
                                                   float(options["-capacitance"]) * 1e3)
        elif fields[0] == "set_layer_rc" and "-via" in options:
            values[("cut", options["-via"])] = (float(options["-resistance"]) * 1e3, None)
        elif fields[0] == "set_wire_rc" and fields[1] in ("-signal", "-clock"):
            options = dict(zip(fields[2::2], fields[3::2]))
            values[("wire", fields[1][1:])] = (float(options["-resistance"]) * 1e3,
                                               float(options["-capacitance"]) * 1e3)
        else:
            raise FitError(f"{path}:{number}: unparsed line: {text}")
    return values


def read_lef_cuts(path):
    """Resistance of one cut (ohm) by cut layer."""
    text = open(need_file(path)).read()
    cuts = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"TYPE\s+CUT", body):
            resistance = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", body, re.M)
            if resistance:
                cuts[match.group(1)] = float(resistance.group(1))
    for layer in CUT_LAYERS:
        if layer not in cuts:
            raise FitError(f"{path}: no resistance for {layer}")
    return cuts


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def fit(nets, parasitics, kind, quantity):
    """Least squares of the nets' totals on length per layer (and cuts for
    resistance). Returns the values by layer and the fit's quality."""
    chosen = [name for name, net in nets.items()
              if net["kind"] == kind and net["rule"] == "-" and sum(net["length"].values()) > 0]
    if not chosen:
        raise FitError(f"no routed {kind} nets")
    missing = [name for name in chosen if name not in parasitics]
    if missing:
        raise FitError(f"{len(missing)} routed {kind} nets are not in the SPEF, first {missing[0]}")
    columns = [("length", layer) for layer in ROUTING_LAYERS]
    if quantity == "resistance":
        columns += [("vias", layer) for layer in CUT_LAYERS]
    matrix = numpy.array([[nets[name][group].get(layer, 0) for group, layer in columns] for name in chosen],
                         dtype=float)
    measured = numpy.array([parasitics[name][quantity] for name in chosen])
    used = matrix.sum(axis=0) > 0
    solution, _, rank, _ = numpy.linalg.lstsq(matrix[:, used], measured, rcond=None)
    if rank < used.sum():
        raise FitError(f"{kind} {quantity}: the layers' usage is not independent (rank {rank})")
    predicted = matrix[:, used] @ solution
    residual = measured - predicted
    r_squared = 1 - (residual @ residual) / ((measured - measured.mean()) @ (measured - measured.mean()))
    relative = numpy.abs(residual) / numpy.maximum(measured, 1e-12)
    freedom = max(len(chosen) - used.sum(), 1)
    covariance = (residual @ residual) / freedom * numpy.linalg.pinv(matrix[:, used].T @ matrix[:, used])
    errors = numpy.sqrt(numpy.diag(covariance))
    values = {}
    names = [column for column, keep in zip(columns, used) if keep]
    for (group, layer), value, error in zip(names, solution, errors):
        values[layer] = {"value": float(value), "error": float(error),
                         "usage": float(matrix[:, columns.index((group, layer))].sum())}
    quality = {"nets": len(chosen), "r_squared": float(r_squared), "median_error": float(numpy.median(relative)),
               "p90_error": float(numpy.percentile(relative, 90)),
               "total_error": float(predicted.sum() / measured.sum() - 1),
               "total_measured": float(measured.sum()), "total_length": float(matrix[:, :len(ROUTING_LAYERS)].sum())}
    return values, quality


def check_fit(label, values, quality, quantity):
    line = (f"{label}: {quality['nets']} nets, R^2 {quality['r_squared']:.4f}, "
            f"median net error {100 * quality['median_error']:.2f}%, 90th percentile {100 * quality['p90_error']:.2f}%, "
            f"sum {100 * quality['total_error']:+.2f}%")
    print(line)
    faults = []
    if quality["r_squared"] < MIN_R_SQUARED[quantity]:
        faults.append(f"R^2 under {MIN_R_SQUARED[quantity]}")
    if quality["median_error"] > MAX_MEDIAN_ERROR[quantity]:
        faults.append(f"median error over {100 * MAX_MEDIAN_ERROR[quantity]:.0f}%")
    if abs(quality["total_error"]) > MAX_TOTAL_ERROR:
        faults.append(f"sum over the nets off by {100 * quality['total_error']:.2f}%")
    for layer, entry in values.items():
        if entry["value"] <= 0:
            faults.append(f"{layer} not positive ({entry['value']:.4g})")
    if faults:
        raise FitError(f"poor fit, {label}: " + ", ".join(faults))


def length_weighted(values, usage_values):
    """Average of the layers' values per um, weighted by routed length."""
    total = sum(usage_values[layer]["usage"] for layer in ROUTING_LAYERS if layer in usage_values)
    return sum(values[layer]["value"] * usage_values[layer]["usage"]
               for layer in ROUTING_LAYERS if layer in values) / total


def measure(nets, parasitics, label):
    """Per-layer, per-cut and averaged values of one extraction."""
    result = {}
    for kind in ("signal", "clock"):
        resistance, r_quality = fit(nets, parasitics, kind, "resistance")
        capacitance, c_quality = fit(nets, parasitics, kind, "capacitance")
        check_fit(f"{label}, {kind} nets, resistance", resistance, r_quality, "resistance")
        check_fit(f"{label}, {kind} nets, capacitance", capacitance, c_quality, "capacitance")
        result[kind] = {
            "resistance": resistance, "capacitance": capacitance,
            "wire_resistance": length_weighted(resistance, capacitance),
            "wire_capacitance": length_weighted(capacitance, capacitance),
            "total_resistance": r_quality["total_measured"] / r_quality["total_length"],
            "total_capacitance": c_quality["total_measured"] / c_quality["total_length"],
        }
    return result


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(signoff, router, platform, lef_cuts):
    """Rows of quantity, unit, flow's value, measured typical value, scaled, router's value."""
    rows = []
    for layer in ROUTING_LAYERS:
        flow = platform.get(("layer", layer), (None, None))
        rows.append((f"{layer} resistance", "ohm/um", flow[0],
                     signoff["signal"]["resistance"][layer]["value"], False,
                     router["signal"]["resistance"][layer]["value"]))
    for layer in CUT_LAYERS:
        flow = platform.get(("cut", layer), (None, None))
        rows.append((f"{layer} resistance", "ohm", flow[0],
                     signoff["signal"]["resistance"][layer]["value"], False,
                     router["signal"]["resistance"][layer]["value"]))
    for layer in ROUTING_LAYERS:
        flow = platform.get(("layer", layer), (None, None))
        rows.append((f"{layer} capacitance", "fF/um", flow[1],
                     signoff["signal"]["capacitance"][layer]["value"], True,
                     router["signal"]["capacitance"][layer]["value"]))
    for kind in ("signal", "clock"):
        flow = platform[("wire", kind)]
        rows.append((f"{kind.capitalize()} wire resistance, layers", "ohm/um", flow[0],
                     signoff[kind]["wire_resistance"], False, router[kind]["wire_resistance"]))
        rows.append((f"{kind.capitalize()} wire resistance, with vias", "ohm/um", flow[0],
                     signoff[kind]["total_resistance"], False, router[kind]["total_resistance"]))
        rows.append((f"{kind.capitalize()} wire capacitance", "fF/um", flow[1],
                     signoff[kind]["wire_capacitance"], True, router[kind]["wire_capacitance"]))
    for name, unit, flow, typical, scaled, routed in rows:
        layer = name.split()[0]
        if layer in lef_cuts:
            print(f"{layer}: technology LEF {lef_cuts[layer]:.2f} ohm, sign-off fit {typical:.2f} ohm")
    return rows


def off(value, reference):
    return value is None or abs(value / reference - 1) > TOLERANCE


def number(value, unit):
    if value is None:
        return "not set"
    if unit == "ohm":
        return f"{value:.2f}"
    return f"{value:.4f}" if value < 1 else f"{value:.3f}"


def print_rows(rows):
    print()
    print(f"{'quantity':36} {'unit':7} {'flow':>9} {'typ':>9} {'slow':>9} {'fast':>9} {'flow/typ':>9} "
          f"{'router':>9} {'rtr/typ':>8}  flags")
    for name, unit, flow, typical, scaled, routed in rows:
        slow = typical * (CORNER_SCALE["slow"] if scaled else 1)
        fast = typical * (CORNER_SCALE["fast"] if scaled else 1)
        flags = []
        if off(flow, typical):
            flags.append("FLOW OFF >10%")
        if off(routed, typical):
            flags.append("ROUTER OFF >10%")
        ratio = f"{flow / typical:9.3f}" if flow is not None else f"{'-':>9}"
        flow_text = f"{flow:9.4f}" if flow is not None else f"{'not set':>9}"
        print(f"{name:36} {unit:7} {flow_text} {typical:9.4f} {slow:9.4f} {fast:9.4f} {ratio} "
              f"{routed:9.4f} {routed / typical:8.3f}  {' '.join(flags)}")


def write_table(path, rows, sources):
    header = ("Quantity", "Unit", "Flow's value", "Sign-off, typ / slow / fast", "Ratio", "Set?")
    lines = []
    for name, unit, flow, typical, scaled, routed in rows:
        if scaled:
            measured = " / ".join(number(typical * CORNER_SCALE[corner], unit) for corner in ("typ", "slow", "fast"))
        else:
            measured = f"{number(typical, unit)} at every corner"
        ratio = f"{flow / typical:.2f}" if flow is not None else "-"
        lines.append((name, unit, number(flow, unit), measured, ratio, "yes" if off(flow, typical) else "no"))
    widths = [max(len(row[column]) for row in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_row(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    router_lines = []
    for name, unit, flow, typical, scaled, routed in rows:
        router_lines.append((name, unit, number(routed, unit), number(typical, unit), f"{routed / typical:.2f}"))
    router_header = ("Quantity", "Unit", "Router's extraction", "Sign-off, typ", "Ratio")
    router_widths = [max(len(row[column]) for row in router_lines + [router_header])
                     for column in range(len(router_header))]
    router_rule = "  ".join("=" * width for width in router_widths)

    def format_router(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, router_widths)).rstrip()

    with open(path, "w") as table:
        table.write(f".. Generated by scripts/parasitics_fit.py from {sources}. Do not edit.\n\n")
        table.write("The wire and via values of the layout flow are compared below with a least-squares fit\n"
                    "of every routed net's total resistance and capacitance in sign-off's extraction, over\n"
                    "the signal nets. The wire rows are length-weighted averages of each kind's own fit,\n"
                    "over the layers as the routed nets use them, and the resistance with vias is each\n"
                    "kind's total resistance over its routed length. Sign-off scales capacitance by 1.12 at\n"
                    "the slow corner and 0.88 at the fast one, and resistance not at all. The ratio is the\n"
                    "flow's value over the typical one, and a value more than 10% off is set by the flow.\n"
                    "The flow's commands take kohm and pF per um, the units of the first Liberty library\n"
                    "read, and are shown here in ohm and fF.\n\n")
        table.write(".. table:: Flow's wire and via values against sign-off's extraction\n\n")
        table.write("   " + rule + "\n   " + format_row(header) + "\n   " + rule + "\n")
        for row in lines:
            table.write("   " + format_row(row) + "\n")
        table.write("   " + rule + "\n\n")
        table.write("The router's own extraction of the same layout is compared below with sign-off's, by\n"
                    "the same fit.\n\n")
        table.write(".. table:: Router's extraction against sign-off's, typical corner\n\n")
        table.write("   " + router_rule + "\n   " + format_router(router_header) + "\n   " + router_rule + "\n")
        for row in router_lines:
            table.write("   " + format_router(row) + "\n")
        table.write("   " + router_rule + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="routed database that OpenROAD reads, for the length dump")
    parser.add_argument("--lengths", required=True, help="length dump, written from --odb when given")
    parser.add_argument("--spef", required=True, help="sign-off's extraction, typical corner (unscaled)")
    parser.add_argument("--slow-spef", required=True, help="sign-off's extraction, slow corner")
    parser.add_argument("--fast-spef", required=True, help="sign-off's extraction, fast corner")
    parser.add_argument("--router-spef", required=True, help="the router's extraction of the same layout")
    parser.add_argument("--platform-rc", required=True, help="the platform's set_layer_rc and set_wire_rc file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--layout-name", default="the routed layout",
                        help="the layout and run, as the table's header names them")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    try:
        if arguments.odb:
            dump_lengths(arguments.odb, arguments.lengths, arguments.openroad)
        nets = read_lengths(arguments.lengths)
        platform = read_platform_rc(arguments.platform_rc)
        lef_cuts = read_lef_cuts(arguments.tech_lef)

        signoff_parasitics, units = read_spef(arguments.spef)
        if not math.isclose(units["C_UNIT"], 1e3 * CORNER_SCALE["typ"], rel_tol=1e-6):
            raise FitError(f"{arguments.spef}: capacitance unit {units['C_UNIT']} fF, not the unscaled 1 pF")
        for corner, path in (("slow", arguments.slow_spef), ("fast", arguments.fast_spef)):
            unit = spef_capacitance_unit(path)
            if not math.isclose(unit, 1e3 * CORNER_SCALE[corner], rel_tol=1e-6):
                raise FitError(f"{path}: capacitance scaled by {unit / 1e3}, not {CORNER_SCALE[corner]}")
            print(f"{corner} corner: capacitance unit {unit / 1e3:.2f} pF, as expected")
        signoff = measure(nets, signoff_parasitics, "sign-off")
        router_parasitics, _ = read_spef(arguments.router_spef)
        router = measure(nets, router_parasitics, "router")

        print()
        for kind in ("signal", "clock"):
            print(f"{kind} nets, fitted per layer (typical; standard error):")
            for quantity, unit in (("resistance", "ohm"), ("capacitance", "fF")):
                for layer, entry in signoff[kind][quantity].items():
                    per = "" if layer in CUT_LAYERS else "/um"
                    print(f"  {layer:10} {quantity:12} {entry['value']:9.4f} {unit}{per:3} "
                          f"+- {entry['error']:.4f}  (router {router[kind][quantity][layer]['value']:9.4f})"
                          f"  usage {entry['usage']:.0f}")
            print(f"  routed totals over routed length: {signoff[kind]['total_resistance']:.4f} ohm/um "
                  f"(vias included), {signoff[kind]['total_capacitance']:.4f} fF/um")

        rows = compare(signoff, router, platform, lef_cuts)
        print_rows(rows)
        if arguments.table:
            sources = f"sign-off's extraction of {arguments.layout_name} and the platform's values"
            write_table(arguments.table, rows, sources)
            print(f"\ntable written to {arguments.table}")
    except (FitError, OSError, ValueError, KeyError) as error:
        print(f"parasitics_fit: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

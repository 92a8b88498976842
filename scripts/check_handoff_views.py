#!/usr/bin/env python3
# ============================================================================
# check_handoff_views.py    Read-back checks of the hand-off views
# ============================================================================

import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}

# Sign-off gives its slacks to 1 fs, and two timers on the same files can
# round the last digit apart, so one step of it is not counted as optimism.
FIGURE_STEP_NS = 1e-6


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    return path.read_text()


def write_report(path, lines, failures):
    lines = lines + [""] + [f"FAIL  {failure}" for failure in failures]
    lines.append(f"{'fail' if failures else 'pass'}: {len(failures)} failures")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-12:]))
    return 1 if failures else 0


def messages_between(log, begin, end):
    """Warnings and errors of a log section that the read-back script marked."""
    text = read_text(log)
    start = text.find(f"readback: {begin}")
    stop = text.find(f"readback: {end}", start + 1)
    if start < 0 or stop < 0:
        raise CheckError(f"{log}: markers '{begin}' and '{end}' not found")
    return [line for line in text[start:stop].splitlines() if re.search(r"WARNING|ERROR|Error", line)]


# ============================================================================
# Abstract
# ============================================================================

def pin_side(box, width, height):
    layer, x0, y0, x1, y1 = box
    sides = [name for name, edge in (("west", x0 == 0), ("east", x1 == width),
                                     ("south", y0 == 0), ("north", y1 == height)) if edge]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def clearance(box, obstructions):
    """Gap from the pin shape to the nearest obstruction on its layer, the larger of its x and y parts,
    so that a gap under the spacing means an obstruction inside the shape grown by the spacing."""
    layer, x0, y0, x1, y1 = box
    gap = None
    for other, a0, b0, a1, b1 in obstructions:
        if other == layer:
            apart = max(a0 - x1, x0 - a1, b0 - y1, y0 - b1, 0)
            gap = apart if gap is None else min(gap, apart)
    return gap


def check_abstract(args):
    records = {}
    lef_shapes, def_shapes, lef_pins, def_pins, antenna = {}, {}, {}, {}, {}
    obstructions, spacings, masters = [], {}, {}
    for line in read_text(args.records).splitlines():
        kind, *fields = line.split()
        if kind in ("lef_size", "def_die"):
            records[kind] = fields
        elif kind == "tech_layer":
            spacings[fields[0]] = int(fields[2])
        elif kind in ("lef_pin", "def_pin"):
            (lef_pins if kind == "lef_pin" else def_pins)[fields[0]] = tuple(fields[1:])
        elif kind in ("lef_shape", "def_shape"):
            shape = (fields[1], *map(int, fields[2:6]))
            (lef_shapes if kind == "lef_shape" else def_shapes).setdefault(fields[0], []).append(shape)
        elif kind == "lef_obstruction":
            obstructions.append((fields[0], *map(int, fields[1:5])))
        elif kind == "def_master":
            masters[fields[0]] = int(fields[1])
        elif kind in ("lef_antenna", "def_antenna"):
            antenna.setdefault(fields[0], {})[kind] = tuple(float(value) for value in fields[1:])
        else:
            raise CheckError(f"{args.records}: unknown record {kind}")
    if "lef_size" not in records or "def_die" not in records:
        raise CheckError(f"{args.records}: size or die record missing")

    failures = []
    lines = ["Hand-off LEF abstract read back beside the final DEF", ""]

    # Size
    width, height, cell_class = int(records["lef_size"][0]), int(records["lef_size"][1]), records["lef_size"][2]
    die = [int(value) for value in records["def_die"]]
    lines.append(f"abstract  {width / 1000:.3f} x {height / 1000:.3f} um, class {cell_class}")
    lines.append(f"die       {(die[2] - die[0]) / 1000:.3f} x {(die[3] - die[1]) / 1000:.3f} um")
    if die[0] != 0 or die[1] != 0 or (width, height) != (die[2], die[3]):
        failures.append("abstract size differs from the die")
    if cell_class != "BLOCK":
        failures.append(f"abstract class {cell_class}, not BLOCK")

    # Pins, layers and sides
    for name in sorted(set(lef_pins) ^ set(def_pins)):
        failures.append(f"pin {name} only in the {'abstract' if name in lef_pins else 'DEF'}")
    sides, least, short = {}, {}, {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        if lef_pins[name] != def_pins[name]:
            failures.append(f"pin {name}: {' '.join(lef_pins[name])} in the abstract, {' '.join(def_pins[name])} in the DEF")
        if sorted(lef_shapes.get(name, [])) != sorted(def_shapes.get(name, [])):
            failures.append(f"pin {name}: shapes differ, {lef_shapes.get(name)} against {def_shapes.get(name)}")
        for box in lef_shapes.get(name, []):
            side = pin_side(box, width, height)
            key = (side, box[0], lef_pins[name][1])
            sides[key] = sides.get(key, 0) + 1
            if lef_pins[name][1] == "SIGNAL" and side not in ("west", "east", "south", "north"):
                failures.append(f"pin {name}: signal pin not on one edge of the die ({side})")

            # A top router may keep its spacing to every obstruction, the one
            # over the pin's own stub too, so the pin shape grown by its
            # layer's spacing must be clear of them all.
            if box[0] not in spacings:
                raise CheckError(f"pin {name}: no spacing known for layer {box[0]}")
            gap = clearance(box, obstructions)
            if gap is not None:
                least[key] = gap if key not in least else min(least[key], gap)
            if gap is not None and gap < spacings[box[0]]:
                short[key] = short.get(key, 0) + 1
                failures.append(f"pin {name}: {box[0]} shape ({side}) {gap / 1000:.3f} um from an obstruction, "
                                f"spacing {spacings[box[0]] / 1000:.3f} um")
    lines += ["", "Pin shapes and their clearance to the obstructions of their layer (um)", "",
              f"{'Side':8s} {'Layer':10s} {'Use':8s} {'Shapes':>6s} {'Spacing':>8s} {'Least':>8s} {'Short':>6s}"]
    for (side, layer, use), count in sorted(sides.items()):
        gap = least.get((side, layer, use))
        lines.append(f"{side:8s} {layer:10s} {use:8s} {count:6d} {spacings[layer] / 1000:8.3f} "
                     f"{'none' if gap is None else f'{gap / 1000:.3f}':>8s} {short.get((side, layer, use), 0):6d}")

    # Supply taps
    power = tomllib.loads(read_text(args.config))["power"]["sources"]
    lines += ["", "Supply pins against the taps of the sign-off configuration"]
    for net in ("VDD", "VSS"):
        taps = sorted((layer, round(x * 1000), round(y * 1000)) for layer, x, y in power[net])
        shapes = sorted((box[0], (box[1] + box[3]) // 2, (box[2] + box[4]) // 2) for box in lef_shapes.get(net, []))
        lines.append(f"{net}  {len(shapes)} pins on {', '.join(sorted({shape[0] for shape in shapes}))}, "
                     f"{len(taps)} taps listed")
        if shapes != taps:
            failures.append(f"{net}: pin centres {shapes} differ from the taps {taps}")

    # Obstructions
    lines += ["", f"{'Layer':10s} {'Rects':>6s} {'x from':>10s} {'x to':>10s} {'y from':>10s} {'y to':>10s}"]
    for layer in sorted({box[0] for box in obstructions}):
        boxes = [box for box in obstructions if box[0] == layer]
        x0, y0 = min(box[1] for box in boxes), min(box[2] for box in boxes)
        x1, y1 = max(box[3] for box in boxes), max(box[4] for box in boxes)
        lines.append(f"{layer:10s} {len(boxes):6d} {x0 / 1000:10.3f} {x1 / 1000:10.3f} {y0 / 1000:10.3f} {y1 / 1000:10.3f}")
        if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
            lines.append(f"{'':10s} note: obstruction reaches {max(-x0, -y0, x1 - width, y1 - height) / 1000:.3f} um past the die")
    layers = sorted({box[0] for box in obstructions}, key=lambda name: ROUTING_LAYERS.index(name)
                    if name in ROUTING_LAYERS else len(ROUTING_LAYERS))
    if layers != ROUTING_LAYERS:
        failures.append(f"obstructions on {', '.join(layers)}, expected exactly {', '.join(ROUTING_LAYERS)}")

    # Antenna data
    inputs = outputs = 0
    for name in sorted(def_pins):
        if def_pins[name][1] != "SIGNAL":
            continue
        values = antenna.get(name, {})
        if "lef_antenna" not in values or "def_antenna" not in values:
            failures.append(f"pin {name}: antenna record missing")
            continue
        (lef_gate, lef_diffusion), (gate, diffusion, unknown) = values["lef_antenna"], values["def_antenna"]
        if unknown:
            failures.append(f"pin {name}: its net reaches {int(unknown)} cell pins without antenna data")
        for what, written, expected in (("gate", lef_gate, gate), ("diffusion", lef_diffusion, diffusion)):
            if not math.isclose(written, expected, rel_tol=1e-6, abs_tol=1e-4):
                failures.append(f"pin {name}: {what} area {written:.4f} um2 in the abstract, {expected:.4f} from the cells")
        direction = def_pins[name][0]
        if direction == "INPUT":
            inputs += 1
            if lef_gate <= 0:
                failures.append(f"pin {name}: input without ANTENNAGATEAREA")
        elif direction == "OUTPUT":
            outputs += 1
            if lef_diffusion <= 0:
                failures.append(f"pin {name}: output without ANTENNADIFFAREA")
    lines += ["", f"antenna data matched on {inputs} inputs and {outputs} outputs"]

    # LVS netlist against the DEF's cells
    netlist = read_text(args.lvs_netlist)
    module = re.search(r"^module ple\s*\((.*?)\);(.*?)^endmodule", netlist, re.S | re.M)
    if not module:
        raise CheckError(f"{args.lvs_netlist}: module ple not found")
    cells = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w\S*)\s*\(", module.group(2), re.M):
        if master not in ("input", "output", "inout", "wire", "assign"):
            cells[master] = cells.get(master, 0) + 1
    lines += ["", f"LVS netlist: {sum(cells.values())} cells of {len(cells)} masters, "
              f"DEF: {sum(masters.values())} cells of {len(masters)} masters"]
    for master in sorted(set(cells) | set(masters)):
        if cells.get(master, 0) != masters.get(master, 0):
            failures.append(f"LVS netlist: {cells.get(master, 0)} {master}, the DEF {masters.get(master, 0)}")
    ports = re.split(r"[\s,]+", module.group(1).strip())
    for supply in ("VDD", "VSS"):
        if supply not in ports:
            failures.append(f"LVS netlist: no {supply} port")
    return write_report(args.report, lines, failures)


# ============================================================================
# Netlist, SPEF and SDC
# ============================================================================

def slack_table(path):
    table = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{path}: unreadable line '{line}'")
        table[tuple(fields[:3])] = (float(fields[3]), float(fields[4]))
    if not table:
        raise CheckError(f"{path}: empty")
    return table


def check_netlist(args):
    failures = []
    tolerance = args.tolerance_ps / 1000
    lines = ["Hand-off netlist, SPEF and SDC read in a fresh timer against the routed database", "",
             f"tolerance {args.tolerance_ps:g} ps", ""]

    # Standalone SDC
    for sdc in args.sdc:
        text = read_text(sdc)
        for number, line in enumerate(text.splitlines(), 1):
            if re.match(r"\s*(source|package|proc)\b", line) or "/opt/" in line:
                failures.append(f"{sdc}:{number}: needs a file or procedure from outside: {line.strip()[:80]}")
    for corner_log in args.log:
        for section in (("constraints begin", "constraints end"), ("parasitics begin", "parasitics end")):
            for message in messages_between(corner_log, *section):
                failures.append(f"{corner_log}: {message.strip()[:160]}")
        text = read_text(corner_log)
        if "readback: annotation done" not in text:
            failures.append(f"{corner_log}: the annotation report did not finish")
        for name, loads in re.findall(r"^readback: unannotated (\S+) loads (\d+)", text, re.M):
            if int(loads):
                failures.append(f"{corner_log}: driver {name} has {loads} loads and no parasitics")

    # Worst slack
    lines.append(f"{'Corner':6s} {'Mode':6s} {'Check':5s} {'Database':>10s} {'Views':>10s} {'Diff (ps)':>10s} "
                 f"{'TNS db':>8s} {'TNS views':>9s}")
    reference, readback = {}, {}
    for path in args.reference:
        reference.update(slack_table(path))
    for path in args.readback:
        readback.update(slack_table(path))
    for key in sorted(set(reference) ^ set(readback)):
        failures.append(f"{' '.join(key)}: only in the {'database' if key in reference else 'views'} timing")
    for key in sorted(set(reference) & set(readback)):
        (slack, total), (view_slack, view_total) = reference[key], readback[key]
        difference = view_slack - slack
        lines.append(f"{key[0]:6s} {key[1]:6s} {key[2]:5s} {slack:10.4f} {view_slack:10.4f} "
                     f"{difference * 1000:10.2f} {total:8.3f} {view_total:9.3f}")
        if abs(difference) > tolerance or abs(view_total - total) > tolerance:
            failures.append(f"{' '.join(key)}: views give {view_slack:.4f} ns (TNS {view_total:.3f}), "
                            f"the database {slack:.4f} ns (TNS {total:.3f})")
    return write_report(args.report, lines, failures)


def signoff_inputs(report, paths):
    """Files that the sign-off run read, matched by name, against the files given."""
    failures = []
    inputs = report.get("inputs", {})
    for path in paths:
        found = [key for key in inputs if Path(key).name == Path(path).name]
        if len(found) != 1:
            failures.append(f"{path}: {len(found)} inputs of that name in the sign-off report, not one")
            continue
        digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        if inputs[found[0]] != digest:
            failures.append(f"{path}: differs from the sign-off run's {found[0]}")
    return failures


def check_signoff(args):
    failures = []
    tolerance = args.tolerance_ps / 1000
    lines = ["Hand-off netlist, SPEF and SDC against sign-off's timing of the same layout", "",
             f"{args.signoff_report}",
             f"tolerance {args.tolerance_ps:g} ps, and never more optimistic but by the last digit "
             f"({FIGURE_STEP_NS * 1e6:g} fs)", ""]
    report = json.loads(read_text(args.signoff_report))
    failures += signoff_inputs(report, [args.def_file, *args.constraints])
    figures = report.get("figures", {})

    # Every mode at both corners of the views
    readback = {}
    for path in args.readback:
        readback.update(slack_table(path))
    for name in figures:
        match = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_(slow|fast)_\w+_ns", name)
        if match and (match.group(3), match.group(2), match.group(1)) not in readback:
            failures.append(f"{name}: no such row in the views' timing")

    lines.append(f"{'Corner':6s} {'Mode':6s} {'Check':5s} {'Sign-off':>10s} {'Views':>10s} {'Diff (ps)':>10s}  Figure")
    for (corner, mode, check), (view_slack, _) in sorted(readback.items()):
        pattern = re.compile(rf"{check}_slack_{mode}_{corner}_\w+_ns")
        names = [name for name in figures if pattern.fullmatch(name)]
        if len(names) != 1:
            failures.append(f"{corner} {mode} {check}: {len(names)} sign-off figures match, not one")
            continue
        slack = float(figures[names[0]])
        difference = view_slack - slack
        lines.append(f"{corner:6s} {mode:6s} {check:5s} {slack:10.4f} {view_slack:10.4f} "
                     f"{difference * 1000:10.2f}  {names[0]}")
        if abs(difference) > tolerance:
            failures.append(f"{corner} {mode} {check}: views give {view_slack:.4f} ns, sign-off {slack:.4f} ns")
        elif difference > FIGURE_STEP_NS * 1.5:
            failures.append(f"{corner} {mode} {check}: views give {view_slack:.6f} ns, more optimistic than "
                            f"sign-off's {slack:.6f} ns")
    return write_report(args.report, lines, failures)


# ============================================================================
# Timing model
# ============================================================================

def netlist_ports(netlist):
    """Ports of module ple in the hand-off netlist: (direction, range, name)."""
    text = read_text(netlist)
    match = re.search(r"^module ple\s*\((.*?)\);(.*?)^\s*(wire|sg13g2_|RM_IHPSG13_)", text, re.S | re.M)
    if not match:
        raise CheckError(f"{netlist}: module ple not found")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", match.group(2), re.M)
    if not ports:
        raise CheckError(f"{netlist}: module ple has no port declarations")
    return ports


def joined_lines(text):
    return re.sub(r"\\\n\s*", " ", text).splitlines()


def prepare_model(args):
    ports = netlist_ports(args.netlist)
    names = [name for _, _, name in ports]
    wrapper = [f"module ple_wrapper ({', '.join(names)});"]
    wrapper += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    wrapper.append(f"  ple u_block ({', '.join(f'.{name}({name})' for name in names)});")
    wrapper.append("endmodule")
    Path(args.wrapper).write_text("\n".join(wrapper) + "\n")

    kept = ("create_clock", "set_clock_uncertainty", "set_propagated_clock",
            "set_case_analysis", "set_timing_derate", "set_load")
    probe, clocks = [], []
    for line in joined_lines(read_text(args.sdc)):
        command = line.split()[0] if line.split() else ""
        if command in kept:
            probe.append(line)

        # A false path from ports alone is kept, because the model leaves out
        # the checks that it removes. Port delays, clock to clock exceptions
        # and delay bounds are replaced by the probe's own.
        if command == "set_false_path" and "get_ports" in line and not re.search(r"-to\b|-through\b|get_clocks|get_pins", line):
            probe.append(line)
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            port = re.search(r"get_ports \{?([^}\]\s]+)", line).group(1)
            clocks.append((name, port))
    if not clocks:
        raise CheckError(f"{args.sdc}: no clock")

    probe.append("set_clock_groups -asynchronous " + " ".join(f"-group {{{name}}}" for name, _ in clocks))
    clock_ports = {port for _, port in clocks}
    for direction, width, name in ports:
        if name in clock_ports or direction == "inout":
            continue
        target = f"[get_ports {{{name}[*]}}]" if width else f"[get_ports {{{name}}}]"
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        for index, (clock, _) in enumerate(clocks):
            probe.append(f"{command} 0 -clock {clock}{' -add_delay' if index else ''} {target}")
    Path(args.probe).write_text("\n".join(probe) + "\n")
    print(f"probe: {len(probe)} lines, {len(ports)} ports, clocks {', '.join(name for name, _ in clocks)}")
    return 0


def port_table(path):
    table = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise CheckError(f"{path}: unreadable line '{line}'")
        table[(fields[0], fields[1], fields[2])] = None if fields[3] == "-" else float(fields[3])
    if not table:
        raise CheckError(f"{path}: empty")
    return table


def check_model(args):
    failures = []
    tolerance = args.tolerance_ps / 1000
    lines = ["Hand-off timing models against the routed block's own port timing", "",
             f"tolerance {args.tolerance_ps:g} ps", ""]
    for message in [*messages_between(args.block_log, "constraints begin", "constraints end"),
                    *messages_between(args.model_log, "constraints begin", "constraints end")]:
        failures.append(f"probe constraints: {message.strip()[:160]}")

    # Corner of the model
    text = read_text(args.model)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", text, re.M)
    expected = CORNER_CONDITIONS[args.corner]
    found = (float(voltage.group(1)) if voltage else None, float(temperature.group(1)) if temperature else None)
    lines.append(f"{args.model}: {found[0]} V, {found[1]} C")
    if found != expected:
        failures.append(f"{args.model}: characterized at {found}, the {args.corner} corner is {expected}")

    block, model = port_table(args.block), port_table(args.model_table)
    if set(block) != set(model):
        for key in sorted(set(block) ^ set(model)):
            failures.append(f"port {key[0]} {key[2]}: only in the {'block' if key in block else 'model'} table")
    rows = {}
    worst = {}
    for key in sorted(set(block) & set(model)):
        port, direction, delay = key
        check = {("input", "max"): "setup", ("input", "min"): "hold",
                 ("output", "max"): "clock to output, late", ("output", "min"): "clock to output, early"}[direction, delay]
        if block[key] is None and model[key] is None:
            rows.setdefault(check, [0, 0, 0.0])[1] += 1
            continue
        if block[key] is None or model[key] is None:
            failures.append(f"port {port} {check}: timed only in the {'model' if block[key] is None else 'block'}")
            continue
        difference = model[key] - block[key]
        row = rows.setdefault(check, [0, 0, 0.0])
        row[0] += 1
        if abs(difference) > abs(row[2]):
            row[2] = difference
            worst[check] = port
        if abs(difference) > tolerance:
            failures.append(f"port {port} {check}: model slack {model[key]:.4f} ns, block {block[key]:.4f} ns")
    lines.append(f"{'Check':24s} {'Ports':>6s} {'Untimed':>8s} {'Largest diff (ps)':>18s}  Port")
    for check in ("setup", "hold", "clock to output, late", "clock to output, early"):
        timed, untimed, largest = rows.get(check, [0, 0, 0.0])
        lines.append(f"{check:24s} {timed:6d} {untimed:8d} {largest * 1000:18.2f}  {worst.get(check, '-')}")
        if timed == 0:
            failures.append(f"no port timed for {check}")
    return write_report(args.report, lines, failures)


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Read-back checks of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    abstract = commands.add_parser("abstract", help="LEF abstract against the final DEF")
    abstract.add_argument("--records", required=True)
    abstract.add_argument("--config", required=True, help="sign-off configuration with the supply taps")
    abstract.add_argument("--lvs-netlist", required=True)
    abstract.add_argument("--report", required=True)

    netlist = commands.add_parser("netlist", help="netlist, SPEF and SDC against the database's timing")
    netlist.add_argument("--reference", nargs="+", required=True)
    netlist.add_argument("--readback", nargs="+", required=True)
    netlist.add_argument("--log", nargs="+", required=True)
    netlist.add_argument("--sdc", nargs="+", required=True)
    netlist.add_argument("--tolerance-ps", type=float, required=True)
    netlist.add_argument("--report", required=True)

    signoff = commands.add_parser("signoff", help="views' worst slack against the sign-off run's")
    signoff.add_argument("--readback", nargs="+", required=True)
    signoff.add_argument("--signoff-report", required=True)
    signoff.add_argument("--def", dest="def_file", required=True, help="final DEF that sign-off must have judged")
    signoff.add_argument("--constraints", nargs="+", required=True, help="committed SDC files that sign-off read")
    signoff.add_argument("--tolerance-ps", type=float, required=True)
    signoff.add_argument("--report", required=True)

    prepare = commands.add_parser("prepare-model", help="wrapper and probe constraints for the model check")
    prepare.add_argument("--netlist", required=True)
    prepare.add_argument("--sdc", required=True)
    prepare.add_argument("--wrapper", required=True)
    prepare.add_argument("--probe", required=True)

    model = commands.add_parser("model", help="timing model against the block's port timing")
    model.add_argument("--corner", choices=sorted(CORNER_CONDITIONS), required=True)
    model.add_argument("--model", required=True)
    model.add_argument("--block", required=True)
    model.add_argument("--model-table", required=True)
    model.add_argument("--block-log", required=True)
    model.add_argument("--model-log", required=True)
    model.add_argument("--tolerance-ps", type=float, required=True)
    model.add_argument("--report", required=True)

    args = parser.parse_args()
    try:
        return {"abstract": check_abstract, "netlist": check_netlist, "signoff": check_signoff,
                "prepare-model": prepare_model, "model": check_model}[args.command](args)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# clock_slew_derivation.py    Clock slew limit derived from the libraries
# ============================================================================

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from macro_pin_power import parse_liberty  # noqa: E402

# Clock slew at the registers' clock pins that sign-off allows at the typical
# corner, in ns ('signoff help timing', check clocks)
SIGNOFF_TYPICAL_NS = 0.150

# The limit is rounded down to this step, in ns
STEP_NS = 0.005

# Load at which the registers' clock-to-output delay is read: one scan flop
# input and a short wire, in pF
REGISTER_LOAD_PF = 0.0234

# Data slew at which the registers' setup time is read, in ns
DATA_SLEW_NS = 0.174

# Clock slews at which the registers are tabulated, in ns
CLOCK_SLEWS_NS = (0.05, 0.10, 0.15, 0.20, 0.25, 0.30, 0.40, 0.60)

# The window of the tables over which the slow-to-typical slew ratio is taken:
# the table points whose input slew and whose output slew at typical lie
# within half and twice the typical limit, where the carried limit is used
RATIO_SLEWS_NS = (0.5 * SIGNOFF_TYPICAL_NS, 2.0 * SIGNOFF_TYPICAL_NS)


# ============================================================================
# Liberty access
# ============================================================================

def cells_of(library):
    return {group.args[0]: group for group in library.groups if group.kind == "cell"}


def find_cell(cells, name, path):
    if name not in cells:
        sys.exit("clock_slew_derivation: FAIL no cell %s in %s" % (name, path))
    return cells[name]


def pins_of(cell):
    """Pin groups of a cell, the pins of a bus or bundle included."""
    found = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                found[name] = group
        elif group.kind in ("bus", "bundle"):
            for child in group.groups:
                if child.kind == "pin":
                    for name in child.args:
                        found[name] = child
            found[group.args[0]] = group
    return found


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in value.replace('"', "").replace("\\", "").split(",") if item.strip()]


def templates_of(library):
    found = {}
    for group in library.groups:
        if group.kind in ("lu_table_template", "power_lut_template"):
            found[group.args[0]] = group
    return found


class Table:
    """A two-dimensional (or one-dimensional) lookup table with its axes named."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = {}
        self.index = {}
        for axis in ("1", "2"):
            name = None
            if template is not None:
                name = template.attributes.get("variable_" + axis)
            values = group.attributes.get("index_" + axis)
            if values is None and template is not None:
                values = template.attributes.get("index_" + axis)
            if name is not None and values is not None:
                self.variables[axis] = name
                self.index[axis] = numbers(values)
        raw = group.attributes.get("values")
        if raw is None:
            raise ValueError("a table without values")
        flat = numbers(raw)
        if "2" in self.index:
            width = len(self.index["2"])
            self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.index["1"]))]
        else:
            self.values = [[value] for value in flat]

    def axis(self, variable):
        for axis, name in self.variables.items():
            if name == variable:
                return axis
        return None

    def lookup(self, **point):
        """Bilinear interpolation, extrapolated linearly at the edges as the
        timer does."""
        coordinates = []
        for axis in ("1", "2"):
            if axis not in self.index:
                coordinates.append((None, 0, 0, 0.0))
                continue
            value = point[self.variables[axis]]
            index = self.index[axis]
            if len(index) == 1:
                coordinates.append((value, 0, 0, 0.0))
                continue
            low = 0
            while low < len(index) - 2 and value > index[low + 1]:
                low += 1
            fraction = (value - index[low]) / (index[low + 1] - index[low])
            coordinates.append((value, low, low + 1, fraction))
        (_, r0, r1, fr), (_, c0, c1, fc) = coordinates
        v00 = self.values[r0][c0]
        v01 = self.values[r0][c1]
        v10 = self.values[r1][c0]
        v11 = self.values[r1][c1]
        return (v00 * (1 - fr) * (1 - fc) + v01 * (1 - fr) * fc + v10 * fr * (1 - fc) + v11 * fr * fc)


def arcs(cell, templates, related, timing_types, table_kinds):
    """Tables of a cell's arcs from a related pin, with the output pin."""
    found = []
    for name, pin in pins_of(cell).items():
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            if timing.attributes.get("related_pin", "").strip('"') != related:
                continue
            if timing.attributes.get("timing_type", "combinational") not in timing_types:
                continue
            for table in timing.groups:
                if table.kind in table_kinds:
                    found.append((name, table.kind, Table(table, templates)))
    return found


# ============================================================================
# Sections
# ============================================================================

def characterization(libraries, tree_cells, port_cells, gate_cells, mux_cells, register_cells, macros):
    """Input slew range of each clock input's arcs and its max_transition."""
    rows = []

    def pin_limit(library, cell_name, pin_name):
        cell = cells_of(library).get(cell_name)
        if cell is None or pin_name not in pins_of(cell):
            return None
        limit = pins_of(cell)[pin_name].attributes.get("max_transition")
        if limit is None:
            limit = library.attributes.get("default_max_transition")
        return None if limit is None else float(numbers(limit)[0])

    def corner_limits(cell_name, pin_name):
        found = []
        for corner in ("typical", "fast"):
            values = [pin_limit(library, cell_name, pin_name) for _, library in libraries[corner]]
            values = [value for value in values if value is not None]
            if not values:
                sys.exit("clock_slew_derivation: FAIL no %s library holds %s/%s" % (corner, cell_name, pin_name))
            found.append(min(values))
        return found

    def row(kind, path, library, cell_name, pin_name):
        cells = cells_of(library)
        cell = find_cell(cells, cell_name, path)
        pins = pins_of(cell)
        if pin_name not in pins:
            sys.exit("clock_slew_derivation: FAIL no pin %s of %s" % (pin_name, cell_name))
        templates = templates_of(library)
        low, high = None, None
        for _, _, table in arcs(cell, templates, pin_name,
                                ("combinational", "combinational_rise", "combinational_fall",
                                 "rising_edge", "falling_edge", "setup_rising", "hold_rising",
                                 "setup_falling", "hold_falling", "min_pulse_width",
                                 "recovery_rising", "removal_rising", "skew_rising"),
                                ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                 "rise_constraint", "fall_constraint")):
            for variable in ("input_net_transition", "related_pin_transition"):
                axis = table.axis(variable)
                if axis is not None:
                    values = table.index[axis]
                    low = min(values) if low is None else min(low, min(values))
                    high = max(values) if high is None else max(high, max(values))
        # Arcs in which this pin is the constrained pin (a clock gate's clock)
        for timing in pins[pin_name].groups:
            if timing.kind != "timing":
                continue
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint"):
                    parsed = Table(table, templates)
                    axis = parsed.axis("constrained_pin_transition")
                    if axis is not None:
                        values = parsed.index[axis]
                        low = min(values) if low is None else min(low, min(values))
                        high = max(values) if high is None else max(high, max(values))
        if low is None:
            sys.exit("clock_slew_derivation: FAIL no arc with an input slew axis at %s/%s" % (cell_name, pin_name))
        limit = pins[pin_name].attributes.get("max_transition")
        source = "pin"
        if limit is None:
            limit = library.attributes.get("default_max_transition")
            source = "library default"
        if limit is None:
            sys.exit("clock_slew_derivation: FAIL no max_transition for %s/%s" % (cell_name, pin_name))
        typical, fast = corner_limits(cell_name, pin_name)
        rows.append((kind, "%s/%s" % (cell_name, pin_name), low, high, float(numbers(limit)[0]), source,
                     typical, fast))

    path, library = libraries["slow"][0]
    for name in tree_cells:
        row("tree buffer or inverter", path, library, name, "A")
    for name in port_cells:
        row("clock port buffer", path, library, name, "A")
    for name in gate_cells:
        row("clock gate", path, library, name, "CLK")
    for name in mux_cells:
        for pin in ("A0", "A1"):
            row("ring clock mux", path, library, name, pin)
    for name in register_cells:
        row("register", path, library, name, "CLK")
    for macro, pins in macros:
        for macro_path, macro_library in libraries["slow"][1:]:
            if macro in cells_of(macro_library):
                for pin in pins:
                    row("SRAM", macro_path, macro_library, macro, pin)
                break
        else:
            sys.exit("clock_slew_derivation: FAIL no library holds %s" % macro)
    return rows


def registers(library, path, register_cells):
    """Clock-to-output and setup against clock slew, slow corner."""
    templates = templates_of(library)
    cells = cells_of(library)
    rows = []
    for name in register_cells:
        cell = find_cell(cells, name, path)
        outputs = arcs(cell, templates, "CLK", ("rising_edge",), ("cell_rise", "cell_fall"))
        setups = arcs(cell, templates, "CLK", ("setup_rising",), ("rise_constraint", "fall_constraint"))
        if not outputs or not setups:
            sys.exit("clock_slew_derivation: FAIL %s lacks clock-to-output or setup tables" % name)
        for slew in CLOCK_SLEWS_NS:
            delay = max(table.lookup(input_net_transition=slew, total_output_net_capacitance=REGISTER_LOAD_PF)
                        for _, _, table in outputs)
            setup = {}
            for pin, _, table in setups:
                value = table.lookup(constrained_pin_transition=DATA_SLEW_NS, related_pin_transition=slew)
                setup[pin] = max(setup.get(pin, value), value)
            rows.append((name, slew, delay, setup))
    return rows


def transition_tables(path, library, name):
    cell = find_cell(cells_of(library), name, path)
    found = {}
    for kind in ("rise_transition", "fall_transition"):
        tables = arcs(cell, templates_of(library), "A", ("combinational",), (kind,))
        if len(tables) != 1:
            sys.exit("clock_slew_derivation: FAIL %s has no single %s arc" % (name, kind))
        found[kind] = tables[0][2]
    return found


def ratios(libraries, tree_cells, corner):
    """Output slew at slow over that at another corner, at the tables' points
    inside the window."""
    slow_path, slow = libraries["slow"][0]
    other_path, other = libraries[corner][0]
    typical_path, typical = libraries["typical"][0]
    typical_tables = {name: transition_tables(typical_path, typical, name) for name in tree_cells}
    found = {}
    for name in tree_cells:
        slow_cell = find_cell(cells_of(slow), name, slow_path)
        other_cell = find_cell(cells_of(other), name, other_path)
        values = []
        for kind in ("rise_transition", "fall_transition"):
            slow_tables = arcs(slow_cell, templates_of(slow), "A", ("combinational",), (kind,))
            other_tables = arcs(other_cell, templates_of(other), "A", ("combinational",), (kind,))
            if len(slow_tables) != 1 or len(other_tables) != 1:
                sys.exit("clock_slew_derivation: FAIL %s has no single %s arc" % (name, kind))
            a, b = slow_tables[0][2], other_tables[0][2]
            slew_axis = a.axis("input_net_transition")
            load_axis = a.axis("total_output_net_capacitance")
            if a.index != b.index:
                sys.exit("clock_slew_derivation: FAIL %s's %s tables differ in their points" % (name, kind))
            for slew in a.index[slew_axis]:
                if not RATIO_SLEWS_NS[0] <= slew <= RATIO_SLEWS_NS[1]:
                    continue
                for load in a.index[load_axis]:
                    point = {"input_net_transition": slew, "total_output_net_capacitance": load}
                    reference = typical_tables[name][kind].lookup(**point)
                    if not RATIO_SLEWS_NS[0] <= reference <= RATIO_SLEWS_NS[1]:
                        continue
                    values.append(a.lookup(**point) / b.lookup(**point))
        if not values:
            sys.exit("clock_slew_derivation: FAIL no table points of %s inside the window" % name)
        found[name] = values
    return found


def data_limits(libraries):
    """max_transition of the input pins of every cell, by value."""
    rows = []
    for corner in ("slow",):
        for path, library in libraries[corner]:
            default = library.attributes.get("default_max_transition")
            values = {}
            for cell_name, cell in cells_of(library).items():
                for pin_name, pin in pins_of(cell).items():
                    if pin.attributes.get("direction", "").strip('"') != "input":
                        continue
                    limit = pin.attributes.get("max_transition", default)
                    if limit is None:
                        continue
                    values.setdefault(float(numbers(limit)[0]), set()).add(cell_name)
            rows.append((os.path.basename(path), default, values))
    return rows


# ============================================================================
# Output
# ============================================================================

def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. table:: " + title, "", "   " + rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", nargs="+", required=True, help="slow corner libraries, standard cells first")
    parser.add_argument("--typical", nargs="+", required=True)
    parser.add_argument("--fast", nargs="+", required=True)
    parser.add_argument("--tree-cells", nargs="+", required=True)
    parser.add_argument("--port-cells", nargs="+", required=True, help="clock port buffers")
    parser.add_argument("--gate-cells", nargs="+", required=True)
    parser.add_argument("--mux-cells", nargs="+", required=True)
    parser.add_argument("--register-cells", nargs="+", required=True)
    parser.add_argument("--macro", nargs="+", action="append", required=True,
                        help="an SRAM cell name and its clock pins")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    libraries = {}
    for corner in ("slow", "typical", "fast"):
        libraries[corner] = [(path, parse_liberty(path)) for path in getattr(options, corner)]

    macros = [(entry[0], entry[1:]) for entry in options.macro]
    ranges = characterization(libraries, options.tree_cells, options.port_cells, options.gate_cells, options.mux_cells,
                              options.register_cells, macros)
    register_rows = registers(libraries["slow"][0][1], libraries["slow"][0][0], options.register_cells)
    typical = ratios(libraries, options.tree_cells, "typical")
    fast = ratios(libraries, options.tree_cells, "fast")

    every = [value for values in typical.values() for value in values]
    ratio = statistics.median(every)
    raw = SIGNOFF_TYPICAL_NS * ratio
    limit = int(raw / STEP_NS + 1e-9) * STEP_NS
    fast_every = [value for values in fast.values() for value in values]
    slow_over_fast = statistics.median(fast_every)

    # The tightest pin limit among the clock pins, at any corner
    tightest = min(ranges, key=lambda entry: min(entry[4], entry[6], entry[7]))
    tightest_value = min(tightest[4], tightest[6], tightest[7])

    out = []
    out.append(".. Generated by scripts/clock_slew_derivation.py (make clock-slew-table)"
               " from the libraries named below; do not edit.\n")
    out.append("Libraries: " + ", ".join("``%s``" % os.path.basename(path)
                                          for corner in ("slow", "typical", "fast")
                                          for path, _ in libraries[corner]) + ".\n")

    out.append(rst_table(
        "Clock pins' characterized input slew at the slow corner, and their max_transition at each corner",
        ("Tree pin", "Cell/pin", "Slews from (ps)", "to (ps)", "max_transition slow (ps)", "from",
         "typical (ps)", "fast (ps)"),
        [(kind, name, "%.1f" % (low * 1e3), "%.1f" % (high * 1e3), "%.1f" % (cap * 1e3), source,
          "%.1f" % (typical * 1e3), "%.1f" % (fast * 1e3))
         for kind, name, low, high, cap, source, typical, fast in ranges]))

    header = ["Register", "Clock slew (ps)", "Clock to Q (ps)", "Growth from 100 ps (ps)"]
    setup_pins = sorted({pin for _, _, _, setup in register_rows for pin in setup})
    header += ["Setup %s (ps)" % pin for pin in setup_pins]
    rows = []
    base = {}
    for name, slew, delay, setup in register_rows:
        if abs(slew - 0.10) < 1e-9:
            base[name] = delay
    for name, slew, delay, setup in register_rows:
        rows.append([name, "%.0f" % (slew * 1e3), "%.1f" % (delay * 1e3), "%+.1f" % ((delay - base[name]) * 1e3)]
                    + ["%.1f" % (setup[pin] * 1e3) if pin in setup else "-" for pin in setup_pins])
    out.append(rst_table(
        "Registers' clock to output (%.1f fF load) and setup (%.0f ps data slew) against clock slew, slow corner"
        % (REGISTER_LOAD_PF * 1e3, DATA_SLEW_NS * 1e3), header, rows))

    rows = []
    for name in options.tree_cells:
        rows.append((name, "%.3f" % min(typical[name]), "%.3f" % statistics.median(typical[name]),
                     "%.3f" % max(typical[name]), "%.3f" % statistics.median(fast[name])))
    rows.append(("all", "%.3f" % min(every), "%.3f" % ratio, "%.3f" % max(every), "%.3f" % slow_over_fast))
    out.append(rst_table(
        "Tree cells' output slew, slow over typical and over fast, at the table points with input slew"
        " and typical output slew from %.0f to %.0f ps" % (RATIO_SLEWS_NS[0] * 1e3, RATIO_SLEWS_NS[1] * 1e3),
        ("Cell", "Slow/typical least", "median", "greatest", "Slow/fast median"), rows))

    rows = []
    for name, default, values in data_limits(libraries):
        for value in sorted(values):
            cells = sorted(values[value])
            shown = ", ".join(cells[:3]) + (" and %d more" % (len(cells) - 3) if len(cells) > 3 else "")
            rows.append((name, "%.1f" % (value * 1e3), len(cells), shown))
    out.append(rst_table("Input pins' max_transition at the slow corner",
                         ("Library", "max_transition (ps)", "Cells", "Cells, first names"), rows))

    out.append("Derived limit: %.0f ps x %.3f (median slow/typical ratio of the tree cells) = %.1f ps,"
               " rounded down to a %.0f ps step, %.0f ps. At typical it corresponds to %.1f ps and at fast to %.1f ps"
               " on the same cells. The tightest clock pin limit above is %s's %.1f ps.\n"
               % (SIGNOFF_TYPICAL_NS * 1e3, ratio, raw * 1e3, STEP_NS * 1e3, limit * 1e3,
                  limit / ratio * 1e3, limit / slow_over_fast * 1e3, tightest[1],
                  tightest_value * 1e3))
    with open(options.out, "w") as handle:
        handle.write("\n".join(out))
    print("clock_slew_derivation: limit %.3f ns (ratio %.3f), written to %s" % (limit, ratio, options.out))


if __name__ == "__main__":
    main()

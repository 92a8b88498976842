#!/usr/bin/env python3
# ============================================================================
# shift_power_check.py    Scan shift power against the release targets
# ============================================================================

import argparse
import csv
import json
import re
import sys

MACROS = 16
HELD_ROW = re.compile(r"^(u_\S+u_sram)" + r"\s+([0-9.]+)" * 6 + r"$")


def read_drop_report(path):
    text = open(path).read()
    figures = {}
    for name, pattern in (("power", r"^power\s+([0-9.]+) mW"),
                          ("sram", r"^of which\s+([0-9.]+) mW in the 16 SRAM macros"),
                          ("accesses", r"^accesses\s+([0-9]+) reads and writes")):
        found = re.search(pattern, text, re.M)
        if not found:
            raise ValueError("no %s line in %s" % (name, path))
        figures[name] = float(found.group(1))
    return figures


def read_held_pins(path):
    """Toggles and power of each macro's data, mask and address pins."""
    rows = {}
    inside = False
    for line in open(path):
        if line.startswith("Data, bit-mask and address pins of each macro"):
            inside = True
        elif inside and line.startswith("Each macro's"):
            break
        elif inside:
            found = HELD_ROW.match(line.rstrip())
            if found:
                rows[found.group(1)] = [float(value) for value in found.groups()[1:]]
    if len(rows) != MACROS:
        raise ValueError("%s lists the held pins of %d macros, %d expected" % (path, len(rows), MACROS))
    return rows


def window_power(folder):
    """Power in mW of one window's instance table, held to the timer's total."""
    total = added = 0.0
    with open("%s/instances.tsv" % folder) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            total += float(row["total_w"])
            added += float(row["added_w"])
    reported = float(json.load(open("%s/power.json" % folder))["Total"]["total"])
    if total <= 0 or abs(total - added - reported) > 1e-3 * total:
        raise ValueError("%s/instances.tsv does not add up to its power report" % folder)
    return 1e3 * total


def pairs(values, option):
    table = {}
    for value in values:
        name, _, figure = value.partition("=")
        try:
            table[name] = float(figure)
        except ValueError:
            raise ValueError("%s takes PATTERN=MW, not %r" % (option, value))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the drop and macro pin reports")
    parser.add_argument("--targets", nargs="+", required=True, help="PATTERN=MW, the most each window may draw")
    parser.add_argument("--reference", nargs="+", default=[], help="PATTERN=MW of an earlier release, printed beside")
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--signoff-folder", help="window folders of the same analysis on sign-off's extraction, "
                                                "reported beside the judged figure")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    out = []
    faults = []
    try:
        targets = pairs(options.targets, "--targets")
        reference = pairs(options.reference, "--reference")
        header = "%-14s %12s %12s %12s %12s %8s %10s %10s" % (
            "Window", "Power", "Target", options.reference_name, "Sign-off RC", "Change", "SRAMs", "Accesses")
        out += [header, "-" * len(header)]
        held = {}
        for pattern, target in targets.items():
            figures = read_drop_report("%s/drop_shift_%s.rpt" % (options.reports, pattern))
            held[pattern] = read_held_pins("%s/macro_pins_shift_%s.rpt" % (options.reports, pattern))
            beside = ("-", "-")
            if options.signoff_folder:
                try:
                    power = window_power("%s/%s" % (options.signoff_folder, pattern))
                    beside = ("%.2f mW" % power, "%+.1f%%" % (100 * (power / figures["power"] - 1)))
                except (OSError, ValueError, KeyError) as error:
                    faults.append("%s on sign-off's extraction: %s" % (pattern, error))
            out.append("%-14s %9.2f mW %9.2f mW %12s %12s %8s %7.2f mW %10d" % (
                pattern, figures["power"], target,
                "%.2f mW" % reference[pattern] if pattern in reference else "-", beside[0], beside[1],
                figures["sram"], figures["accesses"]))
            if figures["power"] > target:
                faults.append("%s: %.2f mW, above %.2f mW" % (pattern, figures["power"], target))
            if figures["accesses"]:
                faults.append("%s: %d macro reads and writes in shift" % (pattern, figures["accesses"]))
        out.append("")
        out.append("Power is judged on the router's extraction, on which the targets were set.")
        if options.signoff_folder:
            out.append("The sign-off column is the same analysis on sign-off's typical extraction (%s)."
                       % options.signoff_folder)
        out.append("")
        for pattern, rows in held.items():
            moving = sorted(name for name, values in rows.items() if any(values))
            out.append("%s window: %d of %d macros with a data, bit-mask or address pin toggling in shift" % (
                pattern, len(moving), len(rows)))
            for name in moving:
                din, din_mw, mask, mask_mw, address, address_mw = rows[name]
                faults.append("%s: %s toggles %.4f/ns on data, %.4f/ns on bit-mask and %.4f/ns on address pins "
                              "(%.4f mW)" % (pattern, name, din, mask, address, din_mw + mask_mw + address_mw))
    except (OSError, ValueError) as error:
        faults.append(str(error))

    for fault in faults:
        out.append("FAIL %s" % fault)
    out.append("shift_power_check: %s" % ("FAIL, %d faults" % len(faults) if faults else
                                          "PASS, every window within its target, no macro access and every "
                                          "data, bit-mask and address pin held"))
    with open(options.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

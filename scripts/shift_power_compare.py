#!/usr/bin/env python3
# ============================================================================
# shift_power_compare.py    Scan shift power before and after an ECO
# ============================================================================

import argparse
import json
import re
import sys


def read_drop_report(path):
    with open(path) as handle:
        text = handle.read()
    figures = {}
    patterns = {
        "power": r"^power\s+([0-9.]+) mW",
        "sram": r"^of which\s+([0-9.]+) mW in the 16 SRAM macros",
        "counted": r"^\s+([0-9.]+) mW of it at their clock pins",
        "accesses": r"^accesses\s+([0-9]+) reads and writes",
        "vdd_pct": r"^VDD\s+[0-9.]+\s+([0-9.]+)%",
        "vss_pct": r"^VSS\s+[0-9.]+\s+([0-9.]+)%",
    }
    for name, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            sys.exit("shift_power_compare: no %s line in %s" % (name, path))
        figures[name] = float(match.group(1))
    return figures


def read_em_report(path):
    with open(path) as handle:
        text = handle.read()
    rows = re.findall(r"^(\S+)\s+(?:wire|via)\s+\d+\s.*?\s([0-9.]+)%\s", text, re.M)
    if not rows:
        sys.exit("shift_power_compare: no current density rows in %s" % path)
    return max(float(share) for layer, share in rows)


def read_storm(path):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    for name in ("power_mw", "macro_power_mw", "ir_drop_pct"):
        if name not in figures:
            sys.exit("shift_power_compare: no %s in %s" % (name, path))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="reports folder of the release")
    parser.add_argument("--after", required=True, help="reports folder of the ECO build")
    parser.add_argument("--storm-before", required=True, help="sign-off report.json of the release")
    parser.add_argument("--storm-after", required=True, help="sign-off report.json of the ECO build")
    parser.add_argument("--patterns", nargs="+", default=["alternating", "random"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = []
    storm = [read_storm(args.storm_before), read_storm(args.storm_after)]
    lines.append("%-22s %12s %12s %12s" % ("window", "before", "after", "change"))
    lines.append("-" * 61)
    lines.append("%-22s %9.2f mW %9.2f mW %9.2f mW" % (
        "step storm", storm[0]["power_mw"], storm[1]["power_mw"], storm[1]["power_mw"] - storm[0]["power_mw"]))
    lines.append("%-22s %9.3f %%  %9.3f %%  %9.3f %%" % (
        "  drop", storm[0]["ir_drop_pct"], storm[1]["ir_drop_pct"],
        storm[1]["ir_drop_pct"] - storm[0]["ir_drop_pct"]))
    for pattern in args.patterns:
        before = read_drop_report("%s/drop_shift_%s.rpt" % (args.before, pattern))
        after = read_drop_report("%s/drop_shift_%s.rpt" % (args.after, pattern))
        em = [read_em_report("%s/em_shift_%s.rpt" % (folder, pattern)) for folder in (args.before, args.after)]
        lines.append("%-22s %9.2f mW %9.2f mW %9.2f mW" % (
            "shift, " + pattern, before["power"], after["power"], after["power"] - before["power"]))
        lines.append("%-22s %9.2f mW %9.2f mW %9.2f mW" % (
            "  SRAM macros", before["sram"], after["sram"], after["sram"] - before["sram"]))
        lines.append("%-22s %9.2f mW %9.2f mW %9.2f mW" % (
            "  their clock pins", before["counted"], after["counted"], after["counted"] - before["counted"]))
        lines.append("%-22s %12d %12d %12d" % (
            "  reads and writes", before["accesses"], after["accesses"], after["accesses"] - before["accesses"]))
        lines.append("%-22s %9.3f %%  %9.3f %%  %9.3f %%" % (
            "  drop VDD", before["vdd_pct"], after["vdd_pct"], after["vdd_pct"] - before["vdd_pct"]))
        lines.append("%-22s %9.1f %%  %9.1f %%  %9.1f %%" % (
            "  worst density", em[0], em[1], em[1] - em[0]))
        target = before["power"] - before["sram"]
        if after["power"] > target:
            failed.append("%s: %.2f mW, above %.2f mW (%.2f mW less the macros' %.2f mW)" % (
                pattern, after["power"], target, before["power"], before["sram"]))
        if after["accesses"] != 0:
            failed.append("%s: %d macro reads and writes still counted in shift" % (pattern, after["accesses"]))

    if failed:
        lines.append("shift_power_compare: FAIL, " + "; ".join(failed))
    else:
        lines.append("shift_power_compare: PASS, each shift window falls by at least the macros' share of release "
                     "1.0.1 and counts no macro access")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

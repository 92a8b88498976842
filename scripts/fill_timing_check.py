#!/usr/bin/env python3
# ============================================================================
# fill_timing_check.py    Worst slack with the GDS fill against zero
# ============================================================================

import argparse
import math
import sys

# Exit status 3 is a negative slack with the fill; an incomplete or unreadable
# report is 1.

MODES = ("func", "shift")
CHECKS = ("setup", "hold")
HEADER = ["corner", "mode", "check", "no", "fill", "fill", "change"]
CAPACITANCE_TAIL = ["pF", "net", "capacitance"]

# The timer gives 1e30 as the worst slack of a scene without a timed path.
NO_PATH = 1.0e9


def figure(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def negative(value):
    # A slack printed as -0.000 was negative before rounding, so the sign
    # decides and not the value.
    return math.copysign(1.0, value) < 0


def read_reports(paths, corners):
    rows = {}
    capacitance = {}
    errors = []
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            errors.append(f"cannot read {path}: {error.strerror}")
            continue
        numbered = [(number, line) for number, line in enumerate(lines, 1) if line.strip()]
        if not numbered:
            errors.append(f"{path} is empty")
            continue
        if numbered[0][1].split() != HEADER:
            errors.append(f"{path}:{numbered[0][0]}: no header line")

        for number, line in numbered:
            fields = line.split()
            where = f"{path}:{number}"
            if fields == HEADER:
                continue

            # Slack rows
            if len(fields) == 6 and fields[0] in corners and fields[1] in MODES and fields[2] in CHECKS:
                key = tuple(fields[:3])
                values = [figure(text) for text in fields[3:]]
                if None in values:
                    errors.append(f"{where}: a slack is not a number: {line.strip()}")
                    continue
                bare, filled, change = values
                if abs(bare) >= NO_PATH or abs(filled) >= NO_PATH:
                    errors.append(f"{where}: no path was timed for {' '.join(key)}")
                    continue
                if abs(filled - bare - change) > 0.002:
                    errors.append(f"{where}: the change is not fill less no fill: {line.strip()}")
                    continue
                if key in rows:
                    errors.append(f"{where}: second row for {' '.join(key)}")
                    continue
                rows[key] = (bare, filled, change)

            # Net capacitance
            elif len(fields) == 8 and fields[0] in corners and fields[1] == "all" and fields[5:] == CAPACITANCE_TAIL:
                values = [figure(text) for text in fields[2:5]]
                if None in values:
                    errors.append(f"{where}: a capacitance is not a number: {line.strip()}")
                elif fields[0] in capacitance:
                    errors.append(f"{where}: second capacitance line for {fields[0]}")
                elif values[1] <= values[0]:
                    errors.append(f"{where}: the fill added no capacitance at {fields[0]}")
                else:
                    capacitance[fields[0]] = values

            else:
                errors.append(f"{where}: unparsed line: {line.strip()}")

    for corner in corners:
        for mode in MODES:
            for check in CHECKS:
                if (corner, mode, check) not in rows:
                    errors.append(f"no row for {corner} {mode} {check}")
        if corner not in capacitance:
            errors.append(f"no capacitance line for {corner}")
    return rows, capacitance, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--report")
    args = parser.parse_args()

    rows, capacitance, errors = read_reports(args.reports, args.corners)

    # Verdict table
    lines = ["Worst slack without and with the GDS fill, ns", ""]
    lines.append(f"{'corner':6} {'mode':6} {'check':6} {'no fill':>10} {'fill':>10} {'change':>10}  verdict")
    faults = []
    for corner in args.corners:
        for mode in MODES:
            for check in CHECKS:
                key = (corner, mode, check)
                if key not in rows:
                    lines.append(f"{corner:6} {mode:6} {check:6} {'-':>10} {'-':>10} {'-':>10}  missing")
                    continue
                bare, filled, change = rows[key]
                if negative(filled) and negative(bare):
                    verdict = "FAIL, negative without the fill too"
                elif negative(filled):
                    verdict = "FAIL"
                elif negative(bare):
                    verdict = "pass, negative without the fill only"
                else:
                    verdict = "pass"
                if negative(filled):
                    faults.append(f"FAIL {corner} {mode} {check}: {filled:.3f} ns with the fill, "
                                  f"{bare:.3f} ns without")
                lines.append(f"{corner:6} {mode:6} {check:6} {bare:10.3f} {filled:10.3f} {change:10.3f}  {verdict}")
        if corner in capacitance:
            bare, filled, change = capacitance[corner]
            lines.append(f"{corner:6} {'all':13} {bare:10.1f} {filled:10.1f} {change:10.1f}  pF net capacitance")

    # Verdict
    lines.append("")
    lines.extend(f"ERROR {error}" for error in errors)
    lines.extend(faults)
    corners = " and ".join(args.corners)
    if errors:
        plural = "s" if len(errors) > 1 else ""
        lines.append(f"fill_timing_check: FAIL, the reports are incomplete ({len(errors)} error{plural})")
    elif faults:
        plural = "s" if len(faults) > 1 else ""
        lines.append(f"fill_timing_check: FAIL, {len(faults)} negative slack{plural} with the fill")
    else:
        lines.append(f"fill_timing_check: PASS, setup and hold with the fill are not negative "
                     f"in either mode at {corners}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    if errors:
        return 1
    return 3 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

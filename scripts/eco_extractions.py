#!/usr/bin/env python3
# ============================================================================
# eco_extractions.py    ECO slacks on the router's and sign-off's extraction
# ============================================================================

import argparse
import sys

# Exit status 3 is a missed target; any other failure is 1.

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
EXTRACTIONS = ("router", "signoff")


def read_line(path, mode, corner, extraction):
    try:
        lines = [line for line in open(path) if line.strip()]
    except OSError as error:
        sys.exit(f"eco_extractions: {error}")
    if len(lines) != 1:
        sys.exit(f"eco_extractions: {path} holds {len(lines)} lines, 1 expected")
    fields = lines[0].split()
    if len(fields) != 6 or fields[:3] != [mode, corner, extraction]:
        sys.exit(f"eco_extractions: unparsed line in {path}: {lines[0].rstrip()}")
    try:
        return float(fields[3]), float(fields[4]), fields[5]
    except ValueError:
        sys.exit(f"eco_extractions: unparsed slack in {path}: {lines[0].rstrip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--setup-target", type=float, required=True)
    parser.add_argument("--hold-target", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rows = []
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            figures = {}
            for extraction in EXTRACTIONS:
                figures[extraction] = read_line(f"{args.work}/{mode}_{corner}_{extraction}.txt",
                                                mode, corner, extraction)
            router, signoff = figures["router"], figures["signoff"]
            rows.append((mode, corner, router, signoff))
            if signoff[0] < args.setup_target:
                faults.append(f"{mode} {corner}: setup {signoff[0]:.3f} ns on sign-off's extraction, "
                              f"under {args.setup_target:.3f} ns")
            if signoff[1] < args.hold_target:
                faults.append(f"{mode} {corner}: hold {signoff[1]:.3f} ns on sign-off's extraction, "
                              f"under {args.hold_target:.3f} ns")

    with open(args.report, "w") as report:
        report.write("Worst slack of the ECO result, ns, on the router's extraction and on sign-off's\n")
        report.write("(both with the LEF's cut resistance, capacitance x1.12 at slow and x0.88 at fast)\n\n")
        report.write(f"{'mode':6} {'corner':6} {'router':>8} {'signoff':>8} {'gap':>7}   "
                     f"{'router':>8} {'signoff':>8} {'gap':>7}\n")
        report.write(f"{'':6} {'':6} {'setup':>8} {'setup':>8} {'':>7}   {'hold':>8} {'hold':>8} {'':>7}\n")
        for mode, corner, router, signoff in rows:
            report.write(f"{mode:6} {corner:6} {router[0]:8.3f} {signoff[0]:8.3f} {router[0] - signoff[0]:7.3f}   "
                         f"{router[1]:8.3f} {signoff[1]:8.3f} {router[1] - signoff[1]:7.3f}\n")
        report.write("\nWorst setup endpoint on sign-off's extraction\n")
        for mode, corner, router, signoff in rows:
            report.write(f"  {mode:6} {corner:6} {signoff[2]}\n")
        report.write("\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
        verdict = "FAIL" if faults else "PASS"
        report.write(f"eco_extractions: {verdict} (setup at least {args.setup_target:.3f} ns and hold at least "
                     f"{args.hold_target:.3f} ns on sign-off's extraction at each mode and corner)\n")
    print(open(args.report).read(), end="")
    return 3 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

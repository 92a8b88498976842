#!/usr/bin/env python3
# ============================================================================
# ple_gate_report.py    Report of the clock gate hold checks
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

SHOWN_ERRORS = 12
GATE_CELL    = "sg13g2_slgcp_1"


def design_path(path):
    """Instance path inside the block, without the bench's hierarchy above dut."""
    index = path.find(".dut.")
    return path[index + 5:] if index >= 0 else path


def parse_fields(text):
    fields = {}
    for word in text.split():
        if "=" in word:
            key, value = word.split("=", 1)
            fields[key] = value
    return fields


# ============================================================================
# Simulation logs
# ============================================================================

def read_run(work, name, faults):
    """One run's verdict and gate lines; every missing part is a fault."""
    log = work / (name + ".log")
    run = {"name": name, "verdict": "missing", "errors": [], "gates": {}, "duty": {}, "figures": {}}
    if not log.exists():
        faults.append("%s: no simulation log" % name)
        return run
    text = log.read_text(errors="replace").splitlines()
    bench = "reset: PASS" if name == "reset" else "BENCH PASS"
    passed = any(line.startswith(bench) for line in text)
    failed = any(line.startswith("BENCH FAIL") or line.startswith("reset: FAIL") for line in text)
    summary = any(line.startswith("GATES ") for line in text)
    finished = (work / (name + ".ok")).exists()
    run["errors"] = [line for line in text if line.startswith("ERROR:") or "$error" in line]
    if passed and not failed:
        run["verdict"] = "pass"
    else:
        run["verdict"] = "fail"
        faults.append("%s: the bench did not print %s" % (name, bench))
    if not summary:
        faults.append("%s: no gate summary in the log" % name)
    if not finished:
        faults.append("%s: the simulator failed or did not finish" % name)
    if run["errors"]:
        faults.append("%s: %d error lines" % (name, len(run["errors"])))

    copies = [line.split() for line in text if line.startswith("COPY ")]
    if not copies:
        faults.append("%s: no copy of the block reported its resets" % name)
    for words in copies:
        if parse_fields(" ".join(words[2:])).get("known") != "1":
            faults.append("%s: %s never reached a known state, so unknown enables went unchecked"
                          % (name, design_path(words[1] + ".")))

    for line in text:
        if line.startswith("GATE "):
            head, _, registers = line.partition(" registers=")
            words = head.split()
            fields = parse_fields(" ".join(words[2:]))
            gate = {key: int(value) for key, value in fields.items()}
            gate["registers"] = registers.strip()
            path = design_path(words[1])
            previous = run["gates"].get(path)
            if previous:
                for key in ("closed", "faults", "unknown", "high", "cycles"):
                    previous[key] += gate[key]
                previous["present"] &= gate["present"]
                previous["checks"] = max(previous["checks"], gate["checks"])
            else:
                run["gates"][path] = gate
        found = re.match(r"FIGURE (storm_start_ns|storm_end_ns) (\d+)", line)
        if found:
            run["figures"][found.group(1)] = int(found.group(2))
        if line.startswith("DUTY "):
            words = line.split()
            totals = {}
            for word in words[3:]:
                path, high, cycles = word.rsplit(":", 2)
                totals[design_path(path)] = (int(high), int(cycles))
            run["duty"][int(words[1])] = totals
    return run


# ============================================================================
# Elaborated design
# ============================================================================

def register_bits(structure):
    """Each clock gate's path and the register bits that its gated clock drives."""
    module = structure["modules"][structure.get("top", "ple")]
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            gates[tuple(cell["connections"]["GCLK"])] = name.replace("\\", "").rpartition(".")[0]
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name.replace("\\", ""), index))
    behind = {path: set() for path in gates.values()}
    for cell in module["cells"].values():
        clock = tuple(cell["connections"].get("CLK", ()))
        if cell["type"].startswith("$") and clock in gates:
            behind[gates[clock]].update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    nets = {name.replace("\\", ""): net for name, net in module["netnames"].items()}
    return gates, behind, names, nets


def listed_bits(scope, registers, nets, faults, gate):
    """Bits named by a hold check's register list, NAME or NAME[HIGH:LOW]."""
    bits = set()
    for word in registers.split():
        name, _, width = word.rpartition(":")
        found = re.match(r"^(.*?)(\[(\d+):(\d+)\]|\[(\d+)\])?$", name)
        base = found.group(1)
        net = nets.get(scope + "." + base if scope else base)
        if net is None:
            faults.append("%s: %s is no signal of the design" % (gate, name))
            continue
        offset = net.get("offset", 0)
        if found.group(3) is not None:
            low, high = int(found.group(4)), int(found.group(3))
        elif found.group(5) is not None:
            low = high = int(found.group(5))
        else:
            low, high = offset, offset + len(net["bits"]) - 1
        chosen = net["bits"][low - offset:high - offset + 1]
        if len(chosen) != int(width):
            faults.append("%s: %s has %d bits, listed as %s" % (gate, name, len(chosen), width))
        bits.update(bit for bit in chosen if isinstance(bit, int))
    return bits


def describe(bits, names, scope):
    """Bits grouped under their shortest name inside the scope."""
    groups = {}
    for bit in bits:
        candidates = [entry for entry in names.get(bit, []) if entry[0].startswith(scope + ".")] or names.get(bit, [])
        name = min(candidates, key=lambda entry: len(entry[0]))[0] if candidates else "bit %d" % bit
        if name.startswith(scope + "."):
            name = name[len(scope) + 1:]
        groups[name] = groups.get(name, 0) + 1
    return ", ".join("%s (%d)" % (name, count) for name, count in sorted(groups.items()))


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Report of the clock gate hold checks")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--runs", required=True, nargs="+")
    parser.add_argument("--storm", default="step_storm")
    parser.add_argument("--structure", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    options = parser.parse_args()

    faults = []
    out = ["Clock gate hold checks", ""]

    # Runs
    runs = [read_run(options.work, name, faults) for name in options.runs]
    out.append("%-16s %-8s %6s %14s %12s" % ("Run", "Bench", "Gates", "Closed edges", "Hold faults"))
    for run in runs:
        out.append("%-16s %-8s %6d %14d %12d" % (run["name"], run["verdict"], len(run["gates"]),
                                                 sum(gate["closed"] for gate in run["gates"].values()),
                                                 sum(gate["faults"] for gate in run["gates"].values())))
    out.append("")

    # Gates over all runs
    total = {}
    for run in runs:
        for path, gate in run["gates"].items():
            entry = total.setdefault(path, {"closed": 0, "faults": 0, "unknown": 0, "present": 1, "checks": 0,
                                            "width": gate["width"], "registers": gate["registers"], "runs": 0})
            entry["closed"] += gate["closed"]
            entry["faults"] += gate["faults"]
            entry["unknown"] += gate["unknown"]
            entry["present"] &= gate["present"]
            entry["checks"] = max(entry["checks"], gate["checks"])
            entry["runs"] += 1
            if gate["registers"] != entry["registers"]:
                faults.append("%s: register lists differ between runs" % path)
    if not total:
        faults.append("no gate was reported by any run")

    # Elaborated design
    structure_faults = []
    if options.structure.exists():
        gates, behind, names, nets = register_bits(json.loads(options.structure.read_text()))
    else:
        gates, behind, names, nets = {}, {}, {}, {}
        faults.append("no elaborated design at %s" % options.structure)
    for path in sorted(set(behind) - set(total)):
        structure_faults.append("%s: a clock gate of the design that no run reported" % path)

    width = max([len(path) for path in total] + [40])
    out.append("%-*s %6s %5s %12s %7s %7s  %s" % (width, "Gate", "Checks", "Bits", "Closed edges", "Faults",
                                                 "Unknown", "Register bits against the design"))
    for path in sorted(total):
        gate = total[path]
        status = []
        if not gate["present"]:
            status.append("no gate instance")
        if gate["checks"] == 0:
            status.append("not named by any check")
        elif gate["checks"] > 1:
            status.append("%d checks" % gate["checks"])
        if gate["closed"] == 0:
            status.append("never checked closed")
        if gate["faults"]:
            status.append("%d hold faults" % gate["faults"])
        if gate["runs"] != len(runs):
            status.append("reported by %d of %d runs" % (gate["runs"], len(runs)))
        compared = "-"
        if path in behind:
            scope = path.rpartition(".")[0]
            listed = listed_bits(scope, gate["registers"], nets, structure_faults, path)
            missing = behind[path] - listed
            extra = listed - behind[path]
            if missing:
                structure_faults.append("%s: registers behind the gate that the check leaves out: %s"
                                        % (path, describe(missing, names, scope)))
            if extra:
                structure_faults.append("%s: listed bits that are no register behind the gate: %s"
                                        % (path, describe(extra, names, scope)))
            compared = "%d of %d" % (len(behind[path] & listed), len(behind[path]))
        elif gates:
            structure_faults.append("%s: no such clock gate in the elaborated design" % path)
        out.append("%-*s %6d %5d %12d %7d %7d  %s" % (width, path, gate["checks"], gate["width"], gate["closed"],
                                                      gate["faults"], gate["unknown"], compared))
        faults.extend("%s: %s" % (path, item) for item in status)
    faults.extend(structure_faults)
    out.append("")

    # Storm duty
    storm = next((run for run in runs if run["name"] == options.storm), None)
    if storm is None or set(storm["figures"]) != {"storm_start_ns", "storm_end_ns"}:
        faults.append("%s: no storm window" % options.storm)
    else:
        start_ns, end_ns = storm["figures"]["storm_start_ns"], storm["figures"]["storm_end_ns"]
        inside = sorted(time for time in storm["duty"] if start_ns <= time <= end_ns)
        if len(inside) < 2:
            faults.append("%s: fewer than two enable totals in the storm window" % options.storm)
        else:
            first, last = storm["duty"][inside[0]], storm["duty"][inside[-1]]
            out.append("Enable duty in the storm window, %d to %d ns (ticks at %d and %d ns)"
                       % (start_ns, end_ns, inside[0], inside[-1]))
            out.append("%-*s %12s %12s %8s" % (width, "Gate", "Enable high", "Cycles", "Duty"))
            for path in sorted(last):
                if path not in first:
                    faults.append("%s: no enable total at the window's start" % path)
                    continue
                high = last[path][0] - first[path][0]
                cycles = last[path][1] - first[path][1]
                duty = high / cycles if cycles else 0.0
                if cycles == 0:
                    faults.append("%s: no clock cycles in the storm window" % path)
                out.append("%-*s %12d %12d %7.1f%%" % (width, path, high, cycles, 100.0 * duty))
            out.append("")

    # Errors from the logs
    shown = [line for run in runs for line in run["errors"]][:SHOWN_ERRORS]
    if shown:
        out.append("First error lines")
        out.extend("  " + line for line in shown)
        out.append("")

    for fault in faults:
        out.append("fault: " + fault)
    if faults:
        out.append("gate_check: FAIL, %d faults over %d runs and %d gates" % (len(faults), len(runs), len(total)))
    else:
        out.append("gate_check: PASS, %d gates held over %d runs, %d closed edges checked"
                   % (len(total), len(runs), sum(gate["closed"] for gate in total.values())))
    options.report.parent.mkdir(parents=True, exist_ok=True)
    options.report.write_text("\n".join(out) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# sram_power.py    SRAM access energy, counted per access
# ============================================================================

import argparse
import csv
import re
import sys
import tomllib

READ = "MEN&!WEN&REN"
WRITE = "MEN&WEN&!REN"
PORT_PINS = ("CLK", "MEN", "WEN", "REN")


# ============================================================================
# Liberty
# ============================================================================

def block_at(text, start):
    """Body of the braced group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def access_energies(path):
    """Master name and its read and write energy in pJ, from port A's clock pin."""
    text = open(path).read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    pin = re.search(r"\bpin\s*\(\s*\"?A_CLK\"?\s*\)", text)
    if not cell or not pin:
        raise ValueError("%s has no cell with a pin A_CLK" % path)
    body = block_at(text, pin.end())
    energies = {}
    for power in re.finditer(r"internal_power\s*\(\s*\)", body):
        group = block_at(body, power.end())
        when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
        rise = re.search(r"rise_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE+]+)", group)
        if when and rise:
            energies[re.sub(r"\s|A_", "", when.group(1))] = float(rise.group(1))
    if READ not in energies or WRITE not in energies:
        raise ValueError("%s gives no clock energy of a read and a write" % path)
    units = re.search(r"internal_power\s+unit\s*:\s*\"([^\"]*)\"", text)
    if not units or not units.group(1).startswith("1e-12 * J"):
        raise ValueError("%s states its internal power in another unit than pJ" % path)
    return cell.group(1), {"read": energies[READ], "write": energies[WRITE]}


def read_energies(paths):
    table = {}
    for path in paths:
        master, energies = access_energies(path)
        table[master] = energies
    return table


# ============================================================================
# Step storm
# ============================================================================

def storm(options):
    """Macro power at the access rates of the step storm against the configuration."""
    energies = read_energies(options.liberty)
    config = tomllib.load(open(options.config, "rb"))
    configured = config.get("power", {}).get("macro_mw", {})

    figures = {}
    ticks = {}
    for line in open(options.log):
        found = re.match(r"FIGURE (storm_start_ns|storm_end_ns) (\d+)", line)
        if found:
            figures[found.group(1)] = int(found.group(2))
        if line.startswith("ACCESS "):
            fields = line.split()
            counts = {}
            for field in fields[3:]:
                name, reads, writes = field.rsplit(":", 2)
                counts[name] = (int(reads), int(writes))
            ticks[int(fields[1])] = (int(fields[2]), counts)
    if set(figures) != {"storm_start_ns", "storm_end_ns"}:
        raise ValueError("%s gives no storm window" % options.log)
    # Totals are printed at every tick, so the rates are taken over the ticks
    # that lie inside the storm window.
    inside = sorted(time for time in ticks if figures["storm_start_ns"] <= time <= figures["storm_end_ns"])
    if len(inside) < 2:
        raise ValueError("%s has fewer than two access totals in the storm window" % options.log)
    start, end = inside[0], inside[-1]
    cycles = ticks[end][0] - ticks[start][0]
    seconds = (end - start) * 1e-9

    masters = {instance: master for instance, (master, _) in macro_ports(options.netlist, list(energies)).items()}

    out = ["SRAM access power, step storm", ""]
    out.append("%-12s %d to %d ns, %d clock cycles, the ticks inside the storm window (%d to %d ns)"
               % ("window", start, end, cycles, figures["storm_start_ns"], figures["storm_end_ns"]))
    out.append("%-12s %s" % ("energies", ", ".join("%s read %.2f pJ, write %.2f pJ" % (master, value["read"], value["write"])
                                                  for master, value in sorted(energies.items()))))
    out.append("")
    header = "%-40s %8s %8s %10s %10s %9s" % ("Port", "Reads", "Writes", "Reads/cyc", "Writes/cyc", "mW")
    out.append(header)
    out.append("-" * len(header))
    instance_mw = {}
    for name in sorted(ticks[end][1]):
        reads = ticks[end][1][name][0] - ticks[start][1][name][0]
        writes = ticks[end][1][name][1] - ticks[start][1][name][1]
        instance = name.split("/")[0]
        if instance not in masters:
            raise ValueError("the port %s belongs to no macro of %s" % (name, options.netlist))
        energy = energies[masters[instance]]
        milliwatts = 1e-9 * (reads * energy["read"] + writes * energy["write"]) / seconds
        instance_mw[instance] = instance_mw.get(instance, 0.0) + milliwatts
        out.append("%-40s %8d %8d %10.4f %10.4f %9.4f" % (name, reads, writes, reads / cycles, writes / cycles, milliwatts))
    if set(instance_mw) != set(masters):
        raise ValueError("access totals cover %d of the %d macros" % (len(instance_mw), len(masters)))
    out.append("")

    faults = []
    header = "%-34s %9s %14s %12s" % ("Master", "Instances", "Highest (mW)", "macro_mw")
    out.append(header)
    out.append("-" * len(header))
    for master in sorted(set(masters.values())):
        highest = max(value for instance, value in instance_mw.items() if masters[instance] == master)
        given = configured.get(master)
        out.append("%-34s %9d %14.4f %12s" % (master, list(masters.values()).count(master), highest,
                                              "-" if given is None else "%.4f" % given))
        if given is None:
            faults.append("%s gives no macro_mw for %s" % (options.config, master))
        elif given < highest:
            faults.append("macro_mw of %s is %.4f mW, under the %.4f mW that the storm draws" % (master, given, highest))
    out.append("")
    for fault in faults:
        out.append("FAIL %s" % fault)
    out.append("sram_power: %s, storm total %.3f mW above the kit's views" % ("FAIL" if faults else "PASS",
                                                                             sum(instance_mw.values())))
    with open(options.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if faults else 0


# ============================================================================
# Scan shift
# ============================================================================

def macro_ports(netlist, names):
    """Macro instances of a netlist with the nets on each port's clock and enables."""
    text = open(netlist).read()
    found = {}
    pattern = re.compile(r"^\s*(%s)\s+(\\\S+|\w+)\s*\((.*?)\);" % "|".join(map(re.escape, names)), re.M | re.S)
    for match in pattern.finditer(text):
        master, instance, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        ports = {}
        for port in ("A", "B"):
            nets = {}
            for pin in PORT_PINS:
                connection = re.search(r"\.%s_%s\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)" % (port, pin), body)
                if connection:
                    nets[pin] = connection.group(1).strip().lstrip("\\")
            if len(nets) == len(PORT_PINS):
                ports[port] = nets
            elif nets:
                raise ValueError("%s port %s connects only %s" % (instance, port, ", ".join(sorted(nets))))
        if not ports:
            raise ValueError("%s has no port with clock and enables" % instance)
        found[instance] = (master, ports)
    return found


def constant(net):
    value = re.fullmatch(r"1'b([01])", net)
    return None if value is None else value.group(1)


def shift(options):
    """Clock edges of every macro port in each shift window by its enables, from the dump."""
    energies = read_energies(options.liberty)
    macros = macro_ports(options.netlist, list(energies))
    if len(macros) != options.macros:
        raise ValueError("%s holds %d macros, %d expected" % (options.netlist, len(macros), options.macros))
    windows = []
    for line in open(options.windows):
        fields = line.split()
        if len(fields) != 4 or fields[0] != "ACTIVITY":
            raise ValueError("unread window line: %s" % line.strip())
        windows.append((fields[1], float(fields[2]), float(fields[3])))

    wanted = {}
    for instance, (master, ports) in macros.items():
        for nets in ports.values():
            for net in nets.values():
                if constant(net) is None:
                    wanted[net] = None

    # Dump header
    stream = open(options.vcd)
    scale = None
    scope = []
    ids = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            found = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", line + next(stream) if len(words) < 3 else line)
            scale = int(found.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[found.group(2)]
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope == options.scope.split("."):
            name = words[4].lstrip("\\")
            if name in wanted and words[2] == "1":
                ids.setdefault(words[3], []).append(name)
                wanted[name] = words[3]
        elif words[0] == "$enddefinitions":
            break
    if scale is None:
        raise ValueError("%s gives no time scale" % options.vcd)
    missing = [net for net, code in wanted.items() if code is None]
    if missing:
        raise ValueError("%d macro nets are not in the dump, such as %s" % (len(missing), missing[0]))

    # Value changes, with the enables taken as they stand before each clock edge
    value = {code: "x" for code in ids}
    counts = {(pattern, instance, port): {} for pattern, _, _ in windows
              for instance, (_, ports) in macros.items() for port in ports}
    unknown = []
    clocks = {}
    for instance, (_, ports) in macros.items():
        for port, nets in ports.items():
            clocks.setdefault(wanted[nets["CLK"]], []).append((instance, port, nets))

    def level(net):
        fixed = constant(net)
        return fixed if fixed is not None else value[wanted[net]]

    def settle(time, changes):
        for code, new in changes:
            if code in clocks and value[code] == "0" and new == "1":
                for pattern, begin, finish in windows:
                    if begin <= time < finish:
                        for instance, port, nets in clocks[code]:
                            state = "".join(level(nets[pin]) for pin in ("MEN", "WEN", "REN"))
                            if not re.fullmatch(r"[01]{3}", state):
                                unknown.append((time, instance, port, state))
                            entry = counts[(pattern, instance, port)]
                            entry[state] = entry.get(state, 0) + 1
        for code, new in changes:
            value[code] = new

    last = max(finish for _, _, finish in windows)
    time = 0.0
    changes = []
    for line in stream:
        if line.startswith("#"):
            settle(time, changes)
            changes = []
            time = int(line[1:]) * scale
            if time > last:
                break
        elif line[0] in "01xzXZ" and line[1:].strip() in ids:
            changes.append((line[1:].strip(), line[0].lower()))
    else:
        settle(time, changes)

    status = 0
    for time, instance, port, state in unknown[:10]:
        print("sram_power: FAIL %s port %s has enables %s (MEN, WEN, REN) at the clock edge at %.1f ns"
              % (instance, port, state, time))
        status = 1

    # Each port's clock edges by the state of its enables (MEN, WEN, REN),
    # priced later at the view's clock pin energy of each state
    for pattern, begin, finish in windows:
        path = "%s/%s/macro_access.tsv" % (options.out, pattern)
        with open(path, "w") as table:
            table.write("instance\tmaster\tport\tedges\treads\twrites\tstates\tseconds\n")
            for (name, instance, port), states in sorted(counts.items()):
                if name != pattern:
                    continue
                edges = sum(states.values())
                reads = states.get("101", 0)
                writes = states.get("110", 0) + states.get("111", 0)
                listed = ",".join("%s:%d" % (state, count) for state, count in sorted(states.items()))
                table.write("%s\t%s\t%s\t%d\t%d\t%d\t%s\t%.9e\n" % (
                    instance, macros[instance][0], port, edges, reads, writes, listed, (finish - begin) * 1e-9))
                if edges == 0:
                    print("sram_power: FAIL %s port %s sees no clock edge in the %s window" % (instance, port, pattern))
                    status = 1
        print("sram_power: %s window, %s" % (pattern, path))
    return status


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    energies = commands.add_parser("energies", help="read and write energy of each master")
    energies.add_argument("--liberty", nargs="+", required=True, help="typical views of the macros")

    storm_options = commands.add_parser("storm", help="storm access power against the configuration")
    storm_options.add_argument("--log", required=True, help="log of the bank read check")
    storm_options.add_argument("--liberty", nargs="+", required=True, help="typical views of the macros")
    storm_options.add_argument("--netlist", required=True, help="netlist that names each macro's master")
    storm_options.add_argument("--config", required=True, help="sign-off configuration")
    storm_options.add_argument("--report", required=True)

    shift_options = commands.add_parser("shift", help="clock edges of every macro port by enable state")
    shift_options.add_argument("--netlist", required=True)
    shift_options.add_argument("--vcd", required=True)
    shift_options.add_argument("--scope", default="ple_scan_tb.dut")
    shift_options.add_argument("--windows", required=True)
    shift_options.add_argument("--liberty", nargs="+", required=True, help="typical views of the macros")
    shift_options.add_argument("--macros", type=int, default=16)
    shift_options.add_argument("--out", required=True, help="folder that holds one folder a window")

    options = parser.parse_args()
    try:
        if options.command == "energies":
            for master, value in sorted(read_energies(options.liberty).items()):
                print("%-34s read %8.4f pJ  write %8.4f pJ" % (master, value["read"], value["write"]))
            return 0
        if options.command == "storm":
            return storm(options)
        return shift(options)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print("sram_power: FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())

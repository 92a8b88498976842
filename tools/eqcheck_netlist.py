#!/usr/bin/env python3
# ============================================================================
# eqcheck_netlist.py    Copy a netlist without the named output ports
# ============================================================================
"""Turn output ports of the top module into plain wires, so that the copy
matches a reference from which the same ports were removed."""

import re
import sys


def strip_ports(text, top, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("eqcheck_netlist: no module %s" % top)
    end = text.index(");", start.end())
    header = text[start.end():end]
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) == len(names):
        sys.exit("eqcheck_netlist: %s has none of the ports %s" % (top, " ".join(ports)))
    text = text[:start.end()] + ",\n    ".join(kept) + text[end:]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, text, count=1, flags=re.M)
        if count != 1:
            sys.exit("eqcheck_netlist: no output declaration of %s" % port)
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: eqcheck_netlist.py NETLIST COPY TOP PORT...")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(strip_ports(text, top, ports))


if __name__ == "__main__":
    main()

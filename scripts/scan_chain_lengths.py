#!/usr/bin/env python3
# ============================================================================
# scan_chain_lengths.py    Chain lengths for the scan shift bench
# ============================================================================

import argparse
import re
import sys

CHAINS = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="scan chain report of the layout")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--args", required=True, help="plusarg file to write")
    options = parser.parse_args()

    # Chains
    lengths = {}
    faults = []
    for line in open(options.chains):
        found = re.match(r"chain\s+(\d+)\s+(\S+)\s+to\s+(\S+)\s+(\d+)\s+flops", line)
        if found:
            chain = int(found.group(1))
            if found.group(2) != "scan_in[%d]" % chain or found.group(3) != "scan_out[%d]" % chain:
                faults.append("chain %d runs from %s to %s" % (chain, found.group(2), found.group(3)))
            lengths[chain] = int(found.group(4))
        elif "FAIL" in line:
            faults.append(line.strip())
    if sorted(lengths) != list(range(CHAINS)):
        faults.append("the report lists chains %s, not 0 to %d" % (sorted(lengths), CHAINS - 1))

    # Every scan flop of the netlist must sit in a chain, so that the bench
    # shifts through all of them.
    flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", open(options.netlist).read(), re.M))
    total = sum(lengths.values())
    print("scan: %d chains of %s flops, %d scan flops in the netlist"
          % (len(lengths), "/".join(str(lengths[chain]) for chain in sorted(lengths)), flops))
    if flops == 0 or total != flops:
        faults.append("the chains hold %d flops and the netlist has %d" % (total, flops))

    if faults:
        for fault in faults:
            print("scan: FAIL %s" % fault)
        return 1

    with open(options.args, "w") as out:
        for chain in sorted(lengths):
            out.write("+chain%d=%d\n" % (chain, lengths[chain]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Top netlist with one rclk flop moved onto an mclk chain"""

# The top scan check was seen to fail on this netlist: the trace reports that
# chain 39 is clocked by mclk and rclk, and in the shift simulation, where
# rclk runs at another period than mclk, chain 39 never repeats its input.
#   python3 tests/cases/scan_chain_clock_mix.py --netlist build/phe_top/final/phe_top.v \
#     --cells build/checks/scan/cells.v --out build/checks/cases/phe_top_clock_mix.v
#   make top-scan-check TOP_SCAN_NETLIST=build/checks/cases/phe_top_clock_mix.v \
#     TOP_SCAN_BUILD=build/checks/cases/top_scan

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gate_netlist import CellModels, Netlist  # noqa: E402
from scan_chains import index_loads, trace  # noqa: E402


def scan_input(text, name):
    """Start, end and net of the scan input connection of one instance"""
    found = re.search(r"^\s*\S+\s+%s\s*\(" % re.escape(name), text, re.M)
    end = text.index(";", found.start())
    pin = re.search(r"\.SI\(([^)]*)\)", text[found.start():end])
    if pin is None:
        sys.exit("no scan input on %s" % name)
    return found.start() + pin.start(1), found.start() + pin.end(1), pin.group(1)


def main():
    parser = argparse.ArgumentParser(description="Moves one flop of a chain ahead of a flop of another chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="Verilog models of the cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--from-chain", type=int, default=40)
    parser.add_argument("--from-position", type=int, default=20)
    parser.add_argument("--to-chain", type=int, default=39)
    parser.add_argument("--to-position", type=int, default=500)
    args = parser.parse_args()

    # Find the moved flop, its successor and the flop it goes ahead of
    netlist = Netlist(args.netlist)
    models = CellModels([args.cells])
    loads = index_loads(netlist, models)
    source, _ = trace(netlist, models, loads, args.from_chain)
    target, _ = trace(netlist, models, loads, args.to_chain)
    moved = source[args.from_position]
    successor = source[args.from_position + 1]
    ahead = target[args.to_position]
    moved_output = netlist.instances[moved][1]["QN"]

    # Rewire the three scan inputs
    # The successor takes the net that fed the moved flop, and the flop ahead
    # takes the moved flop's output without the buffers that led on from it.
    text = open(args.netlist).read()
    moved_in = scan_input(text, moved)
    successor_in = scan_input(text, successor)
    ahead_in = scan_input(text, ahead)
    edits = sorted([(moved_in, ahead_in[2]), (successor_in, moved_in[2]), (ahead_in, moved_output)], reverse=True)
    for (start, end, _), net in edits:
        text = text[:start] + net + text[end:]
    open(args.out, "w").write(text)
    print("Moved %s from chain %d ahead of %s on chain %d: %s" %
          (moved, args.from_chain, ahead, args.to_chain, args.out))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Slice netlist with one scan connection cut"""

# The scan check was seen to fail on this netlist: the trace stops after the
# flop ahead of the cut ("chain 2: after ... the chain reaches nothing"), and
# in the shift simulation chain 2 never repeats its input.
#   python3 tests/cases/scan_chain_cut.py --netlist build/phe_slice/final/phe_slice.v \
#     --cells build/checks/scan/cells.v --out build/checks/cases/phe_slice_cut.v
#   make scan-check SCAN_NETLIST=build/checks/cases/phe_slice_cut.v

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gate_netlist import CellModels, Netlist  # noqa: E402
from scan_chains import index_loads, trace  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Ties the scan input of one flop low")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="Verilog models of the cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--position", type=int, default=500)
    args = parser.parse_args()

    # Find the flop at the position in the chain
    netlist = Netlist(args.netlist)
    models = CellModels([args.cells])
    flops, _ = trace(netlist, models, index_loads(netlist, models), args.chain)
    name = flops[args.position]

    # Tie its scan input low
    text = open(args.netlist).read()
    found = re.search(r"^\s*\S+\s+%s\s*\(" % re.escape(name), text, re.M)
    start = found.start()
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit("no scan input on %s" % name)
    open(args.out, "w").write(text[:start] + statement + text[end:])
    print("Cut chain %d at flop %d, %s: %s" % (args.chain, args.position, name, args.out))


if __name__ == "__main__":
    main()

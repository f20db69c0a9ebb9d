#!/usr/bin/env python3
"""Copy of the top-level bench whose order run leaves out the demands held by snoops"""

# make steer-faults-broken runs make steer-faults with this copy and passes only if it
# fails: without the two sequences of demands held in steering only by snoops (their
# exact response cycle, and a demand behind sixteen snoops that must miss), the order
# run passes on both steering faults of tests/cases/steer_faults.py.

import argparse
import os
import sys

BENCH = "tb/phe_top_tb.sv"
CALLS = "    snoops_then_demand_timing();\n    snoop_waves_then_demand();\n"


def main():
    parser = argparse.ArgumentParser(description="Copies the bench without the held-demand sequences")
    parser.add_argument("--out", required=True, help="file to write")
    args = parser.parse_args()
    text = open(BENCH).read()
    if text.count(CALLS) != 1:
        sys.exit("calls of the held-demand sequences not found once in %s" % BENCH)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    open(args.out, "w").write(text.replace(CALLS, ""))
    print("bench without the held-demand sequences: %s" % args.out)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""RTL copies with one-line faults in the steering's ordering tables"""

# The order run of the top-level bench must fail on every copy (make steer-faults):
#   kept_leaves  the snoop that a demand head waits for is not seen leaving, so a
#                demand held by snoops goes one or two cycles after the last of them
#   stays_and    a snoop slot is taken as staying only when it is both kept and
#                shifted, which never happens, so every row of the ordering tables
#                clears one cycle after it is written and a demand overtakes snoops

import argparse
import json
import os
import shutil
import sys

STEER = "rtl/top/phe_steer.sv"
FAULTS = {
    "kept_leaves": (STEER,
                    "        kept_leaves = kept_leaves | (dmd_row[2*lane][2*other] & snp_pop[other]);\n",
                    "        ;\n"),
    "stays_and": (STEER,
                  "        snp_stays = snp_slot_kept[snoop] | snp_slot_shifted[snoop];\n",
                  "        snp_stays = snp_slot_kept[snoop] & snp_slot_shifted[snoop];\n"),
}


def main():
    parser = argparse.ArgumentParser(description="Copies the RTL with one steering fault")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for name in json.load(open("design.json"))["files"]:
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(name, target)

    name, old, new = FAULTS[args.fault]
    target = os.path.join(args.out, name)
    text = open(target).read()
    if text.count(old) != 1:
        sys.exit("line to change not found once in %s: %r" % (name, old))
    open(target, "w").write(text.replace(old, new))
    print("RTL with steering fault %s: %s" % (args.fault, args.out))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""RTL copy with the register port's power-on clear of release 1.2"""

# The power-on sweep fails on this copy (make power-on-sweep-broken): the front
# end's reset enters mclk from the output of the rclk reset synchronizer, as in
# release 1.2, and no access waits for it, so with mrst_n released first the two
# resets need not overlap in mclk and the acknowledge level is not cleared.

import argparse
import json
import os
import shutil
import sys

EDITS = [
    ("rtl/top/phe_top.sv", "    .rrst_n_async    (rrst_n),\n", "    .rrst_n_async    (rclk_reset_n),\n"),
    ("rtl/top/phe_regs.sv", "  assign access = request_synced & ~ack_level & mrst_n & ~front_wait;\n",
     "  assign access = request_synced & ~ack_level & mrst_n;\n"),
    ("rtl/top/phe_regs.sv", "    end else if (front_wait) begin\n      ack_level <= 1'b0;\n", ""),
]


def main():
    parser = argparse.ArgumentParser(description="Copies the RTL with release 1.2's power-on clear")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for name in json.load(open("design.json"))["files"]:
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(name, target)

    for name, old, new in EDITS:
        target = os.path.join(args.out, name)
        text = open(target).read()
        if text.count(old) != 1:
            sys.exit("line to change not found once in %s: %r" % (name, old))
        open(target, "w").write(text.replace(old, new))
    print("RTL with release 1.2's power-on clear: %s" % args.out)


if __name__ == "__main__":
    main()

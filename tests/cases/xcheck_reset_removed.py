#!/usr/bin/env python3
"""RTL copy without one reset"""

# The four-state check was seen to fail on this copy: with the reset of the
# return merge's reservation count taken out, the count stays unknown, so no
# return grant is ever known and ret_valid and ret_last are X from reset on.
#   python3 tests/cases/xcheck_reset_removed.py --out build/checks/cases/no_reset
#   make xcheck XCHECK_ROOT=build/checks/cases/no_reset

import argparse
import json
import os
import shutil
import sys

FILE = "rtl/top/phe_return_merge.sv"
RESET_LINE = "      reserved <= 3'd0;\n"


def main():
    parser = argparse.ArgumentParser(description="Copies the RTL with the reset of one register removed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Copy every design file
    for name in json.load(open("design.json"))["files"]:
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(name, target)

    # Remove one reset assignment
    target = os.path.join(args.out, FILE)
    text = open(target).read()
    if text.count(RESET_LINE) != 1:
        sys.exit("reset of the reservation count not found in %s" % FILE)
    open(target, "w").write(text.replace(RESET_LINE, ""))
    print("RTL without the reset of the reservation count: %s" % args.out)


if __name__ == "__main__":
    main()

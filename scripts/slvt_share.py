#!/usr/bin/env python3
"""SLVT share check"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist, open_text  # noqa: E402

# Standard cells of the kit end in their flavour; anything else is a macro or
# a hardened block. Tap, fill and decap cells carry no logic, so they are left
# out of the count along with the macros.
CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_def(path):
    text = open_text(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS in %s" % path)
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_of_netlist(path):
    return [master for master, _ in Netlist(path).instances.values()]


def count(path):
    masters = masters_of_def(path) if re.search(r"\.def(\.gz)?$", path) else masters_of_netlist(path)
    counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0, "physical": 0, "macros": {}}
    for master in masters:
        match = CELL.search(master)
        if not match:
            counts["macros"][master] = counts["macros"].get(master, 0) + 1
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        else:
            counts[match.group(1)] += 1
    return counts


def newest(candidates):
    present = [path for path in candidates if os.path.isfile(path)]
    if not present:
        return None
    return max(present, key=os.path.getmtime)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in netlists or DEF files")
    parser.add_argument("--level", action="append", nargs="+", metavar=("NAME", "FILE"), required=True,
                        help="a level and its candidate netlists or DEF files; the newest is read")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    faults = []
    levels = {}
    for name, *candidates in args.level:
        # Find the level's newest netlist
        path = newest(candidates)
        if path is None:
            faults.append("%s: no netlist, looked for %s" % (name, " ".join(candidates) or "nothing"))
            continue
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
        print("%s: reading %s (%s)" % (name, path, stamp))

        # Count cells by flavour
        try:
            counts = count(path)
        except (OSError, ValueError) as error:
            faults.append("%s: %s" % (name, error))
            continue
        cells = counts["L"] + counts["R"] + counts["SL"] + counts["SRAM"]
        if cells == 0:
            faults.append("%s: no standard cells in %s" % (name, path))
            continue
        levels[name] = counts
        share = 100.0 * counts["SL"] / cells
        macros = ", ".join("%d %s" % (number, master) for master, number in sorted(counts["macros"].items()))
        print("%s: %d cells (LVT %d, RVT %d, SLVT %d), SLVT %.1f%%; left out: %d tap, fill and decap, macros %s" %
              (name, cells, counts["L"], counts["R"], counts["SL"], share, counts["physical"], macros or "none"))
        if share > args.limit_pct:
            faults.append("%s: SLVT share %.1f%% above %.0f%%" % (name, share, args.limit_pct))

    # Whole block: each hardened level counted once per instance in the others
    if len(levels) > 1:
        total = {"cells": 0, "SL": 0}
        for name, counts in levels.items():
            copies = 1
            for other in levels.values():
                copies = max(copies, other["macros"].get(name, 0))
            cells = counts["L"] + counts["R"] + counts["SL"] + counts["SRAM"]
            total["cells"] += copies * cells
            total["SL"] += copies * counts["SL"]
        share = 100.0 * total["SL"] / total["cells"]
        print("block: %d cells, SLVT %.1f%%" % (total["cells"], share))
        if share > args.limit_pct:
            faults.append("block: SLVT share %.1f%% above %.0f%%" % (share, args.limit_pct))

    for fault in faults:
        print("FAULT %s" % fault)
    if faults or not levels:
        print("SLVT CHECK FAIL")
        return 1
    print("SLVT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Bump feed points of the top's supply mesh"""

import argparse
import re
import sys


def read_straps(def_path, layer):
    """Return {net: [(x0, y0, x1, y1)]} of the special wires on one layer, in microns."""
    straps = {}
    units = None
    net = None
    inside = False
    with open(def_path) as lines:
        for line in lines:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                net = found.group(1)
                continue
            found = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+ SHAPE STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                              r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
            if found and found.group(1) == layer:
                width = int(found.group(2))
                x0, y0 = int(found.group(3)), int(found.group(4))
                x1 = x0 if found.group(5) == "*" else int(found.group(5))
                y1 = y0 if found.group(6) == "*" else int(found.group(6))
                half = width / 2
                box = (min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                       max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0))
                straps.setdefault(net, []).append(tuple(value / units for value in box))
    if units is None:
        sys.exit(f"bump_sources: no UNITS line in {def_path}")
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--size", type=float, default=20.0, help="pad width in um")
    parser.add_argument("--step", type=float, default=2.0, help="distance between feed points along a strap")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()
    if args.step <= 0 or args.step > args.size:
        sys.exit(f"bump_sources: --step {args.step} must lie between 0 and the pad width {args.size}")

    straps = read_straps(args.def_path, args.layer)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"bump_sources: no {args.layer} stripes of {net} in {args.def_path}")

    # Collect the feed points bump by bump
    # VDD and VSS alternate like a checkerboard. A bump feeds every strap of its net whose centre line lies
    # under the pad, and a bump with no strap of its net under it (over the notch) is left out.
    points = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    columns = int(args.die[0] // args.pitch + (1 if args.die[0] % args.pitch >= args.pitch / 2 else 0))
    rows = int(args.die[1] // args.pitch + (1 if args.die[1] % args.pitch >= args.pitch / 2 else 0))
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = (column + 0.5) * args.pitch
            y = (row + 0.5) * args.pitch
            covered = set()
            for x0, y0, x1, y1 in straps[net]:
                centre = (x0 + x1) / 2
                if abs(centre - x) > args.size / 2 or not y0 <= y <= y1:
                    continue
                # feed points along the strap under the pad, clipped to the strap's ends
                count = int(round(args.size / args.step))
                for index in range(count + 1):
                    along = y - args.size / 2 + index * args.size / count
                    if y0 <= along <= y1:
                        covered.add((round(centre, 4), round(along, 4)))
            if not covered:
                continue
            bumps[net] += 1
            points[net].extend(sorted(covered))

    # Write the table
    print(f"# {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps of {args.size:g} um on a {args.pitch:g} um grid, "
          f"{len(points['VDD'])} and {len(points['VSS'])} feed points {args.step:g} um apart along the straps, "
          f"written by scripts/bump_sources.py")
    print("[power]")
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{args.layer}", {x:.2f}, {y:.2f}]' for x, y in points[net])
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Top abstract with its L outline

Takes the layout tool's abstract of the top, which obstructs the die's whole rectangle on every layer,
and writes the abstract that integration uses: the L (the die less the notch) obstructed on the device
layers and M1 to M7, the notch free on every layer, and M8 and M9 left to the supply pins. The notch is
read from the routed DEF, as the routing blockage that covers every metal layer.
"""

import argparse
import re
import sys

OBSTRUCTED = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "M1", "M2", "M3", "M4", "M5", "M6", "M7"]
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    print(f"TOP LEF OUTLINE FAIL: {message}")
    sys.exit(1)


def read_notch(def_path):
    """Return the notch (x0, y0, x1, y1) in microns: the blockage rectangle found on every metal layer."""
    units = None
    layers = {}
    inside = False
    with open(def_path) as lines:
        for line in lines:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("BLOCKAGES"):
                inside = True
                continue
            if line.startswith("END BLOCKAGES"):
                break
            if not inside:
                continue
            found = re.match(r"\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if found:
                layers.setdefault(found.group(1), set()).add(tuple(int(value) for value in found.groups()[1:]))
            elif re.match(r"\s*- PLACEMENT", line):
                continue
            elif line.strip():
                fail(f"unread blockage line in {def_path}: {line.strip()}")
    if units is None:
        fail(f"no units in {def_path}")
    common = None
    for metal in METALS:
        boxes = layers.get(metal, set())
        common = boxes if common is None else common & boxes
    if not common or len(common) != 1:
        fail(f"expected one blockage on every metal layer in {def_path}, found {sorted(common or [])}")
    return tuple(value / units for value in common.pop())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the layout tool's abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as source:
        text = source.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction:
        fail(f"no OBS section in {args.lef}")
    layers = re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M)
    missing = [layer for layer in OBSTRUCTED if layer not in layers]
    if missing:
        fail(f"the abstract obstructs no {', '.join(missing)}")

    # Split the L into two rectangles: the part beside the notch and the full-width part above it
    x0, y0, x1, y1 = read_notch(args.def_path)
    if (y0, x1) != (0.0, width) or not 0 < x0 < width or not 0 < y1 < height:
        fail(f"the notch ({x0}, {y0}) to ({x1}, {y1}) is not the die's south-east corner")
    pieces = [(0.0, 0.0, x0, y1), (0.0, y1, width, height)]
    lines = ["  OBS"]
    for layer in OBSTRUCTED:
        lines.append(f"    LAYER {layer} ;")
        for piece in pieces:
            lines.append("     RECT  {:g} {:g} {:g} {:g} ;".format(*piece))
    lines.append("  END")
    text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]

    with open(args.out, "w") as out:
        out.write(text)
    print(f"top_lef_outline: notch ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um left free; "
          f"{len(OBSTRUCTED)} layers obstructed over the L, M8 and M9 left to the supply pins")


if __name__ == "__main__":
    main()

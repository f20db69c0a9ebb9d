#!/usr/bin/env python3
"""Decap cells under signal wires"""
import argparse
import bisect
import collections
import re
import sys

STRIP = 270  # row height in DEF units (1000 per um): wires are binned by horizontal strips of one row
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(DECAP\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def widths_from_lefs(lefs):
    """{master: (width, height)} in DEF units, for decap cells."""
    sizes, master = {}, None
    for lef in lefs:
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master and master.startswith("DECAP"):
                    sizes[master] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def read(def_path, layers, half_widths, nets=None):
    decaps, strips = [], collections.defaultdict(list)
    section, wires, net, seen = None, 0, None, set()
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, _ = found.groups()
                    decaps.append((name, master, int(x), int(y)))
            elif section == "nets":
                words = line.split()
                if not words:
                    continue
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    seen.add(net)
                    continue
                if nets is not None and net not in nets:
                    continue
                if words[0] in ("+", "NEW"):
                    if words[0] == "+":
                        if words[1] != "ROUTED":
                            continue
                        words = words[1:]
                    layer = words[1]
                    if layer not in layers:
                        continue
                    rest = " ".join(words[2:])
                    points = POINT.findall(rest)
                    if not points:
                        raise ValueError(f"unread routing line: {line.strip()}")
                    half = half_widths[layer]
                    x0, y0 = int(points[0][0]), int(points[0][1])
                    if "RECT" in rest:
                        box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
                        if not box:
                            raise ValueError(f"unread routing line: {line.strip()}")
                        dx1, dy1, dx2, dy2 = map(int, box.groups())
                        rect = (x0 + dx1, y0 + dy1, x0 + dx2, y0 + dy2)
                    elif len(points) >= 2:
                        x1 = x0 if points[1][0] == "*" else int(points[1][0])
                        y1 = y0 if points[1][1] == "*" else int(points[1][1])
                        rect = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                    else:
                        continue  # a via alone: its pad is no wider than the wire
                    wires += 1
                    for strip in range(rect[1] // STRIP, (rect[3] - 1) // STRIP + 1):
                        strips[strip].append(rect)
    if nets is not None and nets - seen:
        raise ValueError(f"{len(nets - seen)} listed nets are not in the DEF, such as {sorted(nets - seen)[0]}")
    return decaps, strips, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF with the decap cells' sizes")
    parser.add_argument("--nets", help="only the wires of the nets listed in this file count")
    parser.add_argument("--layers", default="M1,M2")
    args = parser.parse_args()
    layers = args.layers.split(",")
    half_widths = {layer: 9 for layer in layers}  # ASAP7 M1 and M2 wires are 18 nm wide
    sizes = widths_from_lefs(args.lef)
    nets = None
    if args.nets:
        with open(args.nets) as handle:
            nets = {line.strip().replace("\\", "") for line in handle if line.strip()}
    try:
        decaps, strips, wires = read(args.def_path, layers, half_widths, nets)
    except ValueError as error:
        sys.exit(f"decap_clearance: {error}")
    if not decaps:
        sys.exit(f"decap_clearance: no decap cell in {args.def_path}")
    if not wires and nets is None:
        sys.exit(f"decap_clearance: no routed wire on {args.layers} in {args.def_path}")
    index = {}
    for strip, rects in strips.items():
        rects.sort()
        index[strip] = ([rect[0] for rect in rects], rects, max(rect[2] - rect[0] for rect in rects))
    # List the decap cells under a wire
    # A wire on M1 or M2 over a decap cell couples to the cell's own M1 shapes, which the layout's timing did
    # not have before the fill. The finishing stage puts plain fillers in place of the cells listed.
    listed = []
    for name, master, x, y in decaps:
        if master not in sizes:
            sys.exit(f"decap_clearance: no size for {master} in the LEFs given")
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        under = False
        for strip in range(box[1] // STRIP, (box[3] - 1) // STRIP + 1):
            if strip not in index:
                continue
            starts, rects, widest = index[strip]
            low = bisect.bisect_left(starts, box[0] - widest)
            high = bisect.bisect_right(starts, box[2])
            if any(r[0] < box[2] and r[2] > box[0] and r[1] < box[3] and r[3] > box[1] for r in rects[low:high]):
                under = True
                break
        if under:
            listed.append(name)
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in listed))
    which = f"of {len(nets)} listed nets " if nets is not None else ""
    print(f"decap_clearance: {len(decaps)} decap cells, {wires} wire shapes {which}on {args.layers}; {len(listed)} decap cells under them")


if __name__ == "__main__":
    main()

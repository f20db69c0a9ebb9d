#!/usr/bin/env python3
"""Pin table of the top's hand-off LEF, by edge of the L."""

import argparse
import re
import sys
from collections import defaultdict

EDGES = ("north", "east", "notch north", "notch west", "south", "west")
TOLERANCE = 0.001
REACH = 1.0


def fail(message):
    print(f"TOP PIN TABLE FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    """Return (width, height, pins, obstructions on M1) from the top's LEF."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            section = "pin"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            section = None
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs" and layer == "M1":
                obstructions.append(box)
    if size is None:
        fail(f"no SIZE in {path}")
    if not pins:
        fail(f"no PIN in {path}")
    return size, pins, obstructions


def find_notch(size, obstructions):
    """The notch is the south-east corner that the M1 obstructions leave free."""
    width, height = size
    low = [box for box in obstructions if abs(box[1]) < TOLERANCE]
    if len(low) != 1 or low[0][2] >= width - TOLERANCE:
        fail("the M1 obstructions do not leave a notch at the south-east corner")
    return low[0][2], low[0][3]


def edge_of(box, size, notch):
    width, height = size
    notch_x, notch_y = notch
    x0, y0, x1, y1 = box
    if abs(y1 - height) < TOLERANCE:
        return "north", (x0 + x1) / 2
    if abs(x1 - width) < TOLERANCE and y0 >= notch_y - TOLERANCE:
        return "east", (y0 + y1) / 2
    # The notch pins stand a short gap inside the notch's edges
    if notch_y - TOLERANCE <= y0 <= notch_y + REACH and x0 >= notch_x - TOLERANCE:
        return "notch north", (x0 + x1) / 2
    if notch_x - REACH <= x1 <= notch_x + TOLERANCE and y1 <= notch_y + TOLERANCE:
        return "notch west", (y0 + y1) / 2
    if abs(y0) < TOLERANCE:
        return "south", (x0 + x1) / 2
    if abs(x0) < TOLERANCE:
        return "west", (y0 + y1) / 2
    return None, None


def group_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bits(indices):
    if indices == [None]:
        return "1"
    return f"{len(indices)} ({max(indices)}:{min(indices)})" if len(indices) > 1 else f"1 ([{indices[0]}])"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="run whose LEF this is, for the table's title line")
    args = parser.parse_args()

    # Read the pins and the notch
    size, pins, obstructions = read_lef(args.lef)
    notch = find_notch(size, obstructions)
    print(f"top_pin_table: {len(pins)} pins, die {size[0]:g} x {size[1]:g} um, notch from ({notch[0]:g}, 0)")

    # Place each signal pin on an edge
    groups = defaultdict(lambda: {"indices": [], "layers": set(), "positions": [], "direction": None})
    supply = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supply[name] = pin
            continue
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        found = {edge_of(box, size, notch) for _, box in pin["shapes"]}
        edges = {edge for edge, _ in found}
        if None in edges or len(edges) != 1:
            fail(f"pin {name} is not on exactly one edge of the L")
        edge = edges.pop()
        base, index = group_of(name)
        group = groups[(base, edge)]
        group["indices"].append(index)
        group["layers"].update(layer for layer, _ in pin["shapes"])
        group["positions"].extend(position for _, position in found)
        if group["direction"] not in (None, pin["direction"]):
            fail(f"bus {base} mixes directions")
        group["direction"] = pin["direction"]
    if not supply:
        fail("no supply pins")

    # Write the table
    lines = [
        f".. Generated by scripts/top_pin_table.py from the top's LEF of run {args.run} (make pin-table).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 24 12 12 14 16 22",
        "",
        "   * - Port",
        "     - Direction",
        "     - Bits",
        "     - Edge",
        "     - Layers",
        "     - Span along the edge (um)",
    ]
    order = {edge: number for number, edge in enumerate(EDGES)}
    for (base, edge), group in sorted(groups.items(), key=lambda item: (order[item[0][1]], min(item[1]["positions"]),
                                                                       item[0][0])):
        indices = sorted(group["indices"], key=lambda index: -1 if index is None else index)
        lines += [
            f"   * - ``{base}``",
            f"     - {group['direction'].lower()}",
            f"     - {bits(indices)}",
            f"     - {edge}",
            f"     - {', '.join(sorted(group['layers']))}",
            f"     - {min(group['positions']):.1f} to {max(group['positions']):.1f}",
        ]
    for name, pin in sorted(supply.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        lines += [
            f"   * - ``{name}``",
            f"     - {pin['use'].lower()}",
            "     - 1",
            "     - mesh over the L",
            f"     - {', '.join(layers)}",
            f"     - {len(pin['shapes'])} straps",
        ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"top_pin_table: {len(groups)} rows by port and edge, {len(supply)} supply pins: {args.out}")


if __name__ == "__main__":
    main()

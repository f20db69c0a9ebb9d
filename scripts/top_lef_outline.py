#!/usr/bin/env python3
"""Top abstract with its L outline"""

import argparse
import re
import sys

OBSTRUCTED = ["LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP", "M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
CLOCKS = ["mclk", "rclk"]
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


def layer_spacing(tech_lef):
    """Return {layer: minimum spacing} from the technology LEF."""
    spacing = {}
    layer = None
    with open(tech_lef) as lines:
        for line in lines:
            found = re.match(r"^LAYER (\S+)", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"^\s*SPACING ([\d.]+) ;", line)
            if found and layer and layer not in spacing:
                spacing[layer] = float(found.group(1))
    return spacing


def signal_pins(text):
    """Return [(name, layer, box)] of the signal pins of an abstract."""
    shapes = []
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = found.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((found.group(1), layer, tuple(float(value) for value in words[1:5])))
    return shapes


def notch_channels(shapes, notch, spacing, reach):
    """Channels {layer: [box]} from the pins within reach of the notch's west or north edge to that edge."""
    x0, _, _, y1 = notch
    channels = {}
    for name, layer, (left, bottom, right, top) in shapes:
        gap = spacing.get(layer)
        if x0 - reach <= right < x0 and top <= y1:
            box = (right, bottom - gap, x0, top + gap)
        elif y1 < bottom <= y1 + reach and left >= x0:
            box = (left - gap, y1, right + gap, bottom)
        else:
            continue
        if gap is None:
            fail(f"no spacing of {layer} in the technology LEF, for the channel of pin {name}")
        channels.setdefault(layer, []).append(box)
    return channels


def subtract(piece, holes):
    """Cover piece less the holes with rectangles, in vertical slabs."""
    x0, y0, x1, y1 = piece
    holes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes
             if a < x1 and c > x0 and b < y1 and d > y0]
    cuts = sorted({x0, x1} | {value for hole in holes for value in (hole[0], hole[2])})
    boxes = []
    for left, right in zip(cuts, cuts[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left)
        bottom = y0
        for low, high in spans:
            if low > bottom:
                boxes.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < y1:
            boxes.append((left, bottom, right, y1))
    return boxes


def supply_on_top(text):
    """Keep the supply pins' shapes on M8 and M9 only, where the die's grid joins the block."""
    def trim(found):
        lines = []
        keep = True
        for line in found.group(0).splitlines(keepends=True):
            words = line.split()
            if words[:1] == ["LAYER"]:
                keep = words[1] in SUPPLY_LAYERS
            elif words[:1] != ["RECT"]:
                keep = True
            if keep:
                lines.append(line)
        return "".join(lines)
    return re.sub(r"^  PIN (\S+)\n(?:(?!^  END \1\n).)*?USE (?:POWER|GROUND).*?^  END \1\n", trim, text,
                  flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the layout tool's abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--reach", type=float, default=1.0, help="distance from the notch within which a pin "
                        "gets a channel, in um")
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

    # Obstruct the L, not the notch
    # The layout tool's abstract obstructs the die's whole rectangle on every layer. The notch is the routing
    # blockage that covers every metal layer of the routed DEF. The L is the part beside the notch and the
    # full-width part above it.
    x0, y0, x1, y1 = read_notch(args.def_path)
    if (y0, x1) != (0.0, width) or not 0 < x0 < width or not 0 < y1 < height:
        fail(f"the notch ({x0}, {y0}) to ({x1}, {y1}) is not the die's south-east corner")
    pieces = [(0.0, 0.0, x0, y1), (0.0, y1, width, height)]

    # Open a channel from each notch pin to the notch's edge
    # The notch pins stand a short gap inside its edges, under the obstruction, so each pin's layer gets a
    # channel to the edge, as wide as the pin and the layer's spacing on each side.
    channels = notch_channels(signal_pins(text), (x0, y0, x1, y1), layer_spacing(args.tech_lef), args.reach)
    lines = ["  OBS"]
    for layer in OBSTRUCTED:
        lines.append(f"    LAYER {layer} ;")
        for piece in pieces:
            for box in subtract(piece, channels.get(layer, [])):
                lines.append("     RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in box) + " ;")
    lines.append("  END")
    text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]

    # Keep the supply pins on M8 and M9
    text = supply_on_top(text)

    # Mark the clock ports
    for clock in CLOCKS:
        text, count = re.subn(rf"^(  PIN {clock}\n(?:    DIRECTION \S+ ;\n)?    USE )SIGNAL ;", r"\1CLOCK ;", text,
                              flags=re.M)
        if count != 1:
            fail(f"no signal pin {clock} to mark as a clock")

    with open(args.out, "w") as out:
        out.write(text)
    print(f"top_lef_outline: notch ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um left free; "
          f"{len(OBSTRUCTED)} layers obstructed over the L, M8 and M9 left to the supply pins; channels to the "
          f"notch: {', '.join(f'{len(boxes)} on {layer}' for layer, boxes in sorted(channels.items())) or 'none'}")


if __name__ == "__main__":
    main()

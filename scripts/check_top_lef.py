#!/usr/bin/env python3
"""Top abstract against the routed DEF"""

import argparse
import re
import sys

ORIENTATIONS = {"N"}
PIN_NETS = {}
SUPPLY_PINS = set()
SUPPLY_LAYERS = ("M8", "M9")


def fail(message):
    print(f"TOP LEF CHECK FAIL: {message}")
    sys.exit(1)


def rounded(box):
    return tuple(round(value, 4) for value in box)


def read_def(path):
    """Return (units, die box, {pin: set of (layer, box)}, notch box) from a DEF, in microns."""
    units = None
    die = None
    pins = {}
    blockages = {}
    section = None
    pin = None
    shapes = []
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if found:
                    units = int(found.group(1))
            if text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) != 4:
                    fail(f"unread die area in {path}: {text}")
                die = numbers
            if re.match(r"PINS \d+ ;", text):
                section = "pins"
                continue
            if re.match(r"BLOCKAGES \d+ ;", text):
                section = "blockages"
                continue
            if text.startswith("END PINS") or text.startswith("END BLOCKAGES"):
                section = None
                continue
            if section == "pins":
                found = re.match(r"- (\S+) \+ NET (\S+)", text)
                if found:
                    pin = found.group(1).replace("\\", "")
                    PIN_NETS[pin] = found.group(2).replace("\\", "")
                    if re.search(r"\+ USE (POWER|GROUND)", text):
                        SUPPLY_PINS.add(pin)
                    pins[pin] = set()
                    shapes = []
                    continue
                found = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    shapes.append((found.group(1), [int(value) for value in found.groups()[1:]]))
                    continue
                found = re.match(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if found:
                    if found.group(4) not in ORIENTATIONS:
                        fail(f"pin {pin} has orientation {found.group(4)}, which the check does not read")
                    x, y = int(found.group(2)), int(found.group(3))
                    for layer, (x0, y0, x1, y1) in shapes:
                        pins[pin].add((layer, rounded(((x + x0) / units, (y + y0) / units,
                                                        (x + x1) / units, (y + y1) / units))))
                    shapes = []
                    continue
                if text in ("+ PORT", ";") or text.startswith("+ SPECIAL") or text.startswith("+ DIRECTION"):
                    continue
                fail(f"unread pin line in {path}: {text}")
            if section == "blockages":
                found = re.match(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                if found:
                    blockages.setdefault(found.group(1), set()).add(tuple(int(v) for v in found.groups()[1:]))
    if units is None or die is None or not pins:
        fail(f"no units, die area or pins in {path}")
    common = None
    for layer in ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]:
        boxes = blockages.get(layer, set())
        common = boxes if common is None else common & boxes
    if not common or len(common) != 1:
        fail(f"no notch blockage on every metal layer in {path}")
    notch = tuple(value / units for value in common.pop())
    return units, tuple(value / units for value in die), pins, notch


def read_lef(path):
    """Return (size, {pin: set of (layer, box)}, {layer: [box]}) of the one macro in a LEF."""
    pins = {}
    obstructions = {}
    size = None
    pin = None
    layer = None
    in_port = False
    in_obstruction = False
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            found = re.match(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
            if found:
                size = (float(found.group(1)), float(found.group(2)))
                continue
            found = re.match(r"PIN (\S+)$", text)
            if found:
                pin = found.group(1)
                pins[pin] = set()
                continue
            if pin and text == "PORT":
                in_port = True
                continue
            if text == "OBS":
                in_obstruction = True
                continue
            found = re.match(r"LAYER (\S+) ;", text)
            if found and (in_port or in_obstruction):
                layer = found.group(1)
                continue
            found = re.match(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", text)
            if found:
                box = rounded(tuple(float(value) for value in found.groups()))
                if in_port:
                    pins[pin].add((layer, box))
                elif in_obstruction:
                    obstructions.setdefault(layer, []).append(box)
                else:
                    fail(f"a RECT outside a port or obstruction in {path}")
                continue
            if text == "END":
                in_port = False
                in_obstruction = False
                continue
            if pin and text == f"END {pin}":
                pin = None
                continue
    if size is None or not pins:
        fail(f"no SIZE or pins in {path}")
    return size, pins, obstructions


def layer_rules(tech_lef):
    """Return {layer: (width, spacing)} from the technology LEF."""
    rules = {}
    layer = None
    width = None
    with open(tech_lef) as lines:
        for line in lines:
            found = re.match(r"^LAYER (\S+)", line)
            if found:
                layer, width = found.group(1), None
                continue
            found = re.match(r"^\s*WIDTH ([\d.]+) ;", line)
            if found and layer:
                width = float(found.group(1))
            found = re.match(r"^\s*SPACING ([\d.]+) ;", line)
            if found and layer and width is not None and layer not in rules:
                rules[layer] = (width, float(found.group(1)))
    if not rules:
        fail(f"no layer widths and spacings in {tech_lef}")
    return rules


def channel_of(box, die, notch, spacing):
    """The channel from a pin off the outline to the notch's west or north edge, or None on the outline."""
    left, bottom, right, top = box
    width, height = die[2], die[3]
    x0, _, _, y1 = notch
    if left <= 0 or bottom <= 0 or right >= width or top >= height:
        return None
    if (abs(right - x0) < 1e-6 and top <= y1) or (abs(bottom - y1) < 1e-6 and left >= x0):
        return None
    if right < x0 and top <= y1:
        return (right, bottom - spacing, x0, top + spacing)
    if bottom > y1 and left >= x0:
        return (left - spacing, y1, right + spacing, bottom)
    return "stranded"


def routed_shapes(path, layers, units, rules):
    """Return {layer: [(net, box)]} of the wires and vias of every net on the given layers, in microns."""
    shapes = {layer: [] for layer in layers}
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if re.match(r"(SPECIAL)?NETS \d+ ;", text):
                section = "nets"
                continue
            if text.startswith("END NETS") or text.startswith("END SPECIALNETS"):
                section = None
                continue
            if section != "nets":
                continue
            found = re.match(r"- (\S+)", text)
            if found:
                net = found.group(1).replace("\\", "")
            found = re.search(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (M\d)\s+(\d+\s+)?(.*)", text)
            if not found or found.group(1) not in layers:
                continue
            layer = found.group(1)
            width = int(found.group(2)) / units if found.group(2) else rules[layer][0]
            rest = found.group(3)
            points = []
            previous = (None, None)
            for x, y in point.findall(rest):
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                points.append((x, y))
                previous = (x, y)
            if not points:
                fail(f"unread route line in {path}: {text}")
            half = width / 2
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
            if rect:
                x, y = points[0]
                a, b, c, d = (int(value) / units for value in rect.groups())
                shapes[layer].append((net, (x + a, y + b, x + c, y + d)))
            elif len(points) == 1:
                x, y = points[0]
                reach = rules[layer][0]
                shapes[layer].append((net, (x - reach, y - reach, x + reach, y + reach)))
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                shapes[layer].append((net, (min(xa, xb) - half, min(ya, yb) - half,
                                            max(xa, xb) + half, max(ya, yb) + half)))
    return shapes


def overlaps(a, b, margin=0.0):
    """Whether two boxes share more than a margin in both directions."""
    return a[0] + margin < b[2] and b[0] + margin < a[2] and a[1] + margin < b[3] and b[1] + margin < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    units, die, def_pins, notch = read_def(args.def_path)
    rules = layer_rules(args.tech_lef)
    size, lef_pins, obstructions = read_lef(args.lef)
    faults = []
    if die[:2] != (0.0, 0.0) or rounded(die[2:]) != rounded(size):
        faults.append(f"outline {size} against the die area {die}")
    for name in sorted(set(def_pins) ^ set(lef_pins)):
        faults.append(f"pin {name} only in the {'DEF' if name in def_pins else 'LEF'}")
    # Compare the supply pins on M8 and M9 alone, where the die's grid joins the block
    if not SUPPLY_PINS:
        faults.append("no supply pin in the DEF")
    for name in SUPPLY_PINS:
        def_pins[name] = {shape for shape in def_pins[name] if shape[0] in SUPPLY_LAYERS}
        below = sorted({layer for layer, _ in lef_pins.get(name, set()) if layer not in SUPPLY_LAYERS})
        if below:
            faults.append(f"supply pin {name} has shapes on {', '.join(below)} in the LEF")
    moved = [name for name in sorted(set(def_pins) & set(lef_pins)) if def_pins[name] != lef_pins[name]]
    for name in moved[:10]:
        faults.append(f"pin {name}: DEF {sorted(def_pins[name])[:2]} against LEF {sorted(lef_pins[name])[:2]}")
    if len(moved) > 10:
        faults.append(f"and {len(moved) - 10} more pins with other shapes")
    for layer, boxes in sorted(obstructions.items()):
        if layer in ("M8", "M9"):
            faults.append(f"an obstruction on {layer}, which carries only the supply pins")
        for box in boxes:
            if overlaps(box, notch):
                faults.append(f"an obstruction on {layer} over the notch: {box}")
    # Check the channels from the pins off the outline to the notch
    # The notch pins stand a short gap inside the notch's edges. Each needs a channel on its layer, as wide
    # as the pin and the layer's spacing each side, free of obstructions and of other nets' metal. A via is
    # taken as a square of twice the layer's width around its point.
    channels = []
    for name, shapes in sorted(lef_pins.items()):
        for layer, box in shapes:
            if layer in ("M8", "M9"):
                continue
            if layer not in rules:
                faults.append(f"pin {name} on {layer}, which has no width and spacing in the technology LEF")
                continue
            channel = channel_of(box, die, notch, rules[layer][1])
            if channel == "stranded":
                faults.append(f"pin {name} on {layer} at {box} is neither on the outline nor beside the notch")
            elif channel:
                channels.append((name, layer, channel))
                blocked = [obstruction for obstruction in obstructions.get(layer, [])
                           if overlaps(obstruction, channel, 0.0005)]
                if blocked:
                    faults.append(f"pin {name}: an obstruction on {layer} in its channel to the notch: {blocked[0]}")
    if channels:
        routed = routed_shapes(args.def_path, {layer for _, layer, _ in channels}, units, rules)
        for name, layer, channel in channels:
            others = [net for net, box in routed[layer] if net != PIN_NETS.get(name) and overlaps(box, channel, 0.0005)]
            if others:
                faults.append(f"pin {name}: wires of {sorted(set(others))[:3]} on {layer} in its channel to the notch")
        print(f"channels from pins to the notch: {len(channels)}, against "
              f"{sum(len(value) for value in routed.values())} routed shapes on {', '.join(sorted(routed))}")
    shapes = sum(len(value) for value in lef_pins.values())
    print(f"top LEF: {size[0]:g} x {size[1]:g} um, {len(lef_pins)} pins with {shapes} shapes, "
          f"obstructions on {len(obstructions)} layers, notch ({notch[0]:g}, {notch[1]:g}) to "
          f"({notch[2]:g}, {notch[3]:g}) um")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        fail(f"{len(faults)} differences from {args.def_path}")
    print("TOP LEF CHECK PASS")


if __name__ == "__main__":
    main()

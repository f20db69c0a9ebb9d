#!/usr/bin/env python3
"""Top abstract against the routed DEF

Reads the top's hand-off LEF back and compares it with the routed DEF: the outline against the die area,
every pin's shapes against the DEF's pin shapes, and the obstructions against the notch, which must stay
free on every layer, and against M8 and M9, which carry only the supply pins. Prints PASS or FAIL.
"""

import argparse
import re
import sys

ORIENTATIONS = {"N"}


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
                found = re.match(r"- (\S+) \+ NET", text)
                if found:
                    pin = found.group(1).replace("\\", "")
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


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    _, die, def_pins, notch = read_def(args.def_path)
    size, lef_pins, obstructions = read_lef(args.lef)
    faults = []
    if die[:2] != (0.0, 0.0) or rounded(die[2:]) != rounded(size):
        faults.append(f"outline {size} against the die area {die}")
    for name in sorted(set(def_pins) ^ set(lef_pins)):
        faults.append(f"pin {name} only in the {'DEF' if name in def_pins else 'LEF'}")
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

#!/usr/bin/env python3
"""Slice floorplan and scan check"""

import argparse
import re
import sys


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    rows = [tuple(int(value) for value in row) for row in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    design["rows"] = rows
    design["components"] = {}
    for entry in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        else:
            name, master = entry.split()[1:3]
            design["components"][name] = (master, None, None, None)
    design["pins"] = {}
    for entry in statements(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        supply = re.search(r"\+ USE (POWER|GROUND)", entry) is not None
        top = int(place.group(2)) + int(layer.group(2)) if place and layer else None
        design["pins"][name] = (layer.group(1) if layer else None, top, supply)
    design["nets"] = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        head = entry.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    design["special_layers"] = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD) (M\d+)", text)) | set(
        re.findall(r"NEW (M\d+)", text))
    return design


def main():
    parser = argparse.ArgumentParser(description="Holds a placed slice to its floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    faults = []

    def fail(message):
        faults.append(message)
        print("FAIL " + message)

    def passed(message):
        print("ok   " + message)

    # Core from rows
    print("Checking %s" % args.def_file)
    if not design["rows"]:
        fail("no rows")
        return 1
    core_left = min(row[0] for row in design["rows"])
    core_bottom = min(row[1] for row in design["rows"])
    core_right = max(row[0] + row[2] * row[4] for row in design["rows"])
    core_top = max(row[1] for row in design["rows"]) + round(sizes["asap7sc7p5t"][1] * units)
    core_area = (core_right - core_left) * (core_top - core_bottom) / units ** 2

    # Check utilization
    unplaced = [name for name, item in design["components"].items() if item[1] is None]
    if unplaced:
        fail("%d instances are not placed, such as %s" % (len(unplaced), unplaced[0]))
    unknown = sorted({item[0] for item in design["components"].values() if item[0] not in sizes})
    if unknown:
        fail("no size for masters %s" % " ".join(unknown[:5]))
    used = sum(sizes[item[0]][0] * sizes[item[0]][1] for item in design["components"].values() if item[0] in sizes)
    utilization = used / core_area
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    message = "utilization %.1f%% against %.0f%% +/- %.0f" % (100 * utilization, 100 * target, 100 * tolerance)
    if abs(utilization - target) > tolerance:
        fail(message)
    else:
        passed(message)

    # Find macros
    def macros_of(master):
        return sorted((name, item) for name, item in design["components"].items() if item[0] == master)

    def box(item):
        width, height = sizes[item[0]]
        if item[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (item[1], item[2], item[1] + round(width * units), item[2] + round(height * units))

    lines = macros_of(settings["line_master"])
    histories = macros_of(settings["history_master"])
    trackers = macros_of(settings["tracker_master"])
    if len(lines) != 2 or len(histories) != 1 or len(trackers) != 1:
        fail("expected 2 line, 1 history and 1 tracker macro, found %d, %d and %d"
             % (len(lines), len(histories), len(trackers)))
        return 1
    site = round(0.054 * units)
    middle_y = (core_bottom + core_top) / 2
    middle_x = (core_left + core_right) / 2

    # Check line macros: west and east edges, south half, pins facing the centre
    west, east = sorted(lines, key=lambda entry: entry[1][1])
    west_box = box(west[1])
    east_box = box(east[1])
    if west_box[0] != core_left or west[1][3] != "FN":
        fail("west line macro %s at x %d, %s; wanted the west core edge, mirrored (FN)"
             % (west[0], west_box[0], west[1][3]))
    else:
        passed("west line macro %s on the west edge, pins facing east" % west[0])
    if core_right - east_box[2] >= site or east[1][3] != "N":
        fail("east line macro %s ends %d from the east core edge, %s; wanted the east edge, unmirrored (N)"
             % (east[0], core_right - east_box[2], east[1][3]))
    else:
        passed("east line macro %s on the east edge, pins facing west" % east[0])
    for name, item in lines:
        centre = (box(item)[1] + box(item)[3]) / 2
        if centre >= middle_y:
            fail("line macro %s lies in the north half" % name)
        else:
            passed("line macro %s in the south half" % name)

    # Check history and tracker: south edge
    for name, item in histories + trackers:
        if box(item)[1] != core_bottom or item[3] not in ("N", "FN"):
            fail("macro %s at y %d, %s; wanted the south core edge, upright" % (name, box(item)[1], item[3]))
        else:
            passed("macro %s on the south edge" % name)

    # Check macros lie inside the core and apart
    macros = lines + histories + trackers
    for index, (name, item) in enumerate(macros):
        left, bottom, right, top = box(item)
        if left < core_left or bottom < core_bottom or right > core_right or top > core_top:
            fail("macro %s leaves the core" % name)
        for other, other_item in macros[index + 1:]:
            other_box = box(other_item)
            if left < other_box[2] and other_box[0] < right and bottom < other_box[3] and other_box[1] < top:
                fail("macros %s and %s overlap" % (name, other))

    # Check keep-outs around macros
    halo_x = round(float(settings["macro_halo_x"]) * units)
    halo_y = round(float(settings["macro_halo_y"]) * units)
    intruders = []
    for name, item in design["components"].items():
        if item[1] is None or item[0] not in sizes or any(item[0] == macro[1][0] for macro in macros):
            continue
        left, bottom, right, top = box(item)
        for macro, macro_item in macros:
            zone = box(macro_item)
            if left < zone[2] + halo_x and zone[0] - halo_x < right and bottom < zone[3] + halo_y and zone[1] - halo_y < top:
                intruders.append((name, macro))
    if intruders:
        fail("%d cells inside macro keep-outs, such as %s by %s" % (len(intruders), *intruders[0]))
    else:
        passed("no cell inside the macro keep-outs (%.2f by %.2f um)"
               % (halo_x / units, halo_y / units))

    # Check pins: signals on one edge and layer, supplies on the top layer
    die_top = design["die"][3]
    layer = settings["pin_layer"]
    signals = {name: pin for name, pin in design["pins"].items() if not pin[2]}
    stray = [name for name, (pin_layer, place, supply) in signals.items()
             if place != die_top or pin_layer != layer]
    if stray:
        fail("%d of %d signal pins are off the north edge or off %s, such as %s"
             % (len(stray), len(signals), layer, stray[0]))
    else:
        passed("all %d signal pins on the north edge on %s" % (len(signals), layer))
    supplies = {name: pin for name, pin in design["pins"].items() if pin[2]}
    if sorted(supplies) != ["VDD", "VSS"] or any(pin[0] != settings["supply_pin_layer"] for pin in supplies.values()):
        fail("supply pins %s, wanted VDD and VSS on %s" % (sorted(supplies), settings["supply_pin_layer"]))
    else:
        passed("supply pins VDD and VSS on %s" % settings["supply_pin_layer"])

    # Check routing layers
    top_layer = int(settings["max_routing_layer"].lstrip("M"))
    supply_layer = int(settings["supply_pin_layer"].lstrip("M"))
    high = sorted(name for name in design["special_layers"] | {pin[0] for pin in design["pins"].values() if pin[0]}
                  if int(name.lstrip("M")) > top_layer)
    if top_layer != 6 or supply_layer > 6 or high:
        fail("layers above M6: routing to M%d, supply pins on M%d, shapes on %s"
             % (top_layer, supply_layer, " ".join(high) or "none"))
    else:
        passed("routing, supply and pins on M1 to M6")

    # Trace scan chains from scan_in to scan_out
    pins_of_net = design["nets"]
    net_of_pin = {}
    for net, pins in pins_of_net.items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net

    # Follow a chain net through repeaters to the next scan input
    def next_in_chain(net):
        nets = [net]
        following = []
        for current in nets:
            if ("PIN", "scan_out[%d]" % chain) in pins_of_net[current]:
                return [], current
            for inst, pin in pins_of_net[current]:
                master = design["components"].get(inst, ("",))[0]
                if pin == "SI":
                    following.append(inst)
                elif pin == "A" and master.startswith(("BUF", "INV")) and len(nets) < 16:
                    if (inst, "Y") in net_of_pin:
                        nets.append(net_of_pin[(inst, "Y")])
        return following, None

    scan_flops = {name for name, item in design["components"].items() if item[0].startswith("SDFH")}
    chains = int(settings["scan_chains"])
    seen = set()
    lengths = []
    broken = 0
    for chain in range(chains):
        net = net_of_pin.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        while net is not None:
            if ("PIN", "scan_out[%d]" % chain) in pins_of_net[net]:
                break
            following, net = next_in_chain(net)
            if len(following) != 1 or following[0] in seen:
                break
            inst = following[0]
            seen.add(inst)
            length += 1
            net = net_of_pin.get((inst, "QN"))
        ends = net is not None and ("PIN", "scan_out[%d]" % chain) in pins_of_net[net]
        lengths.append(length)
        if not ends or length == 0:
            broken += 1
            fail("chain %d stops after %d flops before scan_out[%d]" % (chain, length, chain))
    missing = scan_flops - seen
    if missing:
        fail("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    if max(lengths) - min(lengths) > 1:
        fail("chain lengths %s differ by more than one" % "/".join(map(str, lengths)))
    elif not broken and not missing:
        passed("%d chains of %s flops hold all %d scan flops" % (chains, "/".join(map(str, lengths)), len(scan_flops)))

    print("%s: %d faults" % ("FAIL" if faults else "PASS", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

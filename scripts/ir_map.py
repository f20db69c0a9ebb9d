#!/usr/bin/env python3
"""IR map of the top and slice"""

import argparse
import hashlib
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

RAILS = ("VDD", "VSS")
LEVELS = ("slice", "top")
REPORT_KEYS = {
    "Net": "net",
    "Corner": "corner",
    "Total power": "power_w",
    "Supply voltage": "supply_v",
    "Worstcase voltage": "worst_v",
    "Average voltage": "average_v",
    "Average IR drop": "average_drop_v",
    "Worstcase IR drop": "worst_drop_v",
    "Percentage drop": "drop_pct",
}
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
PIXEL_UM = 0.5


class CheckError(Exception):
    pass


def read_figures(path):
    """Read a level's figures; a line of an unknown kind is an error."""
    if not path.is_file():
        raise CheckError(f"no figures {path} (the run stopped early)")
    figures = {"slice_power": {}, "sources": {}, "source_layer": {}, "blocked": [], "block": {}}
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind in ("level", "analysed_activity"):
                figures[kind] = fields[1]
            elif kind == "scale":
                figures[kind] = float(fields[1])
            elif kind == "powered_instances":
                figures[kind] = int(fields[1])
            elif kind == "scaled_power":
                figures["scaled_cells_mw"], figures["scaled_macros_mw"] = float(fields[1]), float(fields[2])
            elif kind == "die":
                figures["die"] = tuple(float(value) for value in fields[1:5])
            elif kind == "slice_power" and len(fields) == 5:
                figures["slice_power"][fields[1]] = tuple(float(value) for value in fields[2:5])
            elif kind == "sources":
                figures["sources"][fields[1]] = int(fields[2])
            elif kind == "source_layer":
                figures["source_layer"][fields[1]] = fields[2]
            elif kind == "blocked":
                figures["blocked"].append(tuple(float(value) for value in fields[2:6]))
            elif kind == "block":
                figures["block"][fields[1]] = (tuple(float(value) for value in fields[2:6]), fields[6])
            elif kind == "complete" and len(fields) == 1:
                complete = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    if not complete:
        raise CheckError(f"{path} is incomplete (the run stopped early)")
    return figures


def read_ratios(path):
    """Read the full-load figures of the power ratios: standard cells and the slices' macros."""
    if not path.is_file():
        raise CheckError(f"no full-load figure: no power ratios {path}")
    text = path.read_text()
    slices = re.search(r"^workload\s+slices\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*$", text, re.M)
    top = re.search(r"^workload\s+top\s+(\S+)\s", text, re.M)
    if not slices or not top:
        raise CheckError(f"no full-load figure in the power ratios {path}")
    try:
        return float(slices[1]) + float(top[1]), float(slices[2])
    except ValueError:
        raise CheckError(f"unparsed full-load figure in the power ratios {path}")


def read_signoff(path, layout):
    """Read sign-off's power of one level; its report must be of the same layout."""
    if not path.is_file():
        raise CheckError(f"no full-load figure: no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
        power = float(report["figures"]["power_mw"])
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"no full-load figure in the sign-off report {path}")
    names = [name for name in inputs if Path(name).name == layout.name]
    if len(names) != 1:
        raise CheckError(f"the sign-off report {path} names no single {layout.name}")
    digest = hashlib.sha256()
    with layout.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if inputs[names[0]] != digest.hexdigest():
        raise CheckError(f"the sign-off report {path} is of another layout than {layout}")
    return power


def read_log(path):
    """Read the tool's IR reports from a log; errors and unparsed report lines fail."""
    if not path.is_file():
        raise CheckError(f"no log {path}")
    reports = {}
    report = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("[ERROR") or line.startswith("Error:") or line.startswith("tool exit"):
            raise CheckError(f"{path}:{number}: {line.strip()}")
        if line.startswith("########## IR report"):
            report = {}
            continue
        if report is None:
            continue
        if line.startswith("######"):
            if set(report) != set(REPORT_KEYS.values()):
                raise CheckError(f"{path}:{number}: IR report without {set(REPORT_KEYS.values()) - set(report)}")
            reports[report["net"]] = report
            report = None
            continue
        match = re.match(r"^([A-Za-z ]+?)\s*:\s*(\S+)(?:\s+(W|V|%))?\s*$", line)
        if not match or match.group(1) not in REPORT_KEYS:
            raise CheckError(f"{path}:{number}: unparsed report line '{line}'")
        key = REPORT_KEYS[match.group(1)]
        value = match.group(2)
        if key not in ("net", "corner"):
            try:
                value = float(value)
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed value in '{line}'")
        report[key] = value
    if report is not None:
        raise CheckError(f"{path}: IR report cut off")
    for rail in RAILS:
        if rail not in reports:
            raise CheckError(f"{path}: no IR report for {rail}")
    return reports


def read_voltages(path):
    """Read the voltage of every instance pin: names, x, y, volts."""
    if not path.is_file():
        raise CheckError(f"no voltage file {path}")
    with path.open() as stream:
        header = stream.readline().strip()
        if header != VOLTAGE_HEADER:
            raise CheckError(f"{path}: unexpected header '{header}'")
        names, xs, ys, volts = [], [], [], []
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                x, y, volt = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
            names.append(fields[0])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not names:
        raise CheckError(f"{path} has no instance pins")
    return numpy.array(names, dtype=object), numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_sources(path):
    """Read a source file: x, y, size, volts per line."""
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        try:
            x, y, size, _ = (float(value) for value in line.split(","))
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        rows.append((x, y, size))
    return rows


def drop_of(volts, rail, vdd):
    """Drop in volts: below the supply on VDD, above ground on VSS."""
    return vdd - volts if rail == "VDD" else volts


def place_in_parent(xs, ys, size, box, orient):
    """Move slice coordinates into the top by the instance's box and orientation."""
    width, height = size
    x0, y0 = box[0], box[1]
    if orient == "R0":
        return x0 + xs, y0 + ys
    if orient == "MX":
        return x0 + xs, y0 + (height - ys)
    if orient == "MY":
        return x0 + (width - xs), y0 + ys
    if orient == "R180":
        return x0 + (width - xs), y0 + (height - ys)
    raise CheckError(f"orientation {orient} of a slice is not handled")


def colour(values):
    """Blue through green and yellow to red over 0..1; above 1 magenta."""
    stops = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
    red = numpy.interp(values, stops, [0, 0, 0, 255, 255])
    green = numpy.interp(values, stops, [0, 160, 220, 220, 0])
    blue = numpy.interp(values, stops, [160, 255, 0, 0, 0])
    rgb = numpy.stack([red, green, blue], axis=-1).astype(numpy.uint8)
    rgb[values > 1.0] = (255, 0, 255)
    return rgb


def write_png(path, rgb):
    """Write an 8-bit RGB image without an imaging library."""
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                     + chunk(b"IEND", b""))


def draw_map(path, die, points, blocked, bumps, full_scale):
    """Draw the worst drop in each pixel, the blocked notch, the bumps and a colour bar."""
    columns = int(round((die[2] - die[0]) / PIXEL_UM))
    rows = int(round((die[3] - die[1]) / PIXEL_UM))
    grid = numpy.full((rows, columns), numpy.nan)
    for xs, ys, drops in points:
        column = numpy.clip(((xs - die[0]) / PIXEL_UM).astype(int), 0, columns - 1)
        row = numpy.clip(((die[3] - ys) / PIXEL_UM).astype(int), 0, rows - 1)
        flat = numpy.full(rows * columns, -numpy.inf)
        numpy.maximum.at(flat, row * columns + column, drops)
        flat = flat.reshape(rows, columns)
        grid = numpy.where(numpy.isfinite(flat), numpy.fmax(grid, flat), grid)

    # Fill the gaps between pins from their neighbours
    for _ in range(6):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with numpy.errstate(all="ignore"):
            nearby = numpy.nanmax(numpy.where(numpy.isnan(around), -numpy.inf, around), axis=0)
        grid = numpy.where(numpy.isnan(grid) & numpy.isfinite(nearby), nearby, grid)

    image = numpy.full((rows, columns, 3), 96, dtype=numpy.uint8)
    known = ~numpy.isnan(grid)
    image[known] = colour(grid[known] / full_scale)
    for x0, y0, x1, y1 in blocked:
        image[int((die[3] - y1) / PIXEL_UM):int((die[3] - y0) / PIXEL_UM),
              int((x0 - die[0]) / PIXEL_UM):int((x1 - die[0]) / PIXEL_UM)] = 255
    for x, y, _ in bumps:
        column = int((x - die[0]) / PIXEL_UM)
        row = int((die[3] - y) / PIXEL_UM)
        image[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4] = 0

    # Colour bar from zero at the bottom to the full scale at the top
    bar = numpy.full((rows, 60, 3), 255, dtype=numpy.uint8)
    levels = numpy.linspace(1.0, 0.0, rows)[:, None].repeat(30, axis=1)
    bar[:, 20:50] = colour(levels)
    for quarter in range(5):
        row = min(int(quarter * (rows - 1) / 4), rows - 1)
        bar[max(row - 1, 0):row + 2, 10:20] = 0
    write_png(path, numpy.concatenate([image, bar], axis=1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--vdd", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--top-limits", type=Path, required=True)
    parser.add_argument("--slice-limits", type=Path, required=True)
    parser.add_argument("--ratios", type=Path, required=True)
    parser.add_argument("--top-signoff", type=Path, required=True)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--slice-signoff", type=Path, required=True)
    parser.add_argument("--slice-def", type=Path, required=True)
    arguments = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    failures = []
    try:
        # Read both runs
        figures = {level: read_figures(arguments.run / f"{level}.figures") for level in LEVELS}
        reports = {level: read_log(arguments.run / f"{level}.log") for level in LEVELS}
        shares = {}
        for level, path in (("top", arguments.top_limits), ("slice", arguments.slice_limits)):
            shares[level] = tomllib.loads(path.read_text())["limits"]["ir_drop_pct"] * arguments.scale

        # Check sources and currents
        for level in LEVELS:
            for rail in RAILS:
                if figures[level]["sources"].get(rail, 0) <= 0:
                    raise CheckError(f"{level} {rail} has no sources")
                if reports[level][rail]["power_w"] <= 0:
                    raise CheckError(f"{level} {rail} draws no current")
            if figures[level]["scaled_cells_mw"] <= 0 or figures[level]["powered_instances"] <= 0:
                raise CheckError(f"{level} cells draw no current")
            expected_w = (figures[level]["scaled_cells_mw"] + figures[level]["scaled_macros_mw"]) * 1e-3
            for rail in RAILS:
                if abs(reports[level][rail]["power_w"] - expected_w) > 0.01 * expected_w:
                    raise CheckError(f"{level} {rail} solved for {reports[level][rail]['power_w'] * 1e3:.3f} mW, "
                                     f"not the {expected_w * 1e3:.3f} mW that was set")
        slice_power = figures["slice"]["slice_power"]
        if len(slice_power) != 8 or min(cells for cells, _, _ in slice_power.values()) <= 0:
            raise CheckError(f"full-load power of {len(slice_power)} slices, or a slice with no cell power")
        if set(figures["top"]["block"]) != set(slice_power):
            raise CheckError("the top's slices and the measured slices differ")

        # Check the full load against the power ratios and sign-off
        top_cells = figures["top"]["scaled_cells_mw"] / arguments.scale
        cells = top_cells + sum(power[0] for power in slice_power.values())
        liberty = sum(power[1] for power in slice_power.values())
        added = sum(power[2] for power in slice_power.values())
        full = cells + liberty + added
        analysed = sum(slice_power[figures["slice"]["analysed_activity"]])
        ratio_cells, ratio_liberty = read_ratios(arguments.ratios)
        for name, own, theirs in (("standard cells", cells, ratio_cells),
                                  ("macros' Liberty power", liberty, ratio_liberty)):
            if abs(own - theirs) > 0.01 * theirs:
                raise CheckError(f"{name} at full load come to {own:.3f} mW, not the power ratios' {theirs:.3f} mW")
        signoff_top = read_signoff(arguments.top_signoff, arguments.top_def)
        signoff_slice = read_signoff(arguments.slice_signoff, arguments.slice_def)

        say(f"IR map at {arguments.scale:g} times full load, {arguments.vdd * 1e3:.0f} mV supply, "
            f"limit {arguments.limit_pct:g}% per rail")
        say()
        say("Power at full load (mW)")
        say(f"  {'slice':<10} {'cells':>8} {'SRAM':>8} {'SRAM':>8} {'total':>8}")
        say(f"  {'':<10} {'':>8} {'Liberty':>8} {'estimate':>8}")
        for name, (slice_cells, slice_liberty, slice_added) in sorted(slice_power.items()):
            say(f"  {name:<10} {slice_cells:8.3f} {slice_liberty:8.3f} {slice_added:8.3f} "
                f"{slice_cells + slice_liberty + slice_added:8.3f}")
        say(f"  top cells: {top_cells:.3f}")
        say(f"  full load: {full:.3f} (standard cells {cells:.3f}, SRAM Liberty {liberty:.3f}, "
            f"SRAM estimates {added:.3f})")
        say(f"  power ratios: standard cells {ratio_cells:.3f}, SRAM Liberty {ratio_liberty:.3f}")
        say(f"  sign-off: top {signoff_top:.3f}, slice {signoff_slice:.3f}; "
            f"here top {full:.3f}, slice {analysed:.3f} ({figures['slice']['analysed_activity']})")
        for level, own, theirs in (("top", full, signoff_top), ("slice", analysed, signoff_slice)):
            if own < theirs:
                failures.append(f"the {level}'s full load {own:.3f} mW is below sign-off's {theirs:.3f} mW")
        say(f"  scaled load of the top: {figures['top']['scaled_cells_mw']:.3f} cells, "
            f"{figures['top']['scaled_macros_mw']:.3f} slices")
        say(f"  scaled load of the slice ({figures['slice']['analysed_activity']}): "
            f"{figures['slice']['scaled_cells_mw']:.3f} cells, {figures['slice']['scaled_macros_mw']:.3f} macros")
        say()
        say("Sources")
        for rail in RAILS:
            say(f"  {rail}: top {figures['top']['sources'][rail]} bumps on "
                f"{figures['top']['source_layer'][rail]}, slice {figures['slice']['sources'][rail]} points on its pins")
        say()

        slice_die = figures["slice"]["die"]
        slice_size = (slice_die[2] - slice_die[0], slice_die[3] - slice_die[1])
        limit_v = arguments.limit_pct / 100 * arguments.vdd
        arguments.out.mkdir(parents=True, exist_ok=True)
        for rail in RAILS:
            say(f"{rail}")

            # Each level alone
            names, xs, ys, volts = read_voltages(arguments.run / f"top.{rail}.voltage.csv")
            top_drops = drop_of(volts, rail, arguments.vdd)
            worst = int(numpy.argmax(top_drops))
            top_worst = max(reports["top"][rail]["worst_drop_v"], float(top_drops[worst]))
            say(f"  top    {top_worst * 1e3:6.2f} mV {top_worst / arguments.vdd * 100:5.2f}%  share "
                f"{shares['top']:.2f}%  at {names[worst]} ({xs[worst]:.1f}, {ys[worst]:.1f})")
            slice_names, slice_xs, slice_ys, slice_volts = read_voltages(arguments.run / f"slice.{rail}.voltage.csv")
            slice_drops = drop_of(slice_volts, rail, arguments.vdd)
            slice_worst_index = int(numpy.argmax(slice_drops))
            slice_worst = max(reports["slice"][rail]["worst_drop_v"], float(slice_drops[slice_worst_index]))
            say(f"  slice  {slice_worst * 1e3:6.2f} mV {slice_worst / arguments.vdd * 100:5.2f}%  share "
                f"{shares['slice']:.2f}%  at {slice_names[slice_worst_index]} "
                f"({slice_xs[slice_worst_index]:.1f}, {slice_ys[slice_worst_index]:.1f}) in the slice")
            for level, value in (("top", top_worst), ("slice", slice_worst)):
                if value / arguments.vdd * 100 > shares[level]:
                    say(f"  note: the {level} exceeds its share")

            # Sum at each slice
            points = [(xs, ys, top_drops)]
            own = ~numpy.isin(names, list(figures["top"]["block"]))
            own_worst = int(numpy.flatnonzero(own)[numpy.argmax(top_drops[own])])
            combined = (float(top_drops[own_worst]), f"{names[own_worst]} of the top")
            for name, (box, orient) in sorted(figures["top"]["block"].items()):
                at_slice = top_drops[names == name]
                if at_slice.size == 0:
                    raise CheckError(f"no {rail} voltage for {name} in the top")
                total = float(at_slice.max()) + slice_worst
                say(f"  {name}  top {at_slice.max() * 1e3:5.2f} + slice {slice_worst * 1e3:5.2f} = "
                    f"{total * 1e3:5.2f} mV {total / arguments.vdd * 100:5.2f}%")
                if total > combined[0]:
                    combined = (total, name)
                parent_xs, parent_ys = place_in_parent(slice_xs, slice_ys, slice_size, box, orient)
                points.append((parent_xs, parent_ys, slice_drops + float(at_slice.max())))
            combined_pct = combined[0] / arguments.vdd * 100
            say(f"  combined {combined[0] * 1e3:6.2f} mV {combined_pct:5.2f}% at {combined[1]}  "
                f"limit {limit_v * 1e3:.1f} mV {arguments.limit_pct:g}%")
            if combined_pct > arguments.limit_pct:
                failures.append(f"{rail} drops {combined_pct:.2f}% at {combined[1]}, over {arguments.limit_pct:g}%")

            # Map of the rail
            picture = arguments.out / f"ir_map_{rail}.png"
            blocked = [box for box in figures["top"]["blocked"]]
            draw_map(picture, figures["top"]["die"], points, blocked,
                     read_sources(arguments.run / f"top.{rail}.sources"), limit_v)
            say(f"  map {picture}: 0 to {limit_v * 1e3:.1f} mV blue to red, magenta over the limit, "
                f"white notch, black bumps")
            say()
    except (CheckError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        failures.append(str(error))

    if failures:
        say(f"IR MAP FAIL: {'; '.join(failures)}")
    else:
        say("IR MAP PASS")
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Layout picture from a DEF"""

import argparse
import re
import struct
import sys
import zlib


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    blockages = []
    section = None
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                die = [n / units for n in numbers[:4]]
            elif stripped.startswith("COMPONENTS"):
                section = "components"
            elif stripped.startswith("BLOCKAGES"):
                section = "blockages"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END BLOCKAGES"):
                section = None
            elif section == "components":
                pending += " " + stripped
                if stripped.endswith(";"):
                    match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                    if match:
                        components.append((match.group(1), match.group(2), int(match.group(3)) / units,
                                           int(match.group(4)) / units, match.group(5)))
                    pending = ""
            elif section == "blockages" and "RECT" in stripped and "PLACEMENT" in stripped:
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped.split("RECT", 1)[1])]
                if len(numbers) >= 4:
                    blockages.append([n / units for n in numbers[:4]])
    if die is None:
        sys.exit("layout_picture: no DIEAREA in " + path)
    return die, components, blockages


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, blockages = read_def(args.def_path)
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    width = args.width
    height = int((y1 - y0) * scale) + 1
    print(f"layout_picture: die {x1 - x0:.1f} x {y1 - y0:.1f} um, {len(components)} components")

    # Fill the background and blockages
    pixels = bytearray([24, 24, 32] * width * height)
    density = [0.0] * (width * height)

    def box(bx0, by0, bx1, by1, color):
        for row in range(max(0, int((y1 - by1) * scale)), min(height, int((y1 - by0) * scale) + 1)):
            for column in range(max(0, int((bx0 - x0) * scale)), min(width, int((bx1 - x0) * scale) + 1)):
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(color)

    for blockage in blockages:
        box(*blockage, (70, 70, 80))

    # Draw blocks and macros, and add up cell area per pixel
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        if w * h > 20.0:
            color = (120, 170, 215) if master.startswith("phe_") else (200, 160, 90)
            box(x, y, x + w, y + h, color)
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        column = int((x + w / 2 - x0) * scale)
        row = int((y1 - y - h / 2) * scale)
        if 0 <= column < width and 0 <= row < height:
            density[row * width + column] += w * h
    if missing:
        sys.exit("layout_picture: no LEF size for " + ", ".join(sorted(missing)[:5]))

    # Colour standard cells by their share of the pixel's area
    pixel_area = (1.0 / scale) ** 2
    for index, area in enumerate(density):
        if area > 0.0:
            share = min(1.0, area / pixel_area / 0.6)
            pixels[index * 3:index * 3 + 3] = bytes((int(90 + 165 * share), int(200 - 120 * share), 60))

    write_png(args.out, width, height, pixels)
    print(f"layout_picture: wrote {args.out} ({width} x {height})")


if __name__ == "__main__":
    main()

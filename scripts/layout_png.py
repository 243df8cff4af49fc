#!/usr/bin/env python3
# Layout picture
import re
import struct
import sys
import zlib

PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (127, 127, 127),
]
MACRO_COLOUR = (60, 60, 60)
CROSSING = re.compile(r"(sync|_cross$|append_fifo|free_fifo|flush|_state_|counters|grant|settings|reset)")
BACKGROUND = (255, 255, 255)
LOGIC_COLOUR = (200, 200, 200)


def read_sizes(lef_paths):
    sizes = {}
    macro = None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            pending += " " + line.strip()
            if pending.rstrip().endswith(";"):
                match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", pending)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, float(x) / units, float(y) / units, orient))
                pending = ""
    return die, components


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: layout_png.py DEF OUT.png WIDTH LEF...")
    def_path, out_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = read_sizes(sys.argv[4:])

    # Read placement
    print("layout_png: reading", def_path)
    die, components = read_def(def_path)
    if die is None or not components:
        sys.exit("layout_png: no die area or no components in " + def_path)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = width / die_width
    height = max(1, int(round(die_height * scale)))
    pixels = bytearray(BACKGROUND * (width * height))

    # Colour each cell by the unit it belongs to, macros dark
    units = {}
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if size_x * size_y > 50.0:
            colour = MACRO_COLOUR
        elif "." in name:
            parts = name.replace("\\", "").split(".")
            unit = ".".join(parts[:2]) if parts[0] == "u_transmitter" and len(parts) > 2 else parts[0]
            unit = re.sub(r"\[\d+\]$", "", unit)
            if CROSSING.search(unit):
                unit = "crossings and resets"
            if unit not in units:
                units[unit] = PALETTE[len(units) % len(PALETTE)]
            colour = units[unit]
        else:
            colour = LOGIC_COLOUR
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + size_x - die[0]) * scale))
        top = height - max(1, int((y + size_y - die[1]) * scale))
        bottom = height - int((y - die[1]) * scale)
        for row in range(max(0, top), min(height, bottom)):
            start = (row * width + max(0, left)) * 3
            end = (row * width + min(width, right)) * 3
            pixels[start:end] = bytes(colour) * ((end - start) // 3)

    if missing:
        sys.exit("layout_png: no LEF size for " + " ".join(sorted(missing)[:5]))
    write_png(out_path, width, height, pixels)
    print("layout_png: wrote", out_path, width, "x", height, "with", len(components), "cells")
    for unit, colour in units.items():
        print("layout_png: registers of", unit, "in", "#%02x%02x%02x" % colour)


main()

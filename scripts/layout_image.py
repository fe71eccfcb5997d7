#!/usr/bin/env python3
"""Draw a placed DEF as a small PNG for the run records.

Flip-flops are colored by pipeline stage (s<n>_ in their names), other cells are grey, macros are
pale blue, and ports are black marks on the die edge.
"""
import argparse
import re
import struct
import zlib

STAGE_COLORS = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
                (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (80, 80, 80)]
OUTPUT_COLOR = (0, 0, 0)
CELL_COLOR = (205, 205, 205)
MACRO_COLOR = (222, 232, 246)
MACRO_AREA = 100.0
BACKGROUND = (255, 255, 255)

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=480)
args = parser.parse_args()

sizes = {}
for lef in args.lef:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
outputs = set(re.findall(r"- (\S+?)(?:\\\[\d+\\\])? \+ NET \S+ \+ DIRECTION OUTPUT", text))

scale = args.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
pixels = [[BACKGROUND] * args.width for _ in range(height)]


def fill(x0, y0, x1, y1, color):
    left, right = int((x0 - die[0]) * scale), max(int((x1 - die[0]) * scale), int((x0 - die[0]) * scale) + 1)
    top, bottom = int((die[3] - y1) * scale), max(int((die[3] - y0) * scale), int((die[3] - y1) * scale) + 1)
    for row in range(max(top, 0), min(bottom, height)):
        for column in range(max(left, 0), min(right, args.width)):
            pixels[row][column] = color


components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
cells = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components)
for name, master, x, y, orientation in cells:
    width, cell_height = sizes.get(master, (0.0, 0.0))
    if width * cell_height > MACRO_AREA:
        x, y = float(x) / units, float(y) / units
        if orientation in ("E", "W", "FE", "FW"):
            width, cell_height = cell_height, width
        fill(x, y, x + width, y + cell_height, MACRO_COLOR)

flops = []
for name, master, x, y, orientation in cells:
    width, cell_height = sizes.get(master, (0.0, 0.0))
    x, y = float(x) / units, float(y) / units
    if orientation in ("E", "W", "FE", "FW"):
        width, cell_height = cell_height, width
    if master.startswith(("SDF", "DFF")):
        stage = re.search(r"(?:^|\.)s(\d+)_", name.replace("\\", ""))
        base = re.sub(r"\\?\[.*$|\$.*$", "", name)
        if stage:
            color = STAGE_COLORS[int(stage.group(1)) % len(STAGE_COLORS)]
        elif base in outputs:
            color = OUTPUT_COLOR
        else:
            color = STAGE_COLORS[-1]
        flops.append((x, y, x + width, y + cell_height, color))
    elif width * cell_height <= MACRO_AREA and not master.startswith(("TAPCELL", "FILL", "DECAP")):
        fill(x, y, x + width, y + cell_height, CELL_COLOR)
for box in flops:
    fill(*box)

pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
for x, y in re.findall(r"\+ PLACED \( (\S+) (\S+) \)", pins):
    x, y = float(x) / units, float(y) / units
    fill(x - 0.4, y - 0.4, x + 0.4, y + 0.4, OUTPUT_COLOR)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png_file, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))

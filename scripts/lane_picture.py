#!/usr/bin/env python3
# ============================================================================
# lane_picture.py    Picture of lane groups and global-route overflow
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy

UM_PER_PIXEL = 2.0

COLOURS = {
    "column": (30, 90, 220),
    "block": (215, 40, 40),
    "lane": (250, 150, 0),
    "other": (70, 70, 70),
}
MACRO = (215, 215, 215)
REGION = (0, 150, 0)
OVERFLOW = (255, 0, 255)


def fail(text):
    sys.exit("lane_picture: " + text)


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else None


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = section(text, "COMPONENTS")
    if not units or not die or components is None:
        fail("%s has no UNITS, DIEAREA or COMPONENTS" % path)
    scale = float(units.group(1))
    cells = []
    for line in components.split(";"):
        line = line.strip()
        if not line:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line, re.S)
        if not match:
            fail("unplaced or unread component: %s" % line[:80])
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    groups = {}
    group_text = section(text, "GROUPS") or ""
    for match in re.finditer(r"- (\S+)((?:\s+[^+;\s]+)*)\s*(?:\+ REGION \S+\s*)?;", group_text):
        for member in match.group(2).split():
            groups[member.replace("\\", "")] = match.group(1)
    regions = []
    region_text = section(text, "REGIONS") or ""
    for match in re.finditer(r"- (\S+)((?:\s*\( -?\d+ -?\d+ \))+)", region_text):
        values = [int(v) / scale for v in re.findall(r"-?\d+", match.group(2))]
        for i in range(0, len(values), 4):
            regions.append(values[i:i + 4])
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return cells, groups, regions, width, height


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_overflow(path):
    text = open(path).read()
    items = re.findall(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n\s*bbox = "
                       r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type") != len(items):
        fail("%s: %d markers, %d read" % (path, text.count("violation type"), len(items)))
    return [(int(c), float(a), float(b), float(d), float(e)) for _, _, c, a, b, d, e in items]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Lane groups, regions and overflow of a layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--congestion", help="global route congestion report to overlay")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, groups, regions, die_width, die_height = read_def(args.def_file)
    sizes = read_macro_sizes(args.macro_lef)
    width = int(die_width / UM_PER_PIXEL) + 1
    height = int(die_height / UM_PER_PIXEL) + 1
    image = numpy.full((height, width, 3), 255, numpy.uint8)

    def pixel(x, y):
        return int((die_height - y) / UM_PER_PIXEL), int(x / UM_PER_PIXEL)

    # Macros
    for name, master, x, y, orient in cells:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        top, left = pixel(x, y + h)
        bottom, right = pixel(x + w, y)
        image[max(top, 0):bottom, max(left, 0):right] = MACRO

    # Cells, each pixel the mean colour of its cells
    total = numpy.zeros((height, width, 3))
    count = numpy.zeros((height, width))
    for name, master, x, y, orient in cells:
        if master in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        group = groups.get(name)
        if group:
            colour = COLOURS[group.rsplit("_", 1)[1]]
        elif name.startswith("u_feedforward.g_lane["):
            colour = COLOURS["lane"]
        else:
            colour = COLOURS["other"]
        row, column = pixel(x, y)
        if 0 <= row < height and 0 <= column < width:
            total[row, column] += colour
            count[row, column] += 1
    placed = count > 0
    image[placed] = (total[placed] / count[placed][:, None]).astype(numpy.uint8)

    # Region outlines
    for x0, y0, x1, y1 in regions:
        top, left = pixel(x0, y1)
        bottom, right = pixel(x1, y0)
        image[top, left:right + 1] = REGION
        image[min(bottom, height - 1), left:right + 1] = REGION
        image[top:bottom + 1, left] = REGION
        image[top:bottom + 1, min(right, width - 1)] = REGION

    # Overflowing gcell edges
    if args.congestion:
        for overflow, x0, y0, x1, y1 in read_overflow(args.congestion):
            top, left = pixel(x0, y1)
            bottom, right = pixel(x1, y0)
            image[max(top, 0):bottom + 1, max(left, 0):right + 1] = OVERFLOW

    write_png(args.out, image)
    print("lane_picture: %s, %d cells, %d grouped, %d region boxes" % (args.out, len(cells), len(groups), len(regions)))


if __name__ == "__main__":
    main()

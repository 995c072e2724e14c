"""Usage: congestion_map.py DEF REPORT OUTPUT LEF...

Paints each routing cell of the router's congestion report by its demand
over capacity, the worse direction on top, over the die and its macros.
"""

import re
import struct
import sys
import zlib

SCALE = 2.0  # pixels per micron

NOTCH = (0, 0, 0)
CORE = (40, 40, 40)
MACRO = (80, 80, 96)
EDGE = (170, 170, 190)
BOUNDARY = (90, 200, 255)
# demand over capacity, lowest first
SHADES = [(1.0, (240, 220, 60)), (1.25, (245, 150, 40)), (1.5, (230, 60, 30)), (2.0, (255, 0, 160))]


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    outline = []
    macros = []
    with open(path) as text:
        section = None
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                outline = [(int(x) / units, int(y) / units) for x, y in points]
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found and found.group(2) in sizes:
                    width, height = sizes[found.group(2)]
                    x = int(found.group(3)) / units
                    y = int(found.group(4)) / units
                    macros.append((x, y, x + width, y + height))
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return outline, macros


def read_report(path):
    cells = []
    with open(path) as text:
        report = text.read()
    pattern = r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for found in re.finditer(pattern, report, re.S):
        capacity, usage = int(found.group(1)), int(found.group(2))
        box = tuple(float(found.group(i)) for i in range(3, 7))
        cells.append((usage / max(capacity, 1), box))
    return cells


def inside(x, y, outline):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    def_path, report_path, output = sys.argv[1:4]
    outline, macros = read_def(def_path, macro_sizes(sys.argv[4:]))
    cells = read_report(report_path)
    die_width = max(x for x, _ in outline)
    die_height = max(y for _, y in outline)
    width = int(die_width * SCALE) + 1
    height = int(die_height * SCALE) + 1
    pixels = bytearray(width * height * 3)

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            line = (height - 1 - row) * width
            for column in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                pixels[(line + column) * 3:(line + column) * 3 + 3] = bytes(colour)

    for row in range(height):
        for column in range(width):
            if inside((column + 0.5) / SCALE, (row + 0.5) / SCALE, outline):
                offset = ((height - 1 - row) * width + column) * 3
                pixels[offset:offset + 3] = bytes(CORE)
    for x0, y0, x1, y1 in macros:
        paint(x0, y0, x1, y1, MACRO)
        for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
            paint(*edge, EDGE)

    # worst ratio last, so that it stays on top
    for ratio, box in sorted(cells):
        colour = None
        for floor, shade in SHADES:
            if ratio >= floor:
                colour = shade
        if colour:
            paint(*box, colour)

    # arm boundaries, from the inner corner of the outline
    corner = [point for point in outline if 0 < point[0] < die_width and 0 < point[1] < die_height][0]
    paint(corner[0], corner[1], corner[0] + 0.6, die_height, BOUNDARY)
    paint(corner[0], corner[1], die_width, corner[1] + 0.6, BOUNDARY)
    write_png(output, pixels, width, height)


if __name__ == "__main__":
    main()

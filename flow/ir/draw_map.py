#!/usr/bin/env python3
# ============================================================================
# draw_map.py : IR-drop heat map of one rail as PNG
# ============================================================================
"""Usage: draw_map.py VOLTAGE_CSV VSRC RESULT_TSV NET PNG"""

import struct
import sys
import zlib

# ----------------------------------------------------------------------------
# Font, 5 x 7
# ----------------------------------------------------------------------------

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
}

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

STOPS = [
    (0.00, (20, 30, 110)),
    (0.25, (30, 120, 200)),
    (0.50, (60, 190, 120)),
    (0.75, (240, 210, 40)),
    (1.00, (200, 30, 30)),
]
EMPTY = (235, 235, 235)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [[BACKGROUND] * width for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = rgb

    def fill(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height)):
            row = self.pixels[y]
            for x in range(max(x0, 0), min(x1, self.width)):
                row[x] = rgb

    def outline(self, x0, y0, x1, y1, rgb):
        for x in range(x0, x1 + 1):
            self.put(x, y0, rgb)
            self.put(x, y1, rgb)
        for y in range(y0, y1 + 1):
            self.put(x0, y, rgb)
            self.put(x1, y, rgb)

    def text(self, x, y, string, scale=2):
        for char in string:
            glyph = GLYPHS.get(char)
            if glyph is None:
                raise ValueError(f"no glyph for {char!r}")
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, INK)
            x += 6 * scale

    def write(self, path):
        raw = bytearray()
        for row in self.pixels:
            raw.append(0)
            for rgb in row:
                raw.extend(rgb)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            png.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def fail(message):
    print(f"draw_map: FAIL {message}")
    sys.exit(1)


def read_result(path, net):
    die = None
    row = None
    with open(path) as result:
        for line in result:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# die"):
                die = [float(value) for value in line.split()[2:6]]
            elif not line.startswith("#") and len(fields) >= 9 and fields[1] == net:
                row = fields
    if die is None or row is None:
        fail(f"{path} has no die or no {net} row")
    return die, row


def read_voltages(path, net, supply):
    points = []
    with open(path) as csv:
        header = csv.readline()
        if not header.startswith("Instance,"):
            fail(f"{path} is no voltage report")
        for line in csv:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                fail(f"unreadable line in {path}: {line.strip()}")
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            points.append((x, y, supply - volts if net == "VDD" else volts))
    if not points:
        fail(f"{path} holds no loads")
    return points


def read_sources(path):
    sources = []
    with open(path) as vsrc:
        for line in vsrc:
            fields = line.strip().split(",")
            if len(fields) == 4:
                sources.append(tuple(float(value) for value in fields[:3]))
    return sources


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 6:
        fail(__doc__)
    voltage_csv, vsrc, result_tsv, net, png = sys.argv[1:]

    die, row = read_result(result_tsv, net)
    supply, scale = float(row[9]), float(row[10])
    worst_mv, worst_pct = float(row[2]), float(row[3])
    worst_x, worst_y = float(row[4]), float(row[5])
    points = read_voltages(voltage_csv, net, supply)
    sources = read_sources(vsrc)

    # Bins of 1/250 of the longer side, and at least two cell rows so that
    # no bin falls between rails. The map is about 750 pixels wide.
    x0, y0, x1, y1 = die
    width_um, height_um = x1 - x0, y1 - y0
    step = max(max(width_um, height_um) / 250.0, 1.08)
    columns = max(1, int(width_um / step + 0.5))
    rows = max(1, int(height_um / step + 0.5))
    pixel = max(1, round(750 / max(columns, rows)))

    bins = {}
    for x, y, drop in points:
        key = (min(int((x - x0) / step), columns - 1), min(int((y - y0) / step), rows - 1))
        if drop > bins.get(key, -1.0):
            bins[key] = drop
    top_drop = max(max(bins.values()), 1e-12)

    margin, bar, title = 20, 20, 40
    map_width, map_height = columns * pixel, rows * pixel
    image = Image(margin + map_width + margin + bar + 90, title + map_height + margin)

    def to_pixel(x, y):
        return (margin + int((x - x0) / step * pixel),
                title + map_height - 1 - int((y - y0) / step * pixel))

    image.fill(margin, title, margin + map_width, title + map_height, EMPTY)
    for (column, row_index), drop in bins.items():
        left = margin + column * pixel
        top = title + map_height - (row_index + 1) * pixel
        image.fill(left, top, left + pixel, top + pixel, colour(drop / top_drop))
    image.outline(margin - 1, title - 1, margin + map_width, title + map_height, INK)

    # Feed points as outlines, the worst pin as a cross
    for x, y, size in sources:
        half = max(1, int(size / 2 / step * pixel))
        left, top = to_pixel(x - size / 2, y + size / 2)
        image.outline(left, top, left + 2 * half, top + 2 * half, INK)
    cross_x, cross_y = to_pixel(worst_x, worst_y)
    for offset in range(-6, 7):
        for thick in (-1, 0, 1):
            image.put(cross_x + offset, cross_y + thick, INK)
            image.put(cross_x + thick, cross_y + offset, INK)

    # Scale bar from zero to the worst drop, in mV
    bar_left = margin + map_width + margin
    for y in range(map_height):
        image.fill(bar_left, title + y, bar_left + bar, title + y + 1,
                   colour(1.0 - y / max(1, map_height - 1)))
    image.outline(bar_left - 1, title - 1, bar_left + bar, title + map_height, INK)
    image.text(bar_left + bar + 6, title, f"{top_drop * 1e3:.2f}")
    image.text(bar_left + bar + 6, title + 18, "mV")
    image.text(bar_left + bar + 6, title + map_height - 14, "0")

    image.text(margin, 10, f"{net} {worst_mv:.2f} mV {worst_pct:.2f}% x{scale:.2f}")
    image.write(png)
    print(f"draw_map: wrote {png} ({len(points)} pins, {len(bins)} bins of {step:.2f} um)")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError) as error:
        fail(str(error))

"""Draw the pin density table of scripts/pin_density.tcl as a small PNG heat map.

Usage: pin_density.py TABLE.csv PICTURE.png [SCALE_PINS_PER_UM2]
Bins at or above the scale are white, empty bins black.
"""

import struct
import sys
import zlib


def read_table(path):
    bins = {}
    edge = None
    die = None
    with open(path) as table:
        for line in table:
            if line.startswith("# bins of"):
                words = line.split()
                edge = float(words[3])
                die = (float(words[6]), float(words[8]))
                continue
            if line.startswith("#") or line.startswith("x_um"):
                continue
            x, y, _, density, _ = line.strip().split(",")
            bins[(round(float(x) / edge), round(float(y) / edge))] = float(density)
    if edge is None or not bins:
        sys.exit(f"pin_density.py: no bins in {path}")
    return edge, die, bins


def colour(value, scale):
    # black, blue, red, yellow, white
    stops = [(0.0, (0, 0, 0)), (0.25, (30, 60, 200)), (0.6, (220, 40, 40)),
             (0.85, (250, 220, 40)), (1.0, (255, 255, 255))]
    share = min(value / scale, 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum(pixels[row], ())) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    edge, die, bins = read_table(sys.argv[1])
    scale = float(sys.argv[3]) if len(sys.argv) == 4 else 20.0
    columns = int(die[0] / edge + 0.999)
    rows = int(die[1] / edge + 0.999)
    zoom = 4
    pixels = []
    for row in range(rows * zoom):
        y = rows - 1 - row // zoom
        pixels.append([colour(bins.get((x // zoom, y), 0.0), scale) for x in range(columns * zoom)])
    write_png(sys.argv[2], columns * zoom, rows * zoom, pixels)


main()

#!/usr/bin/env python3
"""Static drop map of one supply net from the voltage file of sign-off's ir check.

Usage: drop_map.py NET.voltage.csv OUT.png [--net VDD] [--supply 0.7] [--scale-mv 17.5]
                   [--um-per-pixel 1.0] [--outline OUTLINE.csv]
"""

import argparse
import csv
import struct
import sys
import zlib


def colour(drop_mv, scale_mv):
    if drop_mv > scale_mv:
        return (255, 255, 255)
    t = max(0.0, drop_mv / scale_mv)
    stops = [(0.0, (20, 30, 140)), (0.35, (0, 170, 200)), (0.6, (90, 200, 60)),
             (0.8, (250, 210, 0)), (1.0, (220, 20, 20))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + (b - a) * f) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height, text):
    raw = b''.join(b'\x00' + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        for key, value in text.items():
            out.write(chunk(b'tEXt', key.encode('latin-1') + b'\x00' + value.encode('latin-1')))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('voltages')
    parser.add_argument('png')
    parser.add_argument('--net', default=None)
    parser.add_argument('--supply', type=float, default=0.7)
    parser.add_argument('--scale-mv', type=float, default=17.5)
    parser.add_argument('--um-per-pixel', type=float, default=1.0)
    parser.add_argument('--outline', default=None)
    args = parser.parse_args()

    net = args.net or args.voltages.rsplit('/', 1)[-1].split('.')[0]
    ground = net.upper() in ('VSS', 'GND', 'VGND')
    pins = []
    with open(args.voltages) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:2] != ['Instance', 'Terminal'] or len(header) != 6:
            sys.exit('drop_map: %s is not a voltage file of the ir check' % args.voltages)
        for row in reader:
            volts = float(row[5])
            drop = volts if ground else args.supply - volts
            pins.append((row[0], float(row[3]), float(row[4]), drop * 1000.0))
    if not pins:
        sys.exit('drop_map: %s holds no pin' % args.voltages)

    outlines = {}
    if args.outline:
        with open(args.outline) as handle:
            for name, x0, y0, x1, y1 in csv.reader(handle):
                outlines[name] = tuple(float(v) for v in (x0, y0, x1, y1))

    extent_x = max([p[1] for p in pins] + [o[2] for o in outlines.values()])
    extent_y = max([p[2] for p in pins] + [o[3] for o in outlines.values()])
    width = int(extent_x / args.um_per_pixel) + 1
    height = int(extent_y / args.um_per_pixel) + 1
    grid = [[None] * width for _ in range(height)]

    def mark(ix, iy, drop):
        if 0 <= ix < width and 0 <= iy < height:
            if grid[iy][ix] is None or drop > grid[iy][ix]:
                grid[iy][ix] = drop

    # A hardened block or a macro is one node in the analysis, so its outline
    # (instance,x0,y0,x1,y1 in um) is painted with the drop at that node.
    missing = set(outlines) - set(p[0] for p in pins)
    if missing:
        sys.exit('drop_map: no pin of %s in %s' % (', '.join(sorted(missing)), args.voltages))
    for name, x, y, drop in pins:
        if name in outlines:
            x0, y0, x1, y1 = outlines[name]
            for iy in range(int(y0 / args.um_per_pixel), int(y1 / args.um_per_pixel)):
                for ix in range(int(x0 / args.um_per_pixel), int(x1 / args.um_per_pixel)):
                    mark(ix, iy, drop)
        else:
            mark(int(x / args.um_per_pixel), int(y / args.um_per_pixel), drop)

    # Rows go top down in a PNG
    pixels = []
    for iy in reversed(range(height)):
        pixels.append([(40, 40, 40) if d is None else colour(d, args.scale_mv) for d in grid[iy]])

    worst = max(pins, key=lambda p: p[3])
    summary = '%s worst drop %.2f mV (%.2f %% of %.2f V) at %s (%.3f, %.3f) um' % (
        net, worst[3], worst[3] / (args.supply * 10.0), args.supply, worst[0], worst[1], worst[2])
    write_png(args.png, pixels, width, height, {
        'Software': 'scripts/drop_map.py',
        'Source': args.voltages,
        'Description': summary + '; blue 0 mV to red %.1f mV, white above' % args.scale_mv})
    print(summary)


if __name__ == '__main__':
    main()

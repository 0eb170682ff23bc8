#!/usr/bin/env python3
"""Drop map of one supply net as a PNG, from the pin voltages that OpenROAD's analyze_power_grid writes."""
import argparse
import csv
import struct
import sys
import zlib

# Colour scale from no drop (dark blue) to the top of the scale (red)
SCALE = [(0.0, (20, 30, 120)), (0.35, (30, 150, 200)), (0.6, (80, 200, 80)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of analyze_power_grid")
    parser.add_argument("--supply", type=float, required=True, help="ideal voltage of the net in V")
    parser.add_argument("--top-mv", type=float, required=True, help="drop at the red end of the scale")
    parser.add_argument("--macros", help="macro outlines, a line each: name x0 y0 x1 y1 (um)")
    parser.add_argument("--bumps", help="bumps.csv, whose pads of the net are outlined")
    parser.add_argument("--net", help="net name in bumps.csv")
    parser.add_argument("--width-um", type=float, default=221.184)
    parser.add_argument("--height-um", type=float, default=138.24)
    parser.add_argument("--pixels-per-um", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scale = args.pixels_per_um
    width = int(args.width_um * scale) + 1
    height = int(args.height_um * scale) + 1
    worst = [[None] * width for _ in range(height)]
    macro_drop = {}
    pins = 0
    with open(args.voltages) as table:
        for row in csv.DictReader(table):
            x = float(row["X location"])
            y = float(row["Y location"])
            drop = 1000.0 * abs(float(row["Voltage"]) - args.supply)
            column = min(width - 1, max(0, int(x * scale)))
            line = min(height - 1, max(0, int((args.height_um - y) * scale)))
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            macro_drop[row["Instance"]] = max(drop, macro_drop.get(row["Instance"], 0.0))
            pins += 1
    if not pins:
        sys.exit(f"drop_map: no pin voltages in {args.voltages}")

    # Each pixel without a pin takes the worst drop of its neighbours within 2 um
    reach = 2 * scale
    image = [[(245, 245, 245)] * width for _ in range(height)]
    for line in range(height):
        for column in range(width):
            best = None
            for dy in range(-reach, reach + 1, max(1, reach // 3)):
                for dx in range(-reach, reach + 1, max(1, reach // 3)):
                    y, x = line + dy, column + dx
                    if 0 <= y < height and 0 <= x < width and worst[y][x] is not None:
                        best = worst[y][x] if best is None else max(best, worst[y][x])
            if best is not None:
                image[line][column] = colour(best / args.top_mv)

    def outline(x0, y0, x1, y1, rgb):
        left, right = int(x0 * scale), min(width - 1, int(x1 * scale))
        top, bottom = int((args.height_um - y1) * scale), min(height - 1, int((args.height_um - y0) * scale))
        for x in range(max(0, left), right + 1):
            for y in (max(0, top), bottom):
                image[y][x] = rgb
        for y in range(max(0, top), bottom + 1):
            for x in (max(0, left), right):
                image[y][x] = rgb

    # Macros take the colour of their own pins' drop
    if args.macros:
        with open(args.macros) as table:
            for line in table:
                name, *box = line.split()
                x0, y0, x1, y1 = (float(value) for value in box)
                if name in macro_drop:
                    fill = colour(macro_drop[name] / args.top_mv)
                    for y in range(int((args.height_um - y1) * scale), min(height, int((args.height_um - y0) * scale) + 1)):
                        for x in range(int(x0 * scale), min(width, int(x1 * scale) + 1)):
                            image[y][x] = fill
                outline(x0, y0, x1, y1, (0, 0, 0))
    if args.bumps:
        with open(args.bumps) as table:
            for line in table:
                fields = line.strip().split(",")
                if len(fields) == 4 and fields[0] == args.net:
                    x, y, pad = (float(value) for value in fields[1:])
                    outline(x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2, (255, 255, 255))

    # Colour bar along the bottom, from no drop to the top of the scale
    bar = [colour(column / (width - 1)) for column in range(width)]
    rows = [sum(pixel_row, ()) for pixel_row in image]
    rows += [sum([(255, 255, 255)] * width, ())] * 3
    rows += [sum(bar, ())] * 12
    write_png(args.out, width, len(rows), rows)
    print(f"drop_map: {pins} pins, worst {max(d for r in worst for d in r if d is not None):.2f} mV, {args.out}")


if __name__ == "__main__":
    main()

"""Picture of a static drop map: the worst drop of each pixel's cells.

Reads the NET.voltage.csv that signoff's ir check writes (one row per
instance terminal: Instance, Terminal, Layer, X location, Y location,
Voltage) and writes a PNG in which each pixel takes the largest drop of the
cells inside it, from white (no drop) through yellow and red to black (the
scale's top). No picture library is needed.
"""
import argparse
import csv
import struct
import sys
import zlib


def ramp(share):
    """white, yellow, red, black for 0, 1/3, 2/3 and 1 of the scale"""
    share = min(max(share, 0.0), 1.0)
    stops = [(255, 255, 255), (255, 220, 0), (220, 0, 0), (0, 0, 0)]
    position = share * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    fraction = position - low
    return tuple(int(a + (b - a) * fraction) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[y * width:(y + 1) * width] for channel in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages", help="NET.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--nominal", type=float, required=True, help="the net's ideal voltage")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--pixel", type=float, default=0.5, help="um per pixel")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the scale")
    args = parser.parse_args()

    columns = max(1, int(args.width / args.pixel))
    rows = max(1, int(args.height / args.pixel))
    worst = [None] * (columns * rows)
    count = 0
    with open(args.voltages) as stream:
        reader = csv.DictReader(stream)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"IR-PICTURE FAIL: {args.voltages} lacks the columns {sorted(needed)}")
        for line, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                sys.exit(f"IR-PICTURE FAIL: {args.voltages}:{line}: unreadable row")
            column = min(columns - 1, max(0, int(x / args.pixel)))
            row_index = min(rows - 1, max(0, int(y / args.pixel)))
            index = (rows - 1 - row_index) * columns + column
            drop = abs(volts - args.nominal) * 1e3
            if worst[index] is None or drop > worst[index]:
                worst[index] = drop
            count += 1
    if count == 0:
        sys.exit(f"IR-PICTURE FAIL: {args.voltages} has no rows")
    pixels = [(235, 235, 235) if drop is None else ramp(drop / args.scale_mv) for drop in worst]
    write_png(args.png, pixels, columns, rows)
    peak = max(drop for drop in worst if drop is not None)
    print(f"{args.png}: {count} terminals, worst {peak:.2f} mV, scale {args.scale_mv} mV, {columns} x {rows} pixels")


if __name__ == "__main__":
    main()

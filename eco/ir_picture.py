"""Picture of a static drop map from signoff's ir folder, drawn with the klayout module.

Usage: ir_picture.py NET.voltage.csv SUPPLY_V OUT.png [--title TEXT] [--mark X,Y,LABEL ...]
"""
import argparse
import csv
import math
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xffffbf, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]


def read_drops(path, supply):
    drops = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"IR-PICTURE FAIL: {path} lacks the columns {sorted(needed)}")
        for line, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                sys.exit(f"IR-PICTURE FAIL: {path}:{line}: unreadable row")
            # a power rail sits near the supply, a ground rail near zero
            drops.append((x, y, min(abs(supply - volts), abs(volts)) * 1e3, row["Instance"]))
    if not drops:
        sys.exit(f"IR-PICTURE FAIL: {path} has no rows")
    return drops


def parse_mark(text):
    parts = text.split(",", 2)
    if len(parts) < 2:
        raise argparse.ArgumentTypeError(f"mark {text!r} is not X,Y[,LABEL]")
    return float(parts[0]), float(parts[1]), parts[2] if len(parts) > 2 else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages", help="NET.voltage.csv")
    parser.add_argument("supply", type=float, help="supply voltage in V")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    parser.add_argument("--mark", type=parse_mark, action="append", default=[], help="X,Y[,LABEL] in um")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the scale; default the worst drop")
    parser.add_argument("--pixel", type=float, default=1.08, help="um per map cell, two rows")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    drops = read_drops(args.voltages, args.supply)
    worst = max(drops, key=lambda item: item[2])
    scale = args.scale_mv or math.ceil(worst[2] * 10) / 10
    x_max = max(item[0] for item in drops)
    y_max = max(item[1] for item in drops)

    # worst drop of each map cell
    cells = {}
    for x, y, drop, _ in drops:
        key = (int(x / args.pixel), int(y / args.pixel))
        cells[key] = max(cells.get(key, 0.0), drop)

    view = lay.LayoutView()
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")

    def add_layer(number, color, fill=True, width=1):
        layer = layout.layer(number, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
        return layer

    levels = [add_layer(level + 1, color) for level, color in enumerate(COLORS)]
    regions = [db.Region() for _ in COLORS]
    step = round(args.pixel / layout.dbu)
    for (column, row), drop in cells.items():
        level = min(len(COLORS) - 1, int(drop / scale * len(COLORS)))
        regions[level].insert(db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))
    for layer, region in zip(levels, regions):
        top.shapes(layer).insert(region.merged())

    # outline, scale, marks and labels
    outline = add_layer(50, 0x000000, fill=False)
    top.shapes(outline).insert(db.DBox(0, 0, x_max + args.pixel, y_max + args.pixel))
    text_layer = add_layer(51, 0x000000, fill=False)
    mark_layer = add_layer(52, 0x000000, fill=False, width=2)
    text_size = max(x_max, y_max) / 45
    bar_x = x_max + 3 * text_size
    bar_height = (y_max + args.pixel) / len(COLORS)
    for level, layer in enumerate(levels):
        top.shapes(layer).insert(db.DBox(bar_x, level * bar_height, bar_x + 2 * text_size, (level + 1) * bar_height))
    for share in (0.0, 0.5, 1.0):
        label = f"{scale * share:.2f} mV ({scale * share / args.supply / 10:.3f}%)"
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(bar_x + 2.5 * text_size, share * (y_max + args.pixel)), text_size, 0))
    marks = list(args.mark)
    if not any(label.startswith("worst") for _, _, label in marks):
        marks.insert(0, (worst[0], worst[1], f"worst {worst[2]:.2f} mV"))
    for x, y, label in marks:
        half = text_size * 0.6
        top.shapes(mark_layer).insert(db.DBox(x - half, y - half, x + half, y + half))
        if label:
            top.shapes(text_layer).insert(db.DText(label, db.DTrans(x + half * 1.5, y + half * 0.5), text_size, 0))
    title = args.title or args.voltages
    detail = f"worst {worst[2]:.2f} mV ({worst[2] / args.supply / 10:.3f}%) at {worst[3].replace(chr(92), '')} ({worst[0]:.2f}, {worst[1]:.2f})"
    top.shapes(text_layer).insert(db.DText(title, db.DTrans(0, y_max + 4 * text_size), text_size, 0))
    top.shapes(text_layer).insert(db.DText(detail, db.DTrans(0, y_max + 2 * text_size), text_size, 0))

    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(text_size))
    view.set_config("apply-text-trans", "true")
    view.set_config("grid-visible", "false")
    view.select_cell(top.cell_index(), index)
    view.max_hier()
    box = db.DBox(-text_size, -text_size, bar_x + 16 * text_size, y_max + 6 * text_size)
    height = int(args.width * box.height() / box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, box, False)
    print(f"{args.png}: {len(drops)} terminals, worst {worst[2]:.2f} mV at {worst[3]} ({worst[0]:.2f}, {worst[1]:.2f}), "
          f"scale {scale:.2f} mV")


if __name__ == "__main__":
    main()

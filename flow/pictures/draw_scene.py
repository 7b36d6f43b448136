"""Draw a scene written by unit_map.py or top_map.py into a PNG with the klayout module.

Usage: draw_scene.py SCENE.json OUT.png [--width PIXELS]
"""
import argparse
import json
import sys

import klayout.db as db
import klayout.lay as lay

TOOL = "DRAW-SCENE"

# the bitmap font's character width and line height in pixels, by size setting
CHARACTER = {0: 8, 1: 9, 2: 11}
LINE = {0: 14, 1: 15, 2: 18}
PIN_TICK = 4
PIN_BRACKET = 8
LANE = 4


def fail(message):
    sys.exit(f"{TOOL} FAIL: {message}")


def read_scene(path):
    try:
        with open(path) as stream:
            scene = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    for key in ("title", "die", "layers", "legend"):
        if key not in scene:
            fail(f"{path} has no {key}")
    if not any(layer["boxes"] for layer in scene["layers"]):
        fail(f"{path} has no shapes")
    return scene


def spread(positions, gap):
    # push labels along an edge apart, keeping their order
    placed = []
    for position in sorted(positions):
        placed.append(max(position, placed[-1] + gap) if placed else position)
    shift = (placed[-1] - sorted(positions)[-1]) / 2 if placed else 0
    return [position - shift for position in placed]


def pin_lanes(families):
    # brackets that overlap along an edge go into lanes of their own
    spans = []
    for family in families:
        along = [point[1] if family["edge"] in ("west", "east") else point[0] for point in family["points"]]
        spans.append((min(along), max(along), family["name"]))
    ends = []
    lane_of = {}
    for low, high, name in sorted(spans):
        for lane, end in enumerate(ends):
            if end < low:
                break
        else:
            lane = len(ends)
            ends.append(0)
        ends[lane] = high + 1.0
        lane_of[name] = lane
    return lane_of


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("scene")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--font-size", type=int, choices=sorted(CHARACTER), default=1)
    parser.add_argument("--note", action="append", default=[], help="a line under the title, such as the command")
    args = parser.parse_args()

    scene = read_scene(args.scene)
    char, line = CHARACTER[args.font_size], LINE[args.font_size]
    x0, y0, x1, y1 = scene["die"]
    pins = scene.get("pins", [])
    edge_labels = {edge: [pin["name"] for pin in pins if pin["edge"] == edge] for edge in ("west", "east", "south", "north")}
    legend_width = 2 * char + char * max(len(name) for name in scene["legend"])

    # margins in pixels
    lanes = {edge: len(set(pin_lanes([pin for pin in pins if pin["edge"] == edge]).values())) for edge in edge_labels}
    pin_room = {edge: PIN_BRACKET + LANE * lanes[edge] + 6 for edge in edge_labels}
    left = 10 + (pin_room["west"] + char * max(map(len, edge_labels["west"])) if edge_labels["west"] else 0)
    right = 10 + (pin_room["east"] + char * max(map(len, edge_labels["east"])) if edge_labels["east"] else 0)
    title_lines = [scene["title"]] + scene.get("notes", []) + args.note
    top = 10 + line * len(title_lines) + (pin_room["north"] + line + 6 if edge_labels["north"] else 0)
    bottom = 10 + (pin_room["south"] + line if edge_labels["south"] else 0)
    columns = max(1, (args.width - 20) // (legend_width + 3 * char))
    rows = -(-len(scene["legend"]) // columns)
    bottom += 10 + rows * line
    scale = (x1 - x0) / (args.width - left - right)
    height = int(round(top + bottom + (y1 - y0) / scale))

    view = lay.LayoutView()
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    cell = layout.create_cell("picture")

    def add_layer(color, fill=True, width=1, frame=None):
        number = len(list(layout.layer_indexes())) + 1
        layer = layout.layer(number, 0)
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = int(color.lstrip("#"), 16)
        node.frame_color = int((frame or color).lstrip("#"), 16)
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
        return layer

    # cells and straps, in the scene's order
    legend_layer = {}
    for entry in scene["layers"]:
        layer = add_layer(entry["color"], fill=not entry.get("frame_only"), frame=entry.get("outlined"))
        if entry.get("frame_only"):
            # straps as their centre lines, one pixel wide
            for left_x, low_y, right_x, high_y in entry["boxes"]:
                if right_x - left_x < high_y - low_y:
                    middle = (left_x + right_x) / 2
                    ends = [db.DPoint(middle, low_y), db.DPoint(middle, high_y)]
                else:
                    middle = (low_y + high_y) / 2
                    ends = [db.DPoint(left_x, middle), db.DPoint(right_x, middle)]
                cell.shapes(layer).insert(db.DPath(ends, 0))
        else:
            region = db.Region()
            least = entry.get("min_width_px", 0) * scale
            for left_x, low_y, right_x, high_y in entry["boxes"]:
                widen_x = max(0.0, least - (right_x - left_x)) / 2
                widen_y = max(0.0, least - (high_y - low_y)) / 2
                box = db.DBox(left_x - widen_x, low_y - widen_y, right_x + widen_x, high_y + widen_y)
                region.insert(box.to_itype(layout.dbu))
            cell.shapes(layer).insert(region.merged())
        legend_layer[entry["name"]] = layer

    outline = add_layer("#000000", fill=False, width=2)
    cell.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
    ink = add_layer("#000000")
    paper = add_layer("#ffffff", frame="#000000")
    # the text layer's frame colour marks each text's origin, so it is white
    text = add_layer("#ffffff", fill=False)

    def label(string, x, y, halign=0, valign=1):
        shape = db.DText(string, db.DTrans(db.DVector(x, y)))
        shape.halign, shape.valign = halign, valign
        cell.shapes(text).insert(shape)

    # boxed labels, such as block instances
    for entry in scene.get("labels", []):
        if entry.get("boxed"):
            half_width = (len(entry["text"]) + 1) * char * scale / 2
            half_height = 0.6 * line * scale
            cell.shapes(paper).insert(db.DBox(entry["x"] - half_width, entry["y"] - half_height,
                                              entry["x"] + half_width, entry["y"] + half_height))
        label(entry["text"], entry["x"], entry["y"], 1, 1)

    # pins: a tick for each, a bracket over each family, and its name
    for edge in ("west", "east", "south", "north"):
        families = [pin for pin in pins if pin["edge"] == edge]
        if not families:
            continue
        vertical = edge in ("west", "east")
        outward = -1 if edge in ("west", "south") else 1
        base = {"west": x0, "east": x1, "south": y0, "north": y1}[edge]
        spans = []
        lane_of = pin_lanes(families)
        for family in families:
            along = [point[1] if vertical else point[0] for point in family["points"]]
            for position in along:
                tick = sorted([base, base + outward * PIN_TICK * scale])
                half = 0.5 * scale
                box = db.DBox(tick[0], position - half, tick[1], position + half) if vertical else \
                    db.DBox(position - half, tick[0], position + half, tick[1])
                cell.shapes(ink).insert(box)
            low, high = min(along), max(along)
            bracket = base + outward * (PIN_BRACKET + LANE * lane_of[family["name"]]) * scale
            thick = sorted([bracket, bracket + outward * 2 * scale])
            cell.shapes(ink).insert(db.DBox(thick[0], low, thick[1], high) if vertical else
                                    db.DBox(low, thick[0], high, thick[1]))
            spans.append(((low + high) / 2, family["name"]))
        gap = (line if vertical else char) * scale
        if vertical:
            centers = spread([center for center, _ in spans], gap)
        else:
            # names along a horizontal edge take their width
            centers, last_end = [], None
            for center, name in sorted(spans):
                half_width = len(name) * char * scale / 2
                center = max(center, last_end + half_width + gap) if last_end is not None else center
                centers.append(center)
                last_end = center + half_width
        outside = base + outward * pin_room[edge] * scale
        for center, (_, name) in zip(centers, sorted(spans)):
            if vertical:
                label(name, outside, center, 2 if edge == "west" else 0, 1)
            else:
                label(name, center, outside, 1, 2 if edge == "north" else 0)

    # title
    title_top = y1 + (top - 8) * scale
    for number, string in enumerate(title_lines):
        label(string, x0 - (left - 10) * scale, title_top - number * line * scale, 0, 0)

    # legend, by column
    swatch = 2 * char * scale
    lines_only = {entry["name"] for entry in scene["layers"] if entry.get("frame_only")}
    for number, name in enumerate(scene["legend"]):
        column, row = number // rows, number % rows
        x = x0 - (left - 10) * scale + column * (legend_width + 3 * char) * scale
        y = y0 - ((bottom - 10 - rows * line) + row * line + line / 2) * scale
        layer = legend_layer.get(name, ink)
        if name in lines_only:
            cell.shapes(layer).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + swatch * 0.8, y)], 0))
        else:
            cell.shapes(layer).insert(db.DBox(x, y - 0.35 * line * scale, x + swatch * 0.8, y + 0.35 * line * scale))
        label(name, x + swatch + char / 2 * scale, y, 0, 1)

    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", str(args.font_size))
    view.set_config("grid-visible", "false")
    view.select_cell(cell.cell_index(), index)
    view.max_hier()
    box = db.DBox(x0 - left * scale, y0 - bottom * scale, x0 - left * scale + args.width * scale,
                  y0 - bottom * scale + height * scale)
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, box, False)
    print(f"{args.png}: {args.width} x {height} pixels, {len(scene['layers'])} layers, {len(scene['legend'])} legend entries")


if __name__ == "__main__":
    main()

"""Map of the top: its hardened tiles as labelled boxes, the spine's cells and the top strap layer of the supply grid.

Usage: openroad -python top_map.py TOP.odb SCENE.json [--reference CLOSED.odb] [--title TEXT]
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_items as items  # noqa: E402

TOOL = "TOP-MAP"
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
GROUPS = [
    ("spine cells", "#e08214"),
    ("clock tree", "#4d4d4d"),
    ("port buffers", "#969696"),
    ("taps, fill and decap", "#e3e3e3"),
]
RULES = [
    (re.compile(r"^(clkbuf_|clkload|delaybuf_|clock_)"), "clock tree"),
    (re.compile(r"^(port_buffer_|input\d+$|output\d+$)"), "port buffers"),
]
STRAP_COLORS = {"POWER": "#d6604d", "GROUND": "#4393c3"}


def shape_key(box):
    return tuple(round(value, 3) for value in box)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("scene", help="scene for draw_scene.py")
    parser.add_argument("--reference", help="database before the repair; straps missing from it are marked")
    parser.add_argument("--strap-layer", default="M7")
    parser.add_argument("--title", default="")
    parser.add_argument("--table", help="also write the group table to this file")
    args = parser.parse_args()

    block = items.open_block(args.odb, TOOL)

    # tiles and the top's own cells
    tiles = []
    boxes = collections.defaultdict(list)
    cells = collections.Counter()
    area = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            tiles.append(inst)
            continue
        name = items.plain(inst.getName())
        if master.getType() in PHYSICAL_TYPES:
            group = "taps, fill and decap"
        else:
            group = next((group for pattern, group in RULES if pattern.match(name)), "spine cells")
        boxes[group].append(items.microns(block, inst.getBBox()))
        cells[group] += 1
        area[group] += items.cell_area(block, inst)
    if not tiles:
        items.fail(TOOL, f"{args.odb} has no block instance")
    tiles.sort(key=lambda inst: items.plain(inst.getName()))

    # straps, and those that the repair added
    straps = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() not in STRAP_COLORS:
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == args.strap_layer:
                    straps[net.getName(), net.getSigType()].append(items.microns(block, shape))
    if not straps:
        items.fail(TOOL, f"{args.odb} has no supply strap on {args.strap_layer}")
    added = []
    if args.reference:
        reference = items.open_block(args.reference, TOOL)
        before = {shape_key(box) for found in items.straps(reference, [args.strap_layer]).values() for box in found}
        if not before:
            items.fail(TOOL, f"{args.reference} has no supply strap on {args.strap_layer}")
        added = [(net, box) for (net, _), found in straps.items() for box in found if shape_key(box) not in before]

    # table
    lines = [f"{'group':24} {'cells':>7} {'area um2':>10}"]
    for name, _ in GROUPS:
        lines.append(f"{name:24} {cells[name]:7d} {area[name]:10.1f}")
    tile_area = sum(items.cell_area(block, inst) for inst in tiles)
    lines.append(f"{'tiles':24} {len(tiles):7d} {tile_area:10.1f}")
    for (net, kind), found in sorted(straps.items()):
        lines.append(f"{net} {args.strap_layer} shapes {len(found)}")
    if args.reference:
        lines.append(f"{args.strap_layer} shapes missing from {args.reference}: {len(added)}")
        for net, box in sorted(added):
            lines.append(f"  {net} x {(box[0] + box[2]) / 2:.3f} um, y {box[1]:.3f} to {box[3]:.3f} um")
    table = "\n".join(lines)
    print(table)
    if args.table:
        with open(args.table, "w") as stream:
            stream.write(table + "\n")

    # scene: fill at the bottom, then tiles, cells and straps
    groups = [{"name": f"{name}, {cells[name]:,} cells, {area[name]:,.0f} um2", "color": color,
               "boxes": boxes[name]} for name, color in GROUPS]
    tile_layer = {"name": f"{len(tiles)} tiles ({tiles[0].getMaster().getName()})", "color": "#d9e4ef",
                  "boxes": [items.microns(block, inst.getBBox()) for inst in tiles], "outlined": "#1f3b5a"}
    layers = [groups[-1], tile_layer] + groups[:-1]
    for (net, kind), found in sorted(straps.items()):
        layers.append({"name": f"{args.strap_layer} {net} straps", "color": STRAP_COLORS[kind], "boxes": found,
                       "frame_only": True})
    if args.reference:
        layers.append({"name": f"{args.strap_layer} straps added by the repair, {len(added)}", "color": "#d01c8b",
                       "boxes": [box for _, box in added], "min_width_px": 3})
    legend = [layer["name"] for layer in [tile_layer] + groups + layers[len(groups) + 1:]]
    labels = []
    for inst in tiles:
        x0, y0, x1, y1 = items.microns(block, inst.getBBox())
        labels.append({"text": f"{items.plain(inst.getName())} {inst.getOrient()}", "x": (x0 + x1) / 2,
                       "y": (y0 + y1) / 2, "boxed": True})
    notes = []
    if args.reference:
        notes.append(f"straps missing from {args.reference} are marked as added by the repair")
    scene = {
        "title": args.title or f"{block.getName()}, {items.fingerprint(args.odb)}",
        "notes": notes,
        "die": items.die(block),
        "layers": layers,
        "legend": legend,
        "labels": labels,
        "pins": items.pin_groups(block),
    }
    items.write_scene(args.scene, scene)
    print(f"{args.scene}: {len(tiles)} tiles, {sum(cells.values())} top cells, "
          f"{sum(len(found) for found in straps.values())} strap shapes, {len(added)} added")


if __name__ == "__main__":
    main()

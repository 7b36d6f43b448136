import argparse
import re
import sys

import odb
from openroad import Design, Tech

PIN_LENGTH_UM = 0.192


def microns(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def track_grid(block, layer_name, vertical):
    """Positions of a layer's tracks across the edge, in database units."""
    layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    return list(grid.getGridX() if vertical else grid.getGridY())


def supply_boxes(block, layer):
    """Supply wires on a layer, as (x_min, y_min, x_max, y_max)."""
    boxes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer.getName():
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def clear(box, boxes, spacing):
    """True when the box keeps the spacing to every one of boxes."""
    x0, y0, x1, y1 = box
    return all(x1 + spacing <= b[0] or b[2] + spacing <= x0 or y1 + spacing <= b[1] or b[3] + spacing <= y0 for b in boxes)


def place(block, bterm, layer, box):
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, *box)
    bpin.setPlacementStatus("FIRM")


def port_order(name):
    """Sort key: the name without its index, then the index."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def match_stage(name):
    match = re.match(r"m[io]_s(\d+)_", name)
    return int(match.group(1)) if match else None


def port_side(name):
    """West, east, or north and south for the match ports of even and odd stages; None for no edge."""
    if re.match(r"(hv_in_|cfg_|scan_in|scan_en$|test_mode$|clk$|rst_n$)", name):
        return "west"
    if re.match(r"(hv_out_|scan_out)", name):
        return "east"
    stage = match_stage(name)
    if stage is not None:
        return "north" if stage % 2 == 0 else "south"
    return None


def scan_stage(name):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    return int(match.group(1)) // 8 if match else None


def side_groups(ports, side):
    """West and east pins in order from north to south.

    Chain pins of the north tiles lead, those of the south tiles close, and the
    header sits at the middle, level with the spine.
    """
    header = "hv_in_" if side == "west" else "hv_out_"
    scan = "scan_in" if side == "west" else "scan_out"
    north, south, top_chains, control, vector = [], [], [], [], []
    for name in sorted(ports, key=port_order):
        stage = scan_stage(name)
        if name.startswith(header):
            vector.append(name)
        elif name.startswith(scan) and stage is not None and stage < 8:
            (north if stage % 2 == 0 else south).append(name)
        elif name.startswith(scan):
            top_chains.append(name)
        else:
            control.append(name)
    # valid ahead of data
    vector.sort(key=lambda name: (not name.endswith("valid"), port_order(name)))
    return north + control + vector + top_chains + south


def side_box(block, side, layer, y):
    die = block.getDieArea()
    half = layer.getWidth() // 2
    length = microns(block, PIN_LENGTH_UM)
    if side == "west":
        return (die.xMin(), y - half, die.xMin() + length, y + half)
    return (die.xMax() - length, y - half, die.xMax(), y + half)


def edge_slots(block, side, layers, spacing_tracks, low, high):
    """Pin positions on the west or east edge clear of the supply straps, as (y, layer) sorted by y."""
    tech = block.getDataBase().getTech()
    slots = []
    for layer_name, step in zip(layers, spacing_tracks):
        tracks = track_grid(block, layer_name, vertical=False)
        layer = tech.findLayer(layer_name)
        straps = supply_boxes(block, layer)
        slots += [(y, layer) for y in tracks[::step]
                  if low <= y <= high and clear(side_box(block, side, layer, y), straps, layer.getSpacing())]
    return sorted(slots, key=lambda slot: slot[0])


def place_side(block, names, side, layers, spacing_tracks, center, pitch_um):
    """Pins over a window of the edge centered on the spine, widened by what the straps take."""
    span = microns(block, pitch_um * len(names))
    while True:
        slots = edge_slots(block, side, layers, spacing_tracks, center - span // 2, center + span // 2)
        if len(slots) >= len(names):
            break
        if span > block.getDieArea().dy():
            raise SystemExit(f"{side}: {len(names)} pins but {len(slots)} slots")
        span += microns(block, 1.0)
    # spread the pins evenly over the slots, first name to the north
    chosen = [slots[len(slots) - 1 - (i * len(slots)) // len(names)] for i in range(len(names))]
    for name, (y, layer) in zip(names, chosen):
        place(block, block.findBTerm(name), layer, side_box(block, side, layer, y))


def tile_pin(bterm):
    """The tile pin on the port's net."""
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().isBlock():
            return iterm
    return None


def place_match_pins(block, layer_name):
    """Match pins on the edge that faces the tile's match edge, each in line with its tile pin."""
    tech = block.getDataBase().getTech()
    layer = tech.findLayer(layer_name)
    die = block.getDieArea()
    tracks = track_grid(block, layer_name, vertical=True)
    length = microns(block, PIN_LENGTH_UM)
    half = layer.getWidth() // 2
    straps = supply_boxes(block, layer)
    used = set()
    count = 0
    for bterm in block.getBTerms():
        side = port_side(bterm.getName())
        if side not in ("north", "south"):
            continue
        stage = match_stage(bterm.getName())
        iterm = tile_pin(bterm)
        if iterm is None or iterm.getInst().getName() != f"u_stage{stage}":
            raise SystemExit(f"{bterm.getName()} reaches no pin of u_stage{stage}")
        box = iterm.getBBox()
        center = (box.xMin() + box.xMax()) // 2
        x = min(tracks, key=lambda track: abs(track - center))
        north = side == "north"
        if (north, x) in used:
            raise SystemExit(f"{bterm.getName()}: track at {x} taken twice")
        used.add((north, x))
        if north:
            rect = (x - half, die.yMax() - length, x + half, die.yMax())
        else:
            rect = (x - half, die.yMin(), x + half, die.yMin() + length)
        if not clear(rect, straps, layer.getSpacing()):
            raise SystemExit(f"{bterm.getName()} at {x} meets a supply strap")
        place(block, bterm, layer, rect)
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--side-layers", default="M4 M6")
    parser.add_argument("--side-spacing", default="3 2", help="tracks between pins, per layer")
    parser.add_argument("--side-pitch", type=float, default=0.068, help="um of edge per pin")
    parser.add_argument("--match-layer", default="M5")
    parser.add_argument("--report")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    block = design.getBlock()


    # the spine's middle, between the two rows of tiles
    tiles = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    south_top = max(inst.getBBox().yMax() for inst in tiles if inst.getBBox().yMin() < block.getDieArea().yCenter())
    north_bottom = min(inst.getBBox().yMin() for inst in tiles if inst.getBBox().yMin() > block.getDieArea().yCenter())
    center = (south_top + north_bottom) // 2

    names = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    west = [name for name in names if port_side(name) == "west"]
    east = [name for name in names if port_side(name) == "east"]
    layers = args.side_layers.split()
    spacing = [int(step) for step in args.side_spacing.split()]
    place_side(block, side_groups(west, "west"), "west", layers, spacing, center, args.side_pitch)
    place_side(block, side_groups(east, "east"), "east", layers, spacing, center, args.side_pitch)
    match = place_match_pins(block, args.match_layer)

    unplaced = [bterm.getName() for bterm in block.getBTerms()
                if not list(bterm.getBPins()) and bterm.getSigType() not in ("POWER", "GROUND")]
    if unplaced:
        raise SystemExit(f"{len(unplaced)} ports have no side: {unplaced[:5]}")
    lines = [f"west {len(west)}", f"east {len(east)}", f"match {match}"]
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    design.writeDb(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())

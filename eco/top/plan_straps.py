"""Plan of the M7 straps added over the hot tiles: a VDD and a VSS strap beside
the midpoint of each tile's supply pins, with vias down to the pins and up to
the M8 straps, and the signal nets whose wires the new shapes touch."""
import argparse
import collections
import csv
import sys

import odb

NETS = ("VDD", "VSS")
STRAP_UM = 0.544
# M7's spacing for wide wires is 0.072 um; the rest is room for end-of-line rules
CLEARANCE_UM = 0.1
# a strap of the net this near the pins' midpoint already serves it
NEAR_UM = 0.3
PIN_VIA = "via6_7_544_288_4_7_78_78"
MESH_VIA = "via7_8_544_1500_19_7_78_78"


class PlanError(Exception):
    pass


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def layers_of(shape):
    if not shape.isVia():
        return [shape.getTechLayer().getName()]
    via = shape.getTechVia() or shape.getBlockVia()
    return [layer.getName() for layer in (via.getBottomLayer(), via.getTopLayer())]


# each supply net's M7 and M8 shapes
def grid_shapes(block):
    shapes = collections.defaultdict(list)
    for net_name in NETS:
        for swire in block.findNet(net_name).getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in ("M7", "M8"):
                    shapes[(net_name, box.getTechLayer().getName())].append(box_of(box))
    return shapes


# a tile's supply pins in the top's coordinates
def pin_boxes(inst, net_name):
    boxes = []
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getName() == net_name:
            boxes += [box_of(rect) for layer, rect in iterm.getGeometries() if layer.getName() == "M6"]
    if not boxes:
        raise PlanError(f"{inst.getName()} has no M6 pin on {net_name}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("hotspots", help="tiles.csv of the maps before repair")
    parser.add_argument("plan")
    parser.add_argument("--target-pct", type=float, required=True, help="a tile whose pins drop more is repaired")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    for name in (PIN_VIA, MESH_VIA):
        if block.findVia(name) is None:
            raise PlanError(f"the grid has no via {name}")

    with open(args.hotspots) as stream:
        tiles = {row["tile"]: row for row in csv.DictReader(stream)}
    hot = [tile for tile, row in tiles.items() if float(row["worst_pct"]) > args.target_pct]
    if not hot:
        raise PlanError(f"no tile of {args.hotspots} is over {args.target_pct}%")

    m7 = tech.findLayer("M7")
    grid = block.findTrackGrid(m7)
    track_origin, track_count, track_step = grid.getGridPatternX(0)
    width = int(round(STRAP_UM * dbu))
    clearance = int(round(CLEARANCE_UM * dbu))
    existing = grid_shapes(block)
    taken = [box for net_name in NETS for box in existing[(net_name, "M7")]]

    def free(x, low, high):
        box = (x - width // 2 - clearance, low, x + width // 2 + clearance, high)
        return not any(overlaps(box, other) for other in taken)

    plan = []
    new_shapes = []
    lines = []
    counts = collections.Counter()
    for tile in hot:
        inst = block.findInst(tile)
        if inst is None:
            raise PlanError(f"no tile {tile}")
        pins = {net_name: pin_boxes(inst, net_name) for net_name in NETS}
        # the midpoint of the pins, where the top's analysis draws their current
        middle = {net_name: sum((box[0] + box[2]) // 2 for box in boxes) // len(boxes)
                  for net_name, boxes in pins.items()}
        spans = {}
        for net_name in NETS:
            low = min(box[1] for box in pins[net_name])
            high = max(box[3] for box in pins[net_name])
            # out to the same net's M8 straps at or beyond the last pins, so
            # that each end sits on a via
            below = [box[1] for box in existing[(net_name, "M8")] if box[1] <= low]
            above = [box[3] for box in existing[(net_name, "M8")] if box[3] >= high]
            spans[net_name] = (max(below, default=low), min(above, default=high))
        # the worse rail first, on the free track nearest the midpoint
        order = sorted(NETS, key=lambda net_name: -float(tiles[tile][f"{net_name.lower()}_mv"]))
        for net_name in order:
            low, high = spans[net_name]
            target = middle[net_name]
            nearest = min(abs((box[0] + box[2]) // 2 - target) for box in existing[(net_name, "M7")])
            if nearest <= NEAR_UM * dbu:
                lines.append(f"{tile} {net_name} strap {nearest / dbu:.3f} um from the pins' midpoint already: none added")
                continue
            first = (target - track_origin) // track_step
            chosen = None
            for step in range(0, 60):
                for index in (first - step, first + step + 1):
                    x = track_origin + index * track_step
                    if 0 <= index < track_count and free(x, low, high):
                        if chosen is None or abs(x - target) < abs(chosen - target):
                            chosen = x
                if chosen is not None:
                    break
            if chosen is None:
                raise PlanError(f"no free M7 track near the {net_name} pins' midpoint of {tile}")
            strap = (chosen - width // 2, low, chosen + width // 2, high)
            taken.append(strap)
            new_shapes.append(("M7", strap))
            plan.append(f"wire {net_name} M7 {strap[0]} {strap[1]} {strap[2]} {strap[3]}")
            counts[f"{net_name} straps"] += 1
            vias = 0
            for box in pins[net_name]:
                if box[0] <= chosen <= box[2]:
                    plan.append(f"via {net_name} {PIN_VIA} {chosen} {(box[1] + box[3]) // 2}")
                    vias += 1
            mesh = 0
            for box in existing[(net_name, "M8")]:
                if low <= box[1] and box[3] <= high and box[0] <= chosen <= box[2]:
                    plan.append(f"via {net_name} {MESH_VIA} {chosen} {(box[1] + box[3]) // 2}")
                    mesh += 1
            counts[f"{net_name} {PIN_VIA}"] += vias
            counts[f"{net_name} {MESH_VIA}"] += mesh
            lines.append(f"{tile} {net_name} strap at x {chosen / dbu:.3f} um, {(chosen - target) / dbu:+.3f} um from "
                         f"the pins' midpoint, y {low / dbu:.3f} to {high / dbu:.3f} um, {vias} pin vias, {mesh} M8 vias")

    # signal wires within the clearance of a new strap lose their wires
    zones = [(box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance) for layer, box in new_shapes]
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == "M7" and any(overlaps(zone, box_of(box)) for zone in zones):
                    raise PlanError(f"a new strap comes within {CLEARANCE_UM} um of pin {bterm.getName()}")
    cleared = []
    path = odb.dbWirePath()
    point = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        found = False
        while not found and walker.getNextPath(path):
            while walker.getNextShape(point):
                shape = point.shape
                if "M7" in layers_of(shape) and any(overlaps(zone, box_of(shape)) for zone in zones):
                    found = True
                    break
        if found:
            cleared.append(net.getName())
    plan += [f"clear {name}" for name in cleared]

    with open(args.plan, "w") as stream:
        stream.write("\n".join(plan) + "\n")
    lines = [f"tiles over {args.target_pct}%: {' '.join(hot)}"] + lines
    lines += [f"{key} {value}" for key, value in sorted(counts.items())]
    lines.append(f"signal nets cleared {len(cleared)}: {' '.join(cleared)}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        sys.exit(f"STRAP-PLAN FAIL: {error}")

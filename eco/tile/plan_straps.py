"""Plan of the added M5 strap pairs: the hot windows of the drop maps, each
halved by a VDD and VSS pair copied from the pair on its left, and the signal
nets to reroute, those whose wires the new shapes would touch and those
whose wires run on past a pin's last access point."""
import argparse
import bisect
import collections
import csv
import sys

import odb

NETS = ("VDD", "VSS")
# the wide wires' spacing on M3 to M5, with room for the end-of-line rules
CLEARANCE_UM = 0.08
CHECKED_LAYERS = ("M3", "M4", "M5")


class PlanError(Exception):
    pass


def grid_of(block, net_name):
    net = block.findNet(net_name)
    straps = {}
    rows = set()
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            shapes.append(box)
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer == "M5" and box.getDY() > box.getDX():
                straps[(box.xMin() + box.xMax()) // 2] = box
            elif layer == "M6":
                rows.add((box.yMin() + box.yMax()) // 2)
    if not straps or not rows:
        raise PlanError(f"{net_name} has no M5 or M6 straps")
    return net, straps, sorted(rows), shapes


def layers_of(box):
    if not box.isVia():
        return [box.getTechLayer().getName()]
    via = box.getTechVia() or box.getBlockVia()
    return [layer.getName() for layer in (via.getBottomLayer(), via.getTopLayer())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def access_points(block):
    points = collections.defaultdict(list)
    for point in block.getAccessPoints():
        mpin = point.getMPin()
        if mpin is not None:
            x, y = point.getPoint()
            points[mpin.getMTerm()].append((point.getLayer().getName(), x, y))
    if not points:
        raise PlanError("the database holds no access points of cell pins")
    return points


def line_between(lines, low, high):
    index = bisect.bisect_left(lines, low)
    return index < len(lines) and lines[index] <= high


# A wire read from the database that joins a pin at its last access point
# and runs on along the pin across a gcell line can stop the detailed router
# (DRT-1231) when a routing box starts on that line, since the box holds a
# piece of the pin but none of its access points. Such nets are routed again
# from their guides, as after a stop.
def runs_past_access(iterm, contacts, points, gcell_lines):
    pins = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            for layer, rect in iterm.getGeometries()]
    origin_x, origin_y = iterm.getInst().getLocation()
    inside = []
    for layer, x, y in points.get(iterm.getMTerm(), ()):
        x, y = origin_x + x, origin_y + y
        if any(name == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for name, box in pins):
            inside.append((x, y))
    for layer, contact in contacts:
        for name, box in pins:
            if name != layer:
                continue
            common = (max(box[0], contact[0]), max(box[1], contact[1]),
                      min(box[2], contact[2]), min(box[3], contact[3]))
            if common[0] > common[2] or common[1] > common[3]:
                continue
            if not inside:
                raise PlanError(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                                "is routed but has no access point in the database")
            for axis in (0, 1):
                low = min(point[axis] for point in inside)
                high = max(point[axis] for point in inside)
                if (common[axis + 2] > high and line_between(gcell_lines[axis], high + 1, common[axis + 2])) or \
                   (common[axis] < low and line_between(gcell_lines[axis], common[axis], low - 1)):
                    return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("windows", help="windows.csv of the maps before repair")
    parser.add_argument("plan")
    parser.add_argument("--hot-share", type=float, required=True,
                        help="a window at or above this share of the worst window's drop is repaired")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # hot windows, by strap column and M6 row, on either rail. The bar is a
    # share of the worst full-width window, so that the plan follows the
    # map's shape and not the power level that the maps were read at.
    if not 0.0 < args.hot_share <= 1.0:
        raise PlanError(f"--hot-share {args.hot_share} is not in (0, 1]")
    windows = []
    with open(args.windows) as stream:
        for row in csv.DictReader(stream):
            width = float(row["x_high"]) - float(row["x_low"])
            if int(row["column"]) >= 0 and width >= 5.0:
                windows.append(((int(row["column"]), int(row["row"])), float(row["worst_mv"])))
    if not windows:
        raise PlanError(f"no full-width window in {args.windows}")
    worst_mv = max(drop for _, drop in windows)
    hot_mv = args.hot_share * worst_mv
    hot = {}
    for key, drop in windows:
        if drop >= hot_mv:
            hot[key] = max(hot.get(key, 0.0), drop)

    columns = collections.defaultdict(list)
    for column, row in sorted(hot):
        columns[column].append(row)
    runs = []
    for column, rows in sorted(columns.items()):
        first = rows[0]
        for previous, row in zip(rows, rows[1:] + [None]):
            if row != previous + 1:
                runs.append((column, first, previous))
                first = row

    plan = []
    new_shapes = []
    counts = collections.Counter()
    for net_name in NETS:
        net, straps, rows, shapes = grid_of(block, net_name)
        xs = sorted(straps)
        half_row = 144
        for column, first, last in runs:
            x_ref = xs[column]
            offset = (xs[column + 1] - x_ref) // 2
            strap = straps[x_ref]
            low = strap.yMin() if first < 0 else rows[first] - half_row
            high = strap.yMax() if last + 1 >= len(rows) else rows[last + 1] + half_row
            box = (strap.xMin() + offset, low, strap.xMax() + offset, high)
            plan.append(f"wire {net_name} M5 {box[0]} {box[1]} {box[2]} {box[3]}")
            new_shapes.append(("M5", box))
            counts[f"{net_name} straps"] += 1
            counts[f"{net_name} strap_um"] += (high - low) / dbu
            # the via stacks and M3 patches of the reference strap in that span
            for shape in shapes:
                if shape.getDX() > dbu or abs((shape.xMin() + shape.xMax()) // 2 - x_ref) > 100:
                    continue
                if shape is strap or not low <= (shape.yMin() + shape.yMax()) // 2 <= high:
                    continue
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    x, y = shape.getViaXY()
                    plan.append(f"via {net_name} {via.getName()} {x + offset} {y}")
                    counts[f"{net_name} {via.getName()}"] += 1
                    for layer in layers_of(shape):
                        new_shapes.append((layer, (shape.xMin() + offset, shape.yMin(), shape.xMax() + offset, shape.yMax())))
                else:
                    layer = shape.getTechLayer().getName()
                    if layer == "M5":
                        continue
                    plan.append(f"wire {net_name} {layer} {shape.xMin() + offset} {shape.yMin()} "
                                f"{shape.xMax() + offset} {shape.yMax()}")
                    new_shapes.append((layer, (shape.xMin() + offset, shape.yMin(), shape.xMax() + offset, shape.yMax())))
                    counts[f"{net_name} {layer} patches"] += 1

    # keep-out of the new shapes, by layer and in 2 um columns
    clearance = int(CLEARANCE_UM * dbu)
    bucket = 2 * dbu
    zones = collections.defaultdict(list)
    for layer, box in new_shapes:
        if layer not in CHECKED_LAYERS:
            continue
        grown = (box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance)
        for index in range(grown[0] // bucket, grown[2] // bucket + 1):
            zones[(layer, index)].append(grown)

    def touches(layer, box):
        for index in range(box[0] // bucket, box[2] // bucket + 1):
            for zone in zones.get((layer, index), ()):
                if overlaps(zone, box):
                    return True
        return False

    # pins cannot move: a strap near one stops the plan
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if touches(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                    raise PlanError(f"a new strap comes within {CLEARANCE_UM} um of pin {bterm.getName()}")

    grid = block.getGCellGrid()
    if grid is None or not grid.getGridX() or not grid.getGridY():
        raise PlanError("the database holds no gcell grid")
    gcell_lines = (sorted(grid.getGridX()), sorted(grid.getGridY()))
    points = access_points(block)

    cleared = []
    past_access = []
    path = odb.dbWirePath()
    point = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        shapes = []
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(point):
                shape = point.shape
                shapes.append((shape.isVia(), layers_of(shape), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()),
                               point.point.x(), point.point.y()))
        if any(touches(layer, box) for _, layers, box, _, _ in shapes for layer in layers):
            cleared.append(net.getName())
            continue

        # a via joins a pin at its origin, a wire along its length
        contacts = []
        for via, layers, box, x, y in shapes:
            if via:
                contacts += [(layer, (x, y, x, y)) for layer in layers]
            else:
                contacts.append((layers[0], box))
        if any(runs_past_access(iterm, contacts, points, gcell_lines) for iterm in net.getITerms()):
            past_access.append(net.getName())

    for name in cleared + past_access:
        plan.append(f"clear {name}")

    with open(args.plan, "w") as stream:
        stream.write("\n".join(plan) + "\n")
    lines = [f"hot windows {len(hot)} of {len({key for key, _ in windows})} (at or above {hot_mv:.3f} mV, {args.hot_share} of the worst "
             f"window's {worst_mv:.3f} mV), strap runs {len(runs)} a net"]
    lines += [f"{key} {value:.1f}" if isinstance(value, float) else f"{key} {value}" for key, value in sorted(counts.items())]
    lines.append(f"signal nets cleared {len(cleared)}")
    lines.append(f"signal nets cleared past a pin's access {len(past_access)}")
    lines += [f"run column {column} rows {first} to {last}" for column, first, last in runs]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        sys.exit(f"STRAP-PLAN FAIL: {error}")

import argparse
import re
import sys

import odb


def edge_of(box, die):
    sides = []
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.yMax() == die.yMax():
        sides.append("north")
    return sides[0] if len(sides) == 1 else "inside"


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("report")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    rows = []
    supplies = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = sorted({box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()})
            supplies.append((name, bterm.getSigType().lower(), " ".join(layers) or "none"))
            continue
        bpins = list(bterm.getBPins())
        if len(bpins) != 1 or len(list(bpins[0].getBoxes())) != 1:
            sys.exit(f"error: {name} has {len(bpins)} pins, not one of one shape")
        box = list(bpins[0].getBoxes())[0]
        edge = edge_of(box, die)
        if edge == "inside":
            sys.exit(f"error: {name} does not lie on exactly one die edge")
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        rows.append((name, bterm.getIoType().lower(), edge, box.getTechLayer().getName(), x, y))

    # groups: a bus or single port on one edge
    groups = {}
    for name, direction, edge, layer, x, y in rows:
        base, index = split_name(name)
        along = y if edge in ("west", "east") else x
        key = (base, direction, edge)
        entry = groups.setdefault(key, {"count": 0, "indices": [], "layers": set(), "low": along, "high": along})
        entry["count"] += 1
        entry["layers"].add(layer)
        if index is not None:
            entry["indices"].append(index)
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)

    with open(args.report, "w") as report:
        report.write(f"# die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, from {args.database}\n")
        report.write("# positions in um from the die's lower left corner, along the edge\n")
        report.write("# group direction edge layers pins bits from_um to_um\n")
        order = {"west": 0, "north": 1, "east": 2, "south": 3}
        for key in sorted(groups, key=lambda key: (order[key[2]], groups[key]["low"], key[0])):
            base, direction, edge = key
            entry = groups[key]
            indices = entry["indices"]
            bits = f"{max(indices)}:{min(indices)}" if indices else "-"
            layers = ",".join(sorted(entry["layers"]))
            report.write(f"group {base} {direction} {edge} {layers} {entry['count']} {bits} "
                         f"{entry['low']:.3f} {entry['high']:.3f}\n")
        for name, use, layers in sorted(supplies):
            report.write(f"supply {name} {use} {layers}\n")
        report.write("# port name direction edge layer x_um y_um\n")
        for name, direction, edge, layer, x, y in sorted(rows, key=lambda row: (split_name(row[0])[0], split_name(row[0])[1] or 0)):
            report.write(f"port {name} {direction} {edge} {layer} {x:.3f} {y:.3f}\n")
    print(f"{len(rows)} signal ports in {len(groups)} groups, {len(supplies)} supply ports")


if __name__ == "__main__":
    main()

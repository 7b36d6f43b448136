"""Hot spots of the top's static drop maps: the worst drop of each rail and
what lies there, the drop at each tile's pins, and the worst drop in each
named area (tile centers, the tiles' match-interface edge bands, the spine's
retime banks and its output bank)."""
import argparse
import csv
import pathlib
import re
import sys

import odb

NETS = ("VDD", "VSS")
# the band along a tile's match edge, one M6 pin pitch deep, with the strip
# of port buffers between that edge and the die's edge
MATCH_BAND_UM = 5.4
# the tile's center, half its width and half its height
CENTER_SHARE = 0.5


class MapError(Exception):
    pass


def read_map(path, nominal):
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise MapError(f"{path} lacks the columns {sorted(needed)}")
        for line, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                raise MapError(f"{path}:{line}: unreadable row")
            rows.append((abs(volts - nominal) * 1e3, x, y, row["Instance"].replace("\\", "")))
    if not rows:
        raise MapError(f"{path} has no rows")
    return rows


# the spine's retime banks from the floorplan's report: the first takes the
# input ports, the last drives the output ports
def read_banks(path):
    banks = []
    pattern = re.compile(r"^(hop\d+) x_um (\S+) (\S+) y_um (\S+) (\S+)")
    for line in pathlib.Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            banks.append((match.group(1), *(float(value) for value in match.groups()[1:])))
    if not banks:
        raise MapError(f"no retime bank in {path}")
    banks.sort(key=lambda bank: bank[1])
    named = []
    for index, (name, x0, x1, y0, y1) in enumerate(banks):
        label = f"spine bank {name}"
        if index == 0:
            label += " (input bank)"
        elif index == len(banks) - 1:
            label += " (output bank)"
        named.append((label, (x0, y0, x1, y1)))
    return named


def tile_areas(block):
    dbu = block.getDbUnitsPerMicron()
    outline = block.getDieArea()
    die = tuple(value / dbu for value in (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()))
    tiles = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        x0, y0, x1, y1 = (value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        # south tiles face the die's south edge with their match edge, north
        # tiles (mirrored) its north edge
        if inst.getOrient() == "MX":
            band = (x0, y1 - MATCH_BAND_UM, x1, die[3])
        else:
            band = (x0, die[1], x1, y0 + MATCH_BAND_UM)
        dx, dy = (x1 - x0) * CENTER_SHARE / 2, (y1 - y0) * CENTER_SHARE / 2
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        center = (middle[0] - dx, middle[1] - dy, middle[0] + dx, middle[1] + dy)
        tiles[inst.getName()] = {"box": (x0, y0, x1, y1), "band": band, "center": center, "inst": inst}
    if not tiles:
        raise MapError("no tile in the database")
    return tiles


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def place_of(x, y, tiles, banks):
    for name, tile in sorted(tiles.items()):
        if inside(tile["box"], x, y):
            if inside(tile["band"], x, y):
                return f"{name}, its match-interface edge band"
            if inside(tile["center"], x, y):
                return f"{name}, its center"
            return name
    for label, box in banks:
        if inside(box, x, y):
            return label
    return "spine or port strip, outside the banks"


# distance from the midpoint of a tile's pins of a net to the nearest M7
# strap of that net, where the analysis draws each pin's current
def strap_offsets(block, tiles):
    dbu = block.getDbUnitsPerMicron()
    straps = {net: [] for net in NETS}
    for net in NETS:
        for swire in block.findNet(net).getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M7":
                    straps[net].append((box.xMin() + box.xMax()) / 2 / dbu)
    offsets = {}
    for name, tile in tiles.items():
        inst = tile["inst"]
        for net in NETS:
            centers = [(rect.xMin() + rect.xMax()) / 2 / dbu
                       for iterm in inst.getITerms()
                       if iterm.getNet() is not None and iterm.getNet().getName() == net
                       for layer, rect in iterm.getGeometries()]
            if not centers or not straps[net]:
                raise MapError(f"no {net} pins on {name} or no {net} M7 straps")
            middle = sum(centers) / len(centers)
            offsets[(name, net)] = min(abs(x - middle) for x in straps[net])
    return offsets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--maps", required=True, help="signoff's ir folder")
    parser.add_argument("--odb", required=True, help="the database that the maps were made from")
    parser.add_argument("--regions", required=True, help="the floorplan's bank report")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tiles = tile_areas(block)
    banks = read_banks(args.regions)
    offsets = strap_offsets(block, tiles)
    maps = {net: read_map(pathlib.Path(args.maps) / f"{net}.voltage.csv", args.supply if net == "VDD" else 0.0)
            for net in NETS}

    lines = [f"maps {args.maps}, database {args.odb}, supply {args.supply} V"]
    for net in NETS:
        drop, x, y, name = max(maps[net])
        lines.append(f"worst {net} {drop:.2f} mV {100 * drop / args.supply / 1e3:.4f}% at {name} "
                     f"({x:.3f}, {y:.3f}): {place_of(x, y, tiles, banks)}")
        # marks for the picture: the worst node and the worst tile pins
        tile = max(row for row in maps[net] if row[3] in tiles)
        marks = f"--mark {x:.1f},{y:.1f},worst_{drop:.2f}mV"
        if tile[3] != name:
            marks += f" --mark {tile[1]:.1f},{tile[2]:.1f},{tile[3]}_{tile[0]:.2f}mV"
        (out / f"{net}.marks").write_text(marks + "\n")

    # each tile's pins: the map's row for the tile instance
    tile_rows = []
    for name in sorted(tiles):
        found = {}
        for net in NETS:
            rows = [row for row in maps[net] if row[3] == name]
            if not rows:
                raise MapError(f"the {net} map has no row for {name}")
            found[net] = max(rows)
        worst = max(found[net][0] for net in NETS)
        tile_rows.append({"tile": name, "x_um": f"{found['VSS'][1]:.3f}", "y_um": f"{found['VSS'][2]:.3f}",
                          "vdd_mv": f"{found['VDD'][0]:.3f}", "vss_mv": f"{found['VSS'][0]:.3f}",
                          "worst_pct": f"{100 * worst / args.supply / 1e3:.4f}",
                          "vdd_strap_um": f"{offsets[(name, 'VDD')]:.3f}",
                          "vss_strap_um": f"{offsets[(name, 'VSS')]:.3f}"})
    with open(out / "tiles.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(tile_rows[0]))
        writer.writeheader()
        writer.writerows(tile_rows)
    lines.append("bumps to tile pins (the map's tile node, at the midpoint of its pins):")
    for row in sorted(tile_rows, key=lambda row: -float(row["worst_pct"])):
        lines.append(f"  {row['tile']} {row['worst_pct']}% VDD {row['vdd_mv']} mV VSS {row['vss_mv']} mV, "
                     f"nearest M7 strap to the pins' midpoint VDD {row['vdd_strap_um']} um "
                     f"VSS {row['vss_strap_um']} um")

    # the named areas; a tile's own cells are not in the top's map, so a
    # tile area shows the top cells and the tile node that stand in it
    areas = []
    for name in sorted(tiles):
        areas.append((f"{name} center", tiles[name]["center"]))
        areas.append((f"{name} match-interface edge band", tiles[name]["band"]))
    areas += banks
    lines.append("named areas, worst drop of the map's nodes inside:")
    for label, box in areas:
        parts = []
        for net in NETS:
            rows = [row for row in maps[net] if inside(box, row[1], row[2])]
            if rows:
                drop, x, y, name = max(rows)
                parts.append(f"{net} {drop:.2f} mV at {name} ({x:.1f}, {y:.1f})")
            else:
                parts.append(f"{net} no node")

        lines.append(f"  {label}: " + ", ".join(parts))
    (out / "hotspots.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (MapError, OSError) as error:
        sys.exit(f"IR-MAPS FAIL: {error}")

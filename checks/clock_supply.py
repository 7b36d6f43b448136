import argparse
import collections
import csv
import pathlib
import re
import sys

import odb

CLOCK_CELL = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
NETS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def name(text):
    return text.replace("\\", "")


def open_block(path):
    if not pathlib.Path(path).is_file():
        raise CheckError(f"missing file {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None:
        raise CheckError(f"no block in {path}")
    return db.getChip().getBlock()


# buffers, inverters and clock gates reached from the clock ports, up to the registers
def clock_cells(block, clocks):
    found = {}
    nets = []
    for clock in clocks:
        bterm = block.findBTerm(clock)
        if bterm is not None and bterm.getNet() is not None:
            nets.append(bterm.getNet())
    if not nets:
        raise CheckError(f"no clock port of {', '.join(clocks)} in {block.getName()}")
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if not CLOCK_CELL.match(master):
                continue
            found[name(inst.getName())] = master
            for other in inst.getITerms():
                if other.getIoType() == "OUTPUT" and other.getNet() is not None:
                    nets.append(other.getNet())
    return found


def pick_maps(candidates):
    for folder in candidates:
        if all((pathlib.Path(folder) / f"{net}.voltage.csv").is_file() for net in NETS):
            return pathlib.Path(folder)
    return None


def describe(folder):
    note = folder / "source.txt"
    return note.read_text().strip() if note.is_file() else "signoff ir output"


# worst drop in volts at each instance, for each net
def read_map(folder, supply):
    drops = {}
    for net, nominal in (("VDD", supply), ("VSS", 0.0)):
        path = folder / f"{net}.voltage.csv"
        with open(path) as stream:
            reader = csv.DictReader(stream)
            if reader.fieldnames is None or not {"Instance", "Voltage"} <= set(reader.fieldnames):
                raise CheckError(f"{path} has no Instance and Voltage columns")
            for line, row in enumerate(reader, 2):
                try:
                    drop = abs(float(row["Voltage"]) - nominal)
                except (TypeError, ValueError):
                    raise CheckError(f"{path}:{line}: no voltage in {row}")
                key = (name(row["Instance"]), net)
                drops[key] = max(drops.get(key, 0.0), drop)
    return drops


# the worse rail at a cell, VDD's drop or VSS's rise, as a share of the supply;
# the requirement holds each rail to its limit ("within 2% per rail")
def cell_drop(drops, inst, supply, where):
    missing = [net for net in NETS if (inst, net) not in drops]
    if missing:
        raise CheckError(f"no {' or '.join(missing)} voltage for {inst} in the {where} map")
    vdd, vss = (drops[(inst, net)] for net in NETS)
    return 100.0 * max(vdd, vss) / supply, vdd, vss


def worst(drops, cells, supply, where):
    rows = [(*cell_drop(drops, inst, supply, where), inst) for inst in sorted(cells)]
    return max(rows)


def line(label, entry, limit):
    share, vdd, vss, inst = entry
    verdict = "over" if share > limit else "within"
    print(f"{label:22s} {share:.3f}% at {inst} (VDD {vdd * 1e3:.2f} mV, VSS {vss * 1e3:.2f} mV), "
          f"{verdict} {limit}%")
    return share <= limit


def main():
    parser = argparse.ArgumentParser(description="supply at every clock buffer's pins, over both levels")
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--tile-maps", nargs="+", required=True, help="folders with NET.voltage.csv, first found wins")
    parser.add_argument("--top-maps", nargs="+", required=True, help="folders with NET.voltage.csv, first found wins")
    parser.add_argument("--tiles", nargs="+", default=[f"u_stage{k}" for k in range(8)])
    parser.add_argument("--supply", type=float, default=0.7, help="volts at the typical corner")
    parser.add_argument("--top-to-tile", type=float, default=1.0, help="percent, bumps to any tile pin")
    parser.add_argument("--in-tile", type=float, default=0.6, help="percent, tile pins to its clock cells")
    parser.add_argument("--total", type=float, default=1.6, help="percent, bumps to a tile's clock cells")
    parser.add_argument("--top-own", type=float, default=1.6, help="percent, bumps to the top's clock cells")
    args = parser.parse_args()

    passed = True
    try:
        tile_maps = pick_maps(args.tile_maps)
        top_maps = pick_maps(args.top_maps)
        if tile_maps is None or top_maps is None:
            missing = [f"{level} (looked in {', '.join(candidates)})"
                       for level, maps, candidates in (("tile", tile_maps, args.tile_maps),
                                                       ("top", top_maps, args.top_maps)) if maps is None]
            raise CheckError("no voltage map for " + "; ".join(missing))
        for level, maps, cells in (("tile", tile_maps, args.tile_odb), ("top", top_maps, args.top_odb)):
            print(f"{level} map {maps}: {describe(maps)}, clock cells of {cells}")
        tile_drops = read_map(tile_maps, args.supply)
        top_drops = read_map(top_maps, args.supply)

        tile_cells = clock_cells(open_block(args.tile_odb), ["clk"])
        top_cells = clock_cells(open_block(args.top_odb), ["clk", "cfg_clk"])
        for level, cells in (("tile", tile_cells), ("top", top_cells)):
            kinds = collections.Counter(CLOCK_CELL.match(master).group(1) for master in cells.values())
            print(f"{level} clock cells {len(cells)}: " + ", ".join(f"{kinds[k]} {k}" for k in sorted(kinds)))
        if not tile_cells:
            raise CheckError("no clock cell in the tile")

        inside = worst(tile_drops, tile_cells, args.supply, "tile")
        pins = worst(top_drops, args.tiles, args.supply, "top")
        passed &= line("in_tile_clock_drop", inside, args.in_tile)
        passed &= line("bumps_to_tile_drop", pins, args.top_to_tile)
        for tile in args.tiles:
            share, vdd, vss = cell_drop(top_drops, tile, args.supply, "top")
            print(f"  {tile} pins {share:.3f}%")

        # the tile's map is the same for every copy, so the worst copy adds to the worst cell,
        # rail by rail
        vdd, vss = pins[1] + inside[1], pins[2] + inside[2]
        total = (100.0 * max(vdd, vss) / args.supply, vdd, vss, f"{pins[3]}/{inside[3]}")
        passed &= line("tile_clock_drop_total", total, args.total)
        if top_cells:
            passed &= line("top_clock_drop", worst(top_drops, top_cells, args.supply, "top"), args.top_own)
    except (CheckError, OSError) as error:
        print(f"fail: cannot run: {error}")
        passed = False

    print(f"CLOCK-SUPPLY {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

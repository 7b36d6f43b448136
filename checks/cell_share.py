import argparse
import pathlib
import sys

import odb

# taps, fill and decap
EXCLUDED_TYPES = {"CORE_WELLTAP", "CORE_SPACER"}


def measure(block):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    cell_area = 0
    macro_area = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += size
            continue
        if master.getType() in EXCLUDED_TYPES:
            continue
        name = master.getName()
        cell_area += size
        if name.endswith("_ASAP7_75t_SL"):
            counts["SLVT"] += 1
        elif name.endswith("_ASAP7_75t_L"):
            counts["LVT"] += 1
        elif name.endswith("_ASAP7_75t_R"):
            counts["RVT"] += 1
        else:
            unknown.append(name)
    return counts, cell_area, macro_area, unknown


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells and utilization of a level's database")
    parser.add_argument("odb")
    parser.add_argument("--level", required=True)
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="percent of cells")
    parser.add_argument("--target", type=float, help="floorplan utilization target, percent")
    args = parser.parse_args()

    if not pathlib.Path(args.odb).is_file():
        print(f"CELL-SHARE {args.level} FAIL: missing file {args.odb}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"CELL-SHARE {args.level} FAIL: no block in {args.odb}")
        return 1

    counts, cell_area, macro_area, unknown = measure(block)
    total = sum(counts.values()) + len(unknown)
    core = block.getCoreArea().area()
    units = block.getDbUnitsPerMicron() ** 2
    print(f"database {args.odb}")
    failures = []
    if unknown:
        failures.append(f"{len(unknown)} cells of no ASAP7 threshold, as {sorted(set(unknown))[0]}")
    if total == 0 or core == 0:
        failures.append("no cells or no core area")
    else:
        print(f"cells {total}, taps and fill excluded")
        for name in ("SLVT", "LVT", "RVT"):
            print(f"{name.lower()}_pct {100.0 * counts[name] / total:.1f} ({counts[name]} cells)")
        slvt = 100.0 * counts["SLVT"] / total
        if slvt > args.slvt_limit:
            failures.append(f"SLVT is {slvt:.1f}% of cells, above {args.slvt_limit:.0f}%")
        print(f"core_area_um2 {core / units:.1f}")
        print(f"cell_area_um2 {cell_area / units:.1f}")
        if macro_area:
            print(f"macro_area_um2 {macro_area / units:.1f}")
        figure = f"utilization_pct {100.0 * (cell_area + macro_area) / core:.1f}"
        if args.target is not None:
            figure += f" (floorplan target {args.target:.0f})"
        print(figure)

    for failure in failures:
        print(f"fail: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"CELL-SHARE {args.level} {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

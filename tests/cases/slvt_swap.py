import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser(description="a copy of a database with cells swapped to their SLVT twins")
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--share", type=float, required=True, help="percent of cells to end as SLVT")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]
    wanted = int(len(cells) * args.share / 100) + 1
    slvt = sum(inst.getMaster().getName().endswith("_ASAP7_75t_SL") for inst in cells)
    for inst in cells:
        if slvt >= wanted:
            break
        name = inst.getMaster().getName()
        for suffix in ("_ASAP7_75t_R", "_ASAP7_75t_L"):
            if name.endswith(suffix):
                twin = db.findMaster(name[: -len(suffix)] + "_ASAP7_75t_SL")
                if twin is not None and inst.swapMaster(twin):
                    slvt += 1
                break
    if slvt < wanted:
        print(f"only {slvt} of {wanted} cells could be SLVT")
        return 1
    odb.write_db(db, args.out)
    print(f"{slvt} of {len(cells)} cells SLVT in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

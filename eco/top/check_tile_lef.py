"""The tile abstract in the top's database against a tile LEF: size, pins,
their directions and shapes, and the obstructions must all agree, since
the top's layout keeps the abstract it was routed with."""
import argparse
import sys

import odb


def shapes(boxes):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in boxes if box.getTechLayer() is not None)


def describe(master):
    pins = {}
    for mterm in master.getMTerms():
        # the top's clock tree marks the tile's clk pin CLOCK, which the LEF gives as SIGNAL
        kind = "SIGNAL" if mterm.getSigType() == "CLOCK" else mterm.getSigType()
        pins[mterm.getName()] = (mterm.getIoType(), kind,
                                 shapes(box for mpin in mterm.getMPins() for box in mpin.getGeometry()))
    return {"size": (master.getWidth(), master.getHeight()), "pins": pins,
            "obstructions": shapes(master.getObstructions())}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", help="the top's database")
    parser.add_argument("tech_lef")
    parser.add_argument("lef", help="the tile's LEF")
    parser.add_argument("--master", default="mau_tile")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    routed = db.findMaster(args.master)
    views = odb.dbDatabase.create()
    odb.read_lef(views, args.tech_lef)
    odb.read_lef(views, args.lef)
    given = views.findMaster(args.master)
    if routed is None or given is None:
        sys.exit(f"TILE-LEF FAIL: no {args.master} in {args.odb if routed is None else args.lef}")

    old, new = describe(routed), describe(given)
    differences = []
    if old["size"] != new["size"]:
        differences.append(f"size {old['size']} against {new['size']}")
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if old["pins"].get(name) != new["pins"].get(name):
            differences.append(f"pin {name}")
    if old["obstructions"] != new["obstructions"]:
        differences.append("obstructions")
    if differences:
        print("\n".join(differences[:20]))
        sys.exit(f"TILE-LEF FAIL: {args.lef} differs from the abstract in {args.odb} in {len(differences)} items")
    print(f"TILE-LEF PASS: {args.lef} equals the abstract in {args.odb}: {len(old['pins'])} pins, "
          f"{len(old['obstructions'])} obstructions")


if __name__ == "__main__":
    main()

import argparse
import pathlib
import sys

import odb

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def main():
    parser = argparse.ArgumentParser(
        description="a level's voltage maps at the nominal supply, with the drop of one instance raised")
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--instance", help="instance whose VDD pin drops")
    parser.add_argument("--drop-pct", type=float, default=0.0)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    names = {inst.getName().replace("\\", "") for inst in block.getInsts()}
    if args.instance and args.instance not in names:
        print(f"no instance {args.instance} in {args.odb}")
        return 1
    for net, nominal in (("VDD", args.supply), ("VSS", 0.0)):
        with open(out / f"{net}.voltage.csv", "w") as stream:
            stream.write(HEADER)
            for inst in block.getInsts():
                volts = nominal
                if net == "VDD" and inst.getName().replace("\\", "") == args.instance:
                    volts = nominal * (1 - args.drop_pct / 100)
                x, y = inst.getLocation()
                stream.write(f"{inst.getName()},{net},M1,{x / units:.4f},{y / units:.4f},{volts:.6f}\n")
    (out / "source.txt").write_text(f"test map of {args.odb} at {args.supply} V, "
                                    f"{args.instance or 'no instance'} {args.drop_pct}% lower\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

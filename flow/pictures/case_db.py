"""Bad databases for the picture scripts' failing cases."""
import argparse

import odb

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("kind", choices=["bare", "dieless", "empty", "physical"],
                    help="no block, a block without a die, a die without instances, or the taps and fill of --source")
parser.add_argument("out")
parser.add_argument("--source", help="database whose taps and fill are kept")
args = parser.parse_args()

database = odb.dbDatabase.create()
if args.kind == "physical":
    odb.read_db(database, args.source)
    block = database.getChip().getBlock()
    for inst in list(block.getInsts()):
        if inst.getMaster().getType() not in PHYSICAL_TYPES:
            odb.dbInst.destroy(inst)
else:
    tech = odb.dbTech.create(database, "case")
    if args.kind != "bare":
        block = odb.dbBlock.create(odb.dbChip.create(database, tech, "case"), "case")
        if args.kind == "empty":
            block.setDieArea(odb.Rect(0, 0, 10000, 10000))
odb.write_db(database, args.out)
print(f"{args.out}: {args.kind}")

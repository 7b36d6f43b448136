import argparse
import os

import odb

# each fault breaks one rule of the flow's own checks on a copy of a database


def pin_side(db, block):
    bpin = block.findBTerm("mi_hit[0]").getBPins()[0]
    box = bpin.getBoxes()[0]
    die = block.getDieArea()
    layer = box.getTechLayer()
    x1, x2 = box.xMin(), box.xMax()
    odb.dbBPin.destroy(bpin)
    bpin = odb.dbBPin.create(block.findBTerm("mi_hit[0]"))
    odb.dbBox.create(bpin, layer, x1, die.yMax() - 144, x2, die.yMax())
    bpin.setPlacementStatus("FIRM")


def layer(db, block):
    block.setMaxRoutingLayer(7)


def chain(db, block):
    first = next(i for i in block.findBTerm("scan_in[0]").getNet().getITerms() if i.getMTerm().getName() == "SI")
    second = next(i for i in first.getInst().findITerm("QN").getNet().getITerms()
                  if i.getMTerm().getName() == "SI")
    third = next(i for i in second.getInst().findITerm("QN").getNet().getITerms()
                 if i.getMTerm().getName() == "SI")
    third.disconnect()
    third.connect(first.getInst().findITerm("QN").getNet())
    second.disconnect()


def taps(db, block):
    middle = (block.getCoreArea().yMin() + block.getCoreArea().yMax()) // 2
    for inst in list(block.getInsts()):
        if inst.getMaster().getType() == "CORE_WELLTAP" and inst.getBBox().yMin() < middle:
            odb.dbInst.destroy(inst)


def macro(db, block):
    odb.read_lef(db, os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/fakeram7_64x21.lef"))
    master = db.findMaster("fakeram7_64x21")
    inst = odb.dbInst.create(block, master, "stray_macro")
    inst.setLocation(block.getCoreArea().xMax() - 1001, 3)
    inst.setPlacementStatus("PLACED")


def utilization(db, block):
    cells = [i for i in block.getInsts() if i.getMaster().getType() == "CORE"]
    for inst in cells[::2]:
        odb.dbInst.destroy(inst)


def supply(db, block):
    inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
    x, y = inst.getLocation()
    inst.setLocation(x, y + 135)


FAULTS = {f.__name__: f for f in (pin_side, layer, chain, taps, macro, utilization, supply)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    FAULTS[args.fault](db, db.getChip().getBlock())
    odb.write_db(db, args.output)


if __name__ == "__main__":
    main()

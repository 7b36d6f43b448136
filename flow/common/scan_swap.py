import argparse
import re
import sys

import odb

# scan_replace fails on asap7, so each plain flop takes its scan twin here
PLAIN_FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)")


def replace(block, inst, master):
    """The same flop, name and connections on another master.

    swapMaster refuses a master with more pins, so the instance is made again.
    """
    name = inst.getName()
    nets = {i.getMTerm().getName(): i.getNet() for i in inst.getITerms() if i.getNet()}
    status = inst.getPlacementStatus()
    location = inst.getLocation()
    orient = inst.getOrient()
    odb.dbInst.destroy(inst)
    twin = odb.dbInst.create(block, master, name)
    for pin, net in nets.items():
        twin.findITerm(pin).connect(net)
    if status != "NONE" and status != "UNPLACED":
        twin.setOrient(orient)
        twin.setLocation(*location)
        twin.setPlacementStatus(status)
    return twin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--scan-enable", required=True, help="port that drives SE")
    parser.add_argument("--tie", required=True, help="tie-low cell for SI until the chains are stitched")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()

    enable = block.findBTerm(args.scan_enable).getNet()
    tie = odb.dbInst.create(block, db.findMaster(args.tie), "scan_tie")
    tie_net = odb.dbNet.create(block, "scan_tie_lo")
    tie.findITerm("L").connect(tie_net)

    swapped = 0
    for inst in list(block.getInsts()):
        match = PLAIN_FLOP.fullmatch(inst.getMaster().getName())
        if not match:
            continue
        twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        scan_flop = replace(block, inst, twin)
        scan_flop.findITerm("SE").connect(enable)
        scan_flop.findITerm("SI").connect(tie_net)
        swapped += 1

    left = [i.getName() for i in block.getInsts()
            if i.getMaster().isSequential() and not i.getMaster().getName().startswith(("SDF", "ICG"))]
    if left:
        sys.exit(f"error: flops without a scan twin: {left[:10]}")

    odb.write_db(db, args.output)
    print(f"swapped {swapped} flops")


if __name__ == "__main__":
    main()

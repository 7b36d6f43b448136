import sys

import odb

# buffers and delay cells where the clock tree, hold and repair stages put
# them: in two chains between a flop and the next one, behind a scan_in port
# buffer, behind the port buffers of a match input and a match output, and on
# test_mode to a scan-out gate


def single(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def chain_pairs(block, bit):
    """The (flop, next flop) pairs of a chain whose QN drives the next SI directly."""
    net = block.findBTerm(f"scan_in[{bit}]").getNet()
    pairs = []
    previous = None
    while net is not None:
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        scan = next((iterm for iterm in loads if iterm.getMTerm().getName() == "SI"), None)
        step = next((iterm for iterm in loads if single(iterm.getInst())
                     or iterm.getInst().getMaster().getName().startswith("DLL")), None)
        if scan is not None:
            flop = scan.getInst()
            if previous is not None:
                pairs.append((previous, flop))
            previous = flop
            net = (flop.findITerm("QN") or flop.findITerm("Q")).getNet()
        elif step is not None:
            previous = None
            output = step.getInst().findITerm("Y") or step.getInst().findITerm("Q")
            net = output.getNet()
        else:
            break
    return pairs


def tile_pin(net, seen=None):
    """The tile pin on a port's net, or across the buffers on it."""
    seen = seen or set()
    seen.add(net.getName())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            return iterm
        if single(inst):
            other = inst.findITerm("Y" if iterm.getMTerm().getName() == "A" else "A").getNet()
            if other is not None and other.getName() not in seen:
                found = tile_pin(other, seen)
                if found is not None:
                    return found
    return None


def insert(block, master_name, name, net, loads):
    """A buffer between a net and some of its loads, placed on the net's driver."""
    master = block.getDataBase().findMaster(master_name)
    buffer = odb.dbInst.create(block, master, name)
    output = odb.dbNet.create(block, f"{name}_y")
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(output)
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(output)
    driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is not None:
        location = driver.getInst().getLocation()
    else:
        box = list(net.getBTerms())[0].getBBox()
        location = (box.xMin(), box.yMin())
    buffer.setLocation(*location)
    buffer.setPlacementStatus("PLACED")
    print(f"{name} {master_name} on {net.getName()} to {', '.join(i.getInst().getName() for i in loads)}")


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()

    # flop to flop
    for bit, master in ((65, "BUFx2_ASAP7_75t_R"), (66, "HB1xp67_ASAP7_75t_R")):
        pairs = chain_pairs(block, bit)
        if len(pairs) < 3:
            sys.exit(f"chain {bit}: {len(pairs)} flop pairs")
        flop, after = pairs[len(pairs) // 2]
        net = (flop.findITerm("QN") or flop.findITerm("Q")).getNet()
        insert(block, master, f"case_chain_{bit}", net, [after.findITerm("SI")])

    # behind the scan_in port buffer
    port = block.findBTerm("scan_in[67]").getNet()
    buffers = [iterm.getInst() for iterm in port.getITerms() if single(iterm.getInst())]
    if len(buffers) != 1:
        sys.exit(f"scan_in[67] has {len(buffers)} port buffers")
    net = buffers[0].findITerm("Y").getNet()
    insert(block, "BUFx2_ASAP7_75t_R", "case_scan_in_67", net,
           [iterm for iterm in net.getITerms() if iterm.isInputSignal()])

    # match ports, in at stage 2 and out at stage 3
    pin = tile_pin(block.findBTerm("mi_s2_hit[0]").getNet())
    insert(block, "HB1xp67_ASAP7_75t_R", "case_match_in", pin.getNet(), [pin])
    pin = tile_pin(block.findBTerm("mo_s3_valid").getNet())
    net = pin.getNet()
    insert(block, "BUFx2_ASAP7_75t_R", "case_match_out", net,
           [iterm for iterm in net.getITerms() if iterm.isInputSignal()])

    # test_mode to the gate of chain 68
    gate = block.findInst("scan_out_gate_68").findITerm("B")
    insert(block, "HB1xp67_ASAP7_75t_R", "case_test_mode", gate.getNet(), [gate])

    odb.write_db(db, sys.argv[2])


if __name__ == "__main__":
    main()

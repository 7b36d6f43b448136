import argparse
import fnmatch
import sys

import odb


def scan_flops(block):
    return [inst for inst in block.getInsts()
            if inst.getMaster().isSequential() and inst.findITerm("SI") and inst.findITerm("SE")]


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def clock_root(inst):
    """The port that clocks a flop, through clock gates and buffers."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return None
        cell = driver.getInst()
        inputs = [i for i in cell.getITerms() if i.isInputSignal()]
        iterm = cell.findITerm("CLK") or (inputs[0] if len(inputs) == 1 else None)
        if iterm is None:
            return None
    return None


def serpentine(flops, sizes):
    """Cut flops into bands of the given sizes from south to north. Each band
    runs east along its lower half and back west along its upper half, so
    that a chain starts and ends at the west edge."""
    ordered = sorted(flops, key=lambda f: (center(f)[1], center(f)[0]))
    chains = []
    start = 0
    for size in sizes:
        band = ordered[start:start + size]
        start += size
        lower = sorted(band[:size // 2], key=lambda f: center(f)[0])
        upper = sorted(band[size // 2:], key=lambda f: -center(f)[0])
        chains.append(lower + upper)
    return chains


def net_of(block, iterm_or_bterm, name):
    net = iterm_or_bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        iterm_or_bterm.connect(net)
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", required=True, help="input bus, bit i feeds chain i")
    parser.add_argument("--scan-out", required=True, help="output bus, bit i ends chain i")
    parser.add_argument("--test-mode", required=True, help="port that lets chain outputs through")
    parser.add_argument("--gate", required=True, help="AND2 cell between a chain's last flop and its output")
    parser.add_argument("--sync-first-stage", default="", help="flop names that no chain may end on")
    parser.add_argument("--head-clock", default="", help="clock whose flops come first in chain 0")
    parser.add_argument("--lockup", default="", help="latch after the head clock's flops")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()

    # chains of equal length, to one flop
    flops = scan_flops(block)
    head = [f for f in flops if args.head_clock and clock_root(f) == args.head_clock]
    rest = [f for f in flops if f not in head]
    total = len(flops)
    sizes = [total // args.chains + (1 if i < total % args.chains else 0) for i in range(args.chains)]
    if len(head) > sizes[0]:
        sys.exit(f"error: {len(head)} flops on {args.head_clock} do not fit one chain of {sizes[0]}")
    chains = serpentine(rest, [sizes[0] - len(head)] + sizes[1:])
    if head:
        chains[0] = serpentine(head, [len(head)])[0] + chains[0]

    # no chain ends on a synchronizer's first stage, where a shifted value
    # would meet the metastable flop's own timing at the top
    if args.sync_first_stage:
        for chain in chains:
            last = len(chain) - 1
            while last > 0 and fnmatch.fnmatchcase(chain[last].getName(), args.sync_first_stage):
                last -= 1
            chain.append(chain.pop(last))

    test_mode = net_of(block, block.findBTerm(args.test_mode), args.test_mode)
    gate_master = db.findMaster(args.gate)
    tie_nets = set()
    lines = []
    for index, chain in enumerate(chains):
        scan_in = block.findBTerm(f"{args.scan_in}[{index}]")
        source = net_of(block, scan_in, f"{args.scan_in}_{index}")
        wire = 0
        previous = None
        last_head = chain[len(head) - 1] if index == 0 and head else None
        for flop in chain:
            si = flop.findITerm("SI")
            if si.getNet() is not None:
                tie_nets.add(si.getNet().getName())
                si.disconnect()
            si.connect(source)
            if previous is not None:
                a, b = center(previous), center(flop)
                wire += abs(a[0] - b[0]) + abs(a[1] - b[1])
            source = net_of(block, flop.findITerm("QN"), f"{flop.getName()}_scan_qn")
            previous = flop
            if flop is last_head:
                source = add_lockup(block, db.findMaster(args.lockup), flop, source)

        # the chain leaves through an AND with test_mode, so the output is 0 in func
        gate = odb.dbInst.create(block, gate_master, f"scan_out_gate_{index}")
        gate.findITerm("A").connect(source)
        gate.findITerm("B").connect(test_mode)
        scan_out = block.findBTerm(f"{args.scan_out}[{index}]")
        old = scan_out.getNet()
        if old is not None:
            scan_out.disconnect()
            drop_if_unused(block, old)
        output = odb.dbNet.create(block, f"{args.scan_out}_{index}")
        gate.findITerm("Y").connect(output)
        scan_out.connect(output)
        gate.setLocation(*previous.getLocation())
        gate.setPlacementStatus("PLACED")
        lines.append(f"chain {index} flops {len(chain)} wire_um {wire / block.getDbUnitsPerMicron():.0f} "
                     f"first {chain[0].getName()} last {chain[-1].getName()}")

    # the temporary tie of the scan inputs goes
    for name in tie_nets:
        drop_if_unused(block, block.findNet(name))

    lengths = [len(c) for c in chains]
    lines.insert(0, f"chains {len(chains)} flops {sum(lengths)} shortest {min(lengths)} longest {max(lengths)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    odb.write_db(db, args.output)


def add_lockup(block, master, flop, data):
    """A latch open while the head clock is low, so that the next domain
    captures the head's last bit half a cycle late and hold is met whichever
    clock arrives first."""
    latch = odb.dbInst.create(block, master, "scan_lockup")
    latch.findITerm("D").connect(data)
    latch.findITerm("CLK").connect(flop.findITerm("CLK").getNet())
    output = odb.dbNet.create(block, "scan_lockup_q")
    latch.findITerm("Q").connect(output)
    latch.setLocation(*flop.getLocation())
    latch.setPlacementStatus("PLACED")
    return output


def drop_if_unused(block, net):
    """Remove a net, and its tie cell, once nothing reads it."""
    if net is None or any(i.isInputSignal() for i in net.getITerms()) or net.getBTerms():
        return
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("TIE"):
            odb.dbInst.destroy(inst)
    odb.dbNet.destroy(net)


if __name__ == "__main__":
    main()

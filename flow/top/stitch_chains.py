import argparse
import fnmatch
import sys

import odb
from scan_stitch import add_lockup, center, clock_root, drop_if_unused, net_of, scan_flops


def eastward(flops, sizes):
    """Cut flops into bands of the given sizes from south to north, each
    ordered from west to east, so that a chain runs from the scan inputs on
    the west edge to the scan outputs on the east edge."""
    ordered = sorted(flops, key=lambda flop: (center(flop)[1], center(flop)[0]))
    chains = []
    start = 0
    for size in sizes:
        band = ordered[start:start + size]
        start += size
        chains.append(sorted(band, key=lambda flop: center(flop)[0]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--first-bit", type=int, required=True, help="scan port bit of chain 0")
    parser.add_argument("--head-clock", required=True, help="clock whose flops lead chain 0")
    parser.add_argument("--lockup", required=True, help="latch after the head clock's flops")
    parser.add_argument("--gate", required=True, help="AND2 cell between a chain's last flop and its output")
    parser.add_argument("--sync-first-stage", required=True, help="flop names that no chain may end on")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()

    # chains of equal length, to one flop, with the head clock's flops at the
    # west end of chain 0
    flops = scan_flops(block)
    head = [flop for flop in flops if clock_root(flop) == args.head_clock]
    rest = [flop for flop in flops if flop not in head]
    total = len(flops)
    sizes = [total // args.chains + (1 if i < total % args.chains else 0) for i in range(args.chains)]
    if len(head) > sizes[0]:
        sys.exit(f"error: {len(head)} flops on {args.head_clock} do not fit one chain of {sizes[0]}")
    chains = eastward(rest, [sizes[0] - len(head)] + sizes[1:])
    chains[0] = sorted(head, key=lambda flop: center(flop)[0]) + chains[0]

    # a synchronizer's first stage drives only its second stage and a scan input
    for chain in chains:
        last = len(chain) - 1
        while last > 0 and fnmatch.fnmatchcase(chain[last].getName(), args.sync_first_stage):
            last -= 1
        chain.append(chain.pop(last))

    test_mode = block.findBTerm("test_mode").getNet()
    gate_master = db.findMaster(args.gate)
    lockup_master = db.findMaster(args.lockup)
    tie_nets = set()
    lines = []
    for index, chain in enumerate(chains):
        bit = args.first_bit + index
        source = net_of(block, block.findBTerm(f"scan_in[{bit}]"), f"scan_in_{bit}")
        wire = 0
        previous = None
        for position, flop in enumerate(chain):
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
            if index == 0 and head and position == len(head) - 1:
                source = add_lockup(block, lockup_master, flop, source)

        # the chain leaves through an AND with test_mode, so its output is 0 in func
        gate = odb.dbInst.create(block, gate_master, f"scan_out_gate_{bit}")
        gate.findITerm("A").connect(source)
        gate.findITerm("B").connect(test_mode)
        scan_out = block.findBTerm(f"scan_out[{bit}]")
        old = scan_out.getNet()
        scan_out.disconnect()
        drop_if_unused(block, old)
        output = odb.dbNet.create(block, f"scan_out_{bit}")
        gate.findITerm("Y").connect(output)
        scan_out.connect(output)
        gate.setLocation(*previous.getLocation())
        gate.setPlacementStatus("PLACED")
        lines.append(f"chain {bit} flops {len(chain)} wire_um {wire / block.getDbUnitsPerMicron():.0f} "
                     f"first {chain[0].getName()} last {chain[-1].getName()}")

    for name in tie_nets:
        drop_if_unused(block, block.findNet(name))

    lengths = [len(chain) for chain in chains]
    lines.insert(0, f"chains {len(chains)} flops {sum(lengths)} shortest {min(lengths)} longest {max(lengths)} "
                    f"head {len(head)} on {args.head_clock}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    odb.write_db(db, args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse

import odb

import pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    db, block = pins.open_block(args.input)
    tech = db.getTech()
    m4 = tech.findLayer("M4")
    m5 = tech.findLayer("M5")
    die = block.getDieArea()
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    corner = 2 * dbu

    # match interface on the south edge, each table's pins together
    hits = pins.bus(block, "mi_hit")
    instructions = pins.bus(block, "mi_instr")
    data = pins.bus(block, "mi_data")
    commits = pins.bus(block, "mo_commit")
    tables = len(hits)
    groups = []
    for t in range(tables):
        group = [hits[t]] + instructions[48 * t:48 * t + 48] + data[48 * t:48 * t + 48] + [commits[t]]
        groups.append(group)
    groups[0] = pins.bus(block, "mo_valid") + groups[0]

    south_tracks = pins.free_tracks(block, m5)
    gap = 2 * m5.getPitch()
    width = (die.xMax() - die.xMin() - 2 * corner) / tables
    for t, group in enumerate(groups):
        low = int(die.xMin() + corner + t * width)
        high = int(low + width)
        wanted = pins.spread(low, high, len(group))
        pins.place(block, group, "S", m5, pins.assign(south_tracks, wanted, gap, high))

    # header on the north edge, inputs on the west half and outputs on the
    # east half, both rising in bit order from west to east
    middle = (die.xMin() + die.xMax()) // 2
    header_in = pins.bus(block, "hv_in_valid") + pins.bus(block, "hv_in_data")
    header_out = pins.bus(block, "hv_out_valid") + pins.bus(block, "hv_out_data")
    for group, low, high in ((header_in, die.xMin() + corner, middle - corner // 2),
                             (header_out, middle + corner // 2, die.xMax() - corner)):
        wanted = pins.spread(low, high, len(group))
        pins.place(block, group, "N", m5, pins.assign(south_tracks, wanted, gap, high))

    # clock, reset, configuration and scan on the west edge
    # The clock and test controls sit at mid height, configuration in the
    # upper half toward the configuration words, and each chain's scan pins
    # at the height of the band of flops that it stitches.
    height = core.yMax() - core.yMin()
    wanted = {}
    controls = [b for name in ("rst_n", "scan_en", "clk", "test_mode") for b in pins.bus(block, name)]
    for i, bterm in enumerate(controls):
        wanted[bterm.getName()] = (core.yMin() + height // 2 + (i - len(controls) // 2) * 4 * m4.getPitch(), bterm)
    config = []
    for name in ("cfg_wr", "cfg_rd", "cfg_addr", "cfg_wdata", "cfg_inject", "cfg_rdata", "err_single", "err_double"):
        config += pins.bus(block, name)
    for bterm, y in zip(config, pins.spread(core.yMin() + height * 55 // 100, core.yMax(), len(config))):
        wanted[bterm.getName()] = (y, bterm)
    band = height / args.chains
    for i in range(args.chains):
        center = int(core.yMin() + (i + 0.5) * band)
        wanted[f"scan_in[{i}]"] = (center - 2 * m4.getPitch(), pins.bus(block, "scan_in")[i])
        wanted[f"scan_out[{i}]"] = (center + 2 * m4.getPitch(), pins.bus(block, "scan_out")[i])

    missing = [b.getName() for b in block.getBTerms() if b.getSigType() == "SIGNAL"
               and not b.getBPins() and b.getName() not in wanted]
    if missing:
        raise RuntimeError(f"ports without a side: {missing}")

    order = sorted(wanted.values(), key=lambda item: item[0])
    west_tracks = pins.free_tracks(block, m4)
    west_tracks = [y for y in west_tracks if core.yMin() <= y <= core.yMax()]
    chosen = pins.assign(west_tracks, [y for y, _ in order], 2 * m4.getPitch(), core.yMax())
    pins.place(block, [bterm for _, bterm in order], "W", m4, chosen)

    odb.write_db(db, args.output)
    print(f"placed {sum(1 for b in block.getBTerms() if b.getBPins())} pins for {tables} tables")


if __name__ == "__main__":
    main()

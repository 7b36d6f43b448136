import argparse
import fnmatch
import re
import sys

import odb

from pins import open_block

# port sides, by interface
SIDES = [
    (r"hv_in_.*|cfg_.*|clk|rst_n|scan_en|test_mode|scan_in\[\d+\]", "W"),
    (r"hv_out_.*|scan_out\[\d+\]", "E"),
]


def wanted_side(name):
    """The die edge that a port must be on: W, E, N or S, and ? for a port that no rule takes."""
    match = re.match(r"m[io]_s(\d+)_", name)
    if match:
        return "N" if int(match.group(1)) % 2 == 0 else "S"
    return next((side for pattern, side in SIDES if re.fullmatch(pattern, name)), "?")


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, faults, figure=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} faults {figure}")
            for fault in faults[:10]:
                print(f"     {fault}")
        else:
            print(f"pass {name} {figure}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def tiles(block):
    found = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"u_stage(\d+)", inst.getName())
        if match and inst.getMaster().isBlock():
            found[int(match.group(1))] = inst
    return found


def side_of(block, box):
    die = block.getDieArea()
    if box.xMin() == die.xMin():
        return "W"
    if box.xMax() == die.xMax():
        return "E"
    if box.yMin() == die.yMin():
        return "S"
    if box.yMax() == die.yMax():
        return "N"
    return "inside"


def check_tiles(checks, block, stages, edge_um):
    """Stage k in column k/2, odd stages R0 on the south row, even stages MX on the north row."""
    die = block.getDieArea()
    found = tiles(block)
    grid = block.getTech().getManufacturingGrid()
    faults = []
    if sorted(found) != list(range(stages)):
        faults.append(f"tiles {sorted(found)}, not 0 to {stages - 1}")
    for stage, inst in sorted(found.items()):
        box = inst.getBBox()
        south = stage % 2 == 1
        want = "R0" if south else "MX"
        if inst.getOrient() != want:
            faults.append(f"{inst.getName()} is {inst.getOrient()}, not {want}")
        gap = box.yMin() - die.yMin() if south else die.yMax() - box.yMax()
        if um(block, gap) > edge_um:
            faults.append(f"{inst.getName()} stands {um(block, gap):.2f} um from the {'south' if south else 'north'} edge")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        if box.xMin() % grid or box.yMin() % grid:
            faults.append(f"{inst.getName()} is off the manufacturing grid")
        columns = sorted({i.getBBox().xMin() for i in found.values()})
        if columns.index(box.xMin()) != stage // 2:
            faults.append(f"{inst.getName()} is in column {columns.index(box.xMin())}, not {stage // 2}")
    # every M5 pin of a tile on an M5 track of the top
    tracks = set(block.findTrackGrid(block.getTech().findLayer("M5")).getGridX())
    off = []
    for inst in found.values():
        for iterm in inst.getITerms():
            for layer, box in iterm.getGeometries():
                if layer.getName() == "M5" and (box.xMin() + box.xMax()) // 2 not in tracks:
                    off.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if off:
        faults.append(f"{len(off)} tile pins off the M5 tracks, such as {off[0]}")
    checks.report("tiles", faults, f"{len(found)} tiles")
    return found


def check_channels(checks, block, found, most_um):
    """Channels between the tiles of a row are at most most_um wide and hold no cell or row."""
    faults = []
    widths = []
    channels = []
    for row in (1, 0):
        boxes = sorted((inst.getBBox() for stage, inst in found.items() if stage % 2 == row), key=lambda b: b.xMin())
        for left, right in zip(boxes, boxes[1:]):
            width = um(block, right.xMin() - left.xMax())
            widths.append(width)
            if width > most_um or width < 0:
                faults.append(f"channel of {width:.2f} um at x {um(block, left.xMax()):.1f}")
            channels.append((left.xMax(), left.yMin(), right.xMin(), left.yMax()))
    for x0, y0, x1, y1 in channels:
        for row in block.getRows():
            box = row.getBBox()
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                faults.append(f"row {row.getName()} reaches the channel at x {um(block, x0):.1f}")
                break
        for inst in block.getInsts():
            box = inst.getBBox()
            if not inst.getMaster().isBlock() and box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                faults.append(f"{inst.getName()} stands in the channel at x {um(block, x0):.1f}")
                break
    checks.report("channels", faults, f"{len(widths)} channels of {min(widths, default=0):.2f} to {max(widths, default=0):.2f} um")


def bank_cells(block):
    """The retime banks' cells by name, and the data flops that their clock gates drive, through the clock tree's buffers."""
    cells = [inst for inst in block.getInsts() if inst.getName().startswith("u_hop")]
    names = {inst.getName() for inst in cells}
    for gate in [inst for inst in cells if inst.getMaster().getName().startswith("ICG")]:
        _, loads = forward(gate.findITerm("GCLK").getNet())
        for iterm in loads:
            if iterm.getMTerm().getName() == "CLK" and iterm.getInst().getName() not in names:
                names.add(iterm.getInst().getName())
                cells.append(iterm.getInst())
    return cells


def check_spine(checks, block, found, low_um, high_um, keepout_um):
    """The spine between the rows of tiles, its height, and every row a keep-out away from the tiles."""
    faults = []
    south_top = max(inst.getBBox().yMax() for stage, inst in found.items() if stage % 2)
    north_bottom = min(inst.getBBox().yMin() for stage, inst in found.items() if stage % 2 == 0)
    height = um(block, north_bottom - south_top)
    if not low_um <= height <= high_um:
        faults.append(f"spine {height:.2f} um high, not {low_um} to {high_um}")
    keepout = keepout_um * block.getDbUnitsPerMicron()
    for row in block.getRows():
        box = row.getBBox()
        for inst in found.values():
            tile = inst.getBBox()
            if box.xMin() < tile.xMax() and tile.xMin() < box.xMax() \
                    and box.yMin() < tile.yMax() + keepout and tile.yMin() - keepout < box.yMax():
                faults.append(f"row {row.getName()} within {keepout_um} um of {inst.getName()}")
                break
    banks = bank_cells(block)
    outside = [inst.getName() for inst in banks if not south_top <= inst.getBBox().yMin() < north_bottom]
    if outside:
        faults.append(f"{len(outside)} retime bank cells outside the spine, such as {outside[0]}")
    checks.report("spine", faults, f"{height:.2f} um, {len(banks)} bank cells")


# buffer and delay cell pins by master name
BUFFERS = {}


def buffer_pins(inst):
    """Input and output pin names of a buffer or delay cell, else None.

    Clock tree, hold and repair stages put in cells of one signal input and one
    output (BUF*, HB* and the like). Inverters take the same form, so they are
    told apart by name.
    """
    master = inst.getMaster()
    name = master.getName()
    if name not in BUFFERS:
        signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"]
        inputs = [mterm.getName() for mterm in signals if mterm.getIoType() == "INPUT"]
        outputs = [mterm.getName() for mterm in signals if mterm.getIoType() == "OUTPUT"]
        single = len(inputs) == 1 and len(outputs) == 1 and len(signals) == 2
        BUFFERS[name] = (inputs[0], outputs[0]) if single and not master.isBlock() and "INV" not in name else None
    return BUFFERS[name]


def forward(net):
    """The nets that a net drives through buffers, itself first, and the other loads on them."""
    nets = [net]
    seen = {net.getId()}
    loads = []
    for current in nets:
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            pins = buffer_pins(iterm.getInst())
            if pins is None:
                loads.append(iterm)
                continue
            after = iterm.getInst().findITerm(pins[1]).getNet()
            if after is not None and after.getId() not in seen:
                seen.add(after.getId())
                nets.append(after)
    return nets, loads


def backward(net):
    """The nets that lead to a net back through buffers, itself first, and the driver of the last."""
    nets = [net]
    seen = {net.getId()}
    while True:
        driver = next((i for i in nets[-1].getITerms() if i.isOutputSignal()), None)
        pins = buffer_pins(driver.getInst()) if driver is not None else None
        if pins is None:
            return nets, driver
        before = driver.getInst().findITerm(pins[0]).getNet()
        if before is None or before.getId() in seen:
            return nets, driver
        seen.add(before.getId())
        nets.append(before)


def tile_pin_through_buffer(net):
    """The tile pin that a port's net reaches, directly or through buffers."""
    _, driver = backward(net)
    if driver is not None and driver.getInst().getMaster().isBlock():
        return driver
    _, loads = forward(net)
    return next((iterm for iterm in loads if iterm.getInst().getMaster().isBlock()), None)


def check_pins(checks, block, align_um):
    """Each port on its side; match ports on the edge of their stage's row, in line with the tile pin."""
    faults = []
    count = 0
    align = align_um * block.getDbUnitsPerMicron()
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        name = bterm.getName()
        bpins = list(bterm.getBPins())
        if not bpins:
            faults.append(f"{name} is not placed")
            continue
        count += 1
        box = bpins[0].getBoxes()[0]
        side = side_of(block, box)
        want = wanted_side(name)
        match = re.match(r"m[io]_s(\d+)_", name)
        if match:
            tile_pin = tile_pin_through_buffer(bterm.getNet())
            if tile_pin is None or tile_pin.getInst().getName() != f"u_stage{match.group(1)}":
                faults.append(f"{name} reaches no pin of u_stage{match.group(1)}")
            else:
                pin_box = tile_pin.getBBox()
                if abs((pin_box.xMin() + pin_box.xMax()) // 2 - (box.xMin() + box.xMax()) // 2) > align:
                    faults.append(f"{name} is not in line with {tile_pin.getInst().getName()}/{tile_pin.getMTerm().getName()}")
        if side != want:
            faults.append(f"{name} on side {side}, not {want}")
    checks.report("pins", faults, f"{count} pins")


def check_layers(checks, block, max_signal, max_supply):
    tech = block.getTech()
    signal_level = tech.findLayer(max_signal).getRoutingLevel()
    supply_level = tech.findLayer(max_supply).getRoutingLevel()
    faults = []
    if block.getMaxRoutingLayer() != signal_level:
        faults.append(f"routing up to level {block.getMaxRoutingLayer()}, not {max_signal}")
    for bterm in block.getBTerms():
        level = signal_level if bterm.getSigType() == "SIGNAL" else supply_level
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > level:
                    faults.append(f"{bterm.getName()} pin on {box.getTechLayer().getName()}")
    top = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = (box.getTechVia() or box.getBlockVia()).getTopLayer() if box.isVia() else box.getTechLayer()
                top = max(top, layer.getRoutingLevel())
                if layer.getRoutingLevel() > supply_level:
                    faults.append(f"{net.getName()} strap on {layer.getName()}")
    if top != supply_level:
        faults.append(f"the grid ends on level {top}, not on {max_supply}")
    checks.report("layers", faults, f"signals M{block.getMinRoutingLayer()} to M{block.getMaxRoutingLayer()}, supplies to level {top}")


def next_in_chain(net):
    """The scan inputs, lockup latches and output gates that a chain net feeds, directly or through buffers."""
    found = {}
    for iterm in forward(net)[1]:
        pin = iterm.getMTerm().getName()
        inst = iterm.getInst()
        if pin == "SI" or (inst.getMaster().getName().startswith("DLL") and pin == "D") \
                or inst.getName().startswith("scan_out_gate"):
            found[inst.getName()] = inst
    return [found[name] for name in sorted(found)]


def from_port(net, name):
    """True when the net is the port's own or reaches it back through buffers."""
    return any(bterm.getName() == name for each in backward(net)[0] for bterm in each.getBTerms())


def check_chains(checks, block, count, first_bit, sync_first_stage):
    faults = []
    lengths = []
    seen = set()
    for bit in range(first_bit, first_bit + count):
        net = block.findBTerm(f"scan_in[{bit}]").getNet()
        length = 0
        last = None
        while True:
            successors = next_in_chain(net)
            if not successors:
                faults.append(f"chain {bit} stops at {net.getName()}")
                break
            if len(successors) > 1:
                names = ", ".join(inst.getName() for inst in successors)
                faults.append(f"chain {bit} forks at {net.getName()} to {names}")
                break
            inst = successors[0]
            if inst.getName().startswith("scan_out_gate"):
                if not from_port(inst.findITerm("B").getNet(), "test_mode"):
                    faults.append(f"chain {bit} output is not gated by test_mode")
                reached, _ = forward(inst.findITerm("Y").getNet())
                names = {bterm.getName() for each in reached for bterm in each.getBTerms()}
                if f"scan_out[{bit}]" not in names:
                    faults.append(f"chain {bit} leaves on {sorted(names)}")
                break
            if inst.getName() in seen:
                faults.append(f"chain {bit} meets {inst.getName()} again")
                break
            seen.add(inst.getName())
            if inst.findITerm("SI"):
                length += 1
                last = inst
            net = (inst.findITerm("QN") or inst.findITerm("Q")).getNet()
        lengths.append(length)
        if last is not None and fnmatch.fnmatchcase(last.getName(), sync_first_stage):
            faults.append(f"chain {bit} ends on the synchronizer stage {last.getName()}")
    flops = [i for i in block.getInsts() if i.getMaster().isSequential() and i.findITerm("SI")]
    outside = [i.getName() for i in flops if i.getName() not in seen]
    if outside:
        faults.append(f"{len(outside)} scan flops in no chain, such as {outside[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains from {min(lengths)} to {max(lengths)} flops")
    checks.report("chains", faults, f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--stages", type=int, default=8)
    parser.add_argument("--channel", type=float, default=12.0, help="widest channel, um")
    parser.add_argument("--spine", type=float, nargs=2, default=[28.0, 32.0], help="spine height range, um")
    parser.add_argument("--edge", type=float, default=5.0, help="farthest match edge from its die edge, um")
    parser.add_argument("--keepout", type=float, default=1.0, help="rows to tiles, um")
    parser.add_argument("--max-layer", default="M7")
    parser.add_argument("--max-supply-layer", default="M9")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--first-bit", type=int, default=64)
    parser.add_argument("--sync-first-stage", default="*_sync.meta*")
    args = parser.parse_args()

    _, block = open_block(args.placed)
    checks = Checks()
    found = check_tiles(checks, block, args.stages, args.edge)
    check_channels(checks, block, found, args.channel)
    check_spine(checks, block, found, args.spine[0], args.spine[1], args.keepout)
    check_pins(checks, block, 0.05)
    check_layers(checks, block, args.max_layer, args.max_supply_layer)
    check_chains(checks, block, args.chains, args.first_bit, args.sync_first_stage)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())

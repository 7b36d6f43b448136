import argparse
import bisect
import fnmatch
import re
import sys

import odb

import pins

# side of each port by interface, in the tile's own frame
SIDES = [
    (r"mi_.*|mo_.*", "S"),
    (r"hv_in_.*", "N-west"),
    (r"hv_out_.*", "N-east"),
    (r"clk|rst_n|cfg_.*|err_.*|scan_.*|test_mode", "W"),
]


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


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def utilization(block):
    core = block.getCoreArea()
    cells = sum(area(i) for i in block.getInsts() if i.getMaster().getType() != "CORE_WELLTAP")
    return 100.0 * cells / core.area()


def check_utilization(checks, floorplan, placed, target, tolerance):
    figure = utilization(floorplan)
    faults = [f"{figure:.1f}% at the floorplan, not {target:.0f} +/- {tolerance:.0f}%"] \
        if abs(figure - target) > tolerance else []
    checks.report("utilization", faults, f"floorplan {figure:.1f}% placed {utilization(placed):.1f}%")


def check_pins(checks, block, max_layer):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) // 2
    faults = []
    north = []
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        name = bterm.getName()
        side = next((s for pattern, s in SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if side is None or len(boxes) != 1:
            faults.append(f"{name}: {len(boxes)} shapes, side {side}")
            continue
        box = boxes[0]
        layer = box.getTechLayer()
        if layer.getRoutingLevel() > max_layer.getRoutingLevel():
            faults.append(f"{name} on {layer.getName()}")
        found = {"N": box.yMax() == die.yMax(), "S": box.yMin() == die.yMin(),
                 "W": box.xMin() == die.xMin(), "E": box.xMax() == die.xMax()}
        edge = side[0]
        if not found[edge]:
            faults.append(f"{name} is not on the {edge} edge")
            continue
        center = (box.xMin() + box.xMax()) // 2
        if side == "N-west" and center > middle or side == "N-east" and center < middle:
            faults.append(f"{name} is not on the {side} half")
        if edge == "N":
            north.append((center, name, layer))
            if layer.getName() != "M5":
                faults.append(f"{name} on {layer.getName()}, not M5")

    # header pins at two tracks or more, rising in bit order
    north.sort()
    for (a, name_a, layer), (b, name_b, _) in zip(north, north[1:]):
        if b - a < 2 * layer.getPitch():
            faults.append(f"{name_a} and {name_b} are {b - a} nm apart")
    for bus in ("hv_in_data", "hv_out_data"):
        xs = [pin_x(bterm) for bterm in pins.bus(block, bus)]
        if xs != sorted(xs):
            faults.append(f"{bus} is not in bit order")

    # match pins of one table together
    spans = []
    tables = len(pins.bus(block, "mi_hit"))
    for t in range(tables):
        group = [pins.bus(block, "mi_hit")[t], pins.bus(block, "mo_commit")[t]]
        group += pins.bus(block, "mi_instr")[48 * t:48 * t + 48] + pins.bus(block, "mi_data")[48 * t:48 * t + 48]
        xs = [pin_x(b) for b in group]
        spans.append((min(xs), max(xs), t))
    spans.sort()
    for (low_a, high_a, a), (low_b, high_b, b) in zip(spans, spans[1:]):
        if high_a > low_b:
            faults.append(f"match pins of tables {a} and {b} interleave")
    checks.report("pins", faults, f"{sum(1 for b in block.getBTerms() if b.getBPins())} pins")


def pin_x(bterm):
    box = bterm.getBPins()[0].getBoxes()[0]
    return (box.xMin() + box.xMax()) // 2


def check_layers(checks, block, tech, max_layer):
    faults = []
    if block.getMaxRoutingLayer() > max_layer.getRoutingLevel():
        faults.append(f"routing up to {tech.findRoutingLayer(block.getMaxRoutingLayer()).getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if box.isVia():
                    layer = (box.getTechVia() or box.getBlockVia()).getTopLayer()
                if layer.getRoutingLevel() > max_layer.getRoutingLevel():
                    faults.append(f"{net.getName()} strap on {layer.getName()}")
                    break
    supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
                   if bterm.getSigType() in ("POWER", "GROUND")
                   for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if supply_pins != {max_layer.getName()}:
        faults.append(f"supply pins on {sorted(supply_pins)}, not {max_layer.getName()}")
    checks.report("layers", faults, f"M{block.getMinRoutingLayer()} to M{block.getMaxRoutingLayer()}")


def next_in_chain(net):
    """The scan input, lockup latch or output gate that a chain net feeds."""
    for iterm in net.getITerms():
        pin = iterm.getMTerm().getName()
        master = iterm.getInst().getMaster().getName()
        if pin == "SI" or (master.startswith("DLL") and pin == "D"):
            return iterm.getInst()
        if master.startswith("AND2") and iterm.getInst().getName().startswith("scan_out_gate"):
            return iterm.getInst()
    return None


def check_chains(checks, block, count, sync_first_stage, test_mode):
    faults = []
    lengths = []
    seen = set()
    for index in range(count):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        net = scan_in.getNet() if scan_in else None
        length = 0
        last = None
        while net is not None:
            inst = next_in_chain(net)
            if inst is None:
                faults.append(f"chain {index} stops at {net.getName()}")
                break
            if inst.getName().startswith("scan_out_gate"):
                output = inst.findITerm("Y").getNet()
                if not any(b.getName() == f"scan_out[{index}]" for b in output.getBTerms()):
                    faults.append(f"chain {index} leaves on another port")
                if inst.findITerm("B").getNet().getName() != test_mode:
                    faults.append(f"chain {index} output is not gated by {test_mode}")
                break
            if inst.getName() in seen:
                faults.append(f"chain {index} meets {inst.getName()} again")
                break
            seen.add(inst.getName())
            if inst.findITerm("SI"):
                length += 1
                last = inst
            net = (inst.findITerm("QN") or inst.findITerm("Q")).getNet()
        lengths.append(length)
        if last is not None and sync_first_stage and fnmatch.fnmatchcase(last.getName(), sync_first_stage):
            faults.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
    flops = [i for i in block.getInsts() if i.getMaster().isSequential() and i.findITerm("SI")]
    outside = [i.getName() for i in flops if i.getName() not in seen]
    if outside:
        faults.append(f"{len(outside)} scan flops in no chain, such as {outside[0]}")
    plain = [i.getName() for i in block.getInsts()
             if i.getMaster().isSequential() and not i.findITerm("SI") and not i.getMaster().getName().startswith(("ICG", "DLL"))]
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains from {min(lengths)} to {max(lengths)} flops")
    checks.report("chains", faults, f"{count} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")


def check_taps(checks, block, distance_um):
    dbu = block.getDbUnitsPerMicron()
    reach = distance_um * dbu
    taps = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_WELLTAP":
            box = inst.getBBox()
            taps.setdefault(box.yMin(), []).append((box.xMin() + box.xMax()) // 2)
    for xs in taps.values():
        xs.sort()
    faults = []
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_WELLTAP" or inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        row = taps.get(box.yMin(), [])
        i = bisect.bisect_left(row, x)
        near = [abs(row[j] - x) for j in (i - 1, i) if 0 <= j < len(row)]
        if not near:
            faults.append(f"{inst.getName()} has no tap in its row")
        elif min(near) > reach:
            faults.append(f"{inst.getName()} is {min(near) / dbu:.1f} um from a tap of its row")
    checks.report("taps", faults, f"{sum(len(v) for v in taps.values())} taps and end caps")


def check_macros(checks, block):
    """Every macro placed and fixed inside the core, on the manufacturing grid, overlapping no other."""
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid()
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    faults = []
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            faults.append(f"{inst.getName()} is outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            faults.append(f"{inst.getName()} is off the manufacturing grid")
    for a, b in ((a, b) for n, a in enumerate(macros) for b in macros[n + 1:]):
        one, other = a.getBBox(), b.getBBox()
        if one.xMin() < other.xMax() and other.xMin() < one.xMax() \
                and one.yMin() < other.yMax() and other.yMin() < one.yMax():
            faults.append(f"{a.getName()} overlaps {b.getName()}")
    checks.report("macros", faults, f"{len(macros)} macros")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--floorplan", required=True, help="database of the floorplan stage")
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--max-layer", default="M6")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--sync-first-stage", default="")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--tap-distance", type=float, default=30.0)
    args = parser.parse_args()

    _, floorplan = pins.open_block(args.floorplan)
    db, block = pins.open_block(args.placed)
    tech = db.getTech()
    max_layer = tech.findLayer(args.max_layer)

    checks = Checks()
    check_utilization(checks, floorplan, block, args.utilization, args.tolerance)
    check_pins(checks, block, max_layer)
    check_layers(checks, block, tech, max_layer)
    check_chains(checks, block, args.chains, args.sync_first_stage, args.test_mode)
    check_taps(checks, block, args.tap_distance)
    check_macros(checks, block)
    if checks.failed:
        print(f"check_floorplan: {checks.failed} checks failed")
        return 1
    print("check_floorplan: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

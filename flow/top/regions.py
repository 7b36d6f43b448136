import argparse
import re
import sys

import odb
from openroad import Design, Tech


def pin_center_x(shapes):
    """Mean x of a set of boxes."""
    xs = [(box.xMin() + box.xMax()) / 2 for box in shapes]
    return sum(xs) / len(xs)


def tile_pins(block, stage, prefix):
    inst = block.findInst(f"u_stage{stage}")
    return [iterm.getBBox() for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith(prefix)]


def port_pins(block, prefix):
    return [bpin.getBBox() for bterm in block.getBTerms() if bterm.getName().startswith(prefix) for bpin in bterm.getBPins()]


def hop_ends(block, hop, stages):
    """x of the pins that a retime bank reads and of those that it drives."""
    source = port_pins(block, "hv_in_") if hop == 0 else tile_pins(block, hop - 1, "hv_out_")
    sink = port_pins(block, "hv_out_") if hop == stages else tile_pins(block, hop, "hv_in_")
    return pin_center_x(source), pin_center_x(sink)


def hop_cells(block, hop, stages):
    """The bank's cells: its valid flop and clock gate by name, and the data flops that the gate clocks."""
    # the last bank's valid flop drives a port and takes the port's name
    names = (f"u_hop{hop}.",) + (("hv_out_valid$",) if hop == stages else ())
    cells = [inst for inst in block.getInsts() if inst.getName().startswith(names)]
    gate = next(inst for inst in cells if inst.getMaster().getName().startswith("ICG"))
    clock = gate.findITerm("GCLK").getNet()
    cells += [iterm.getInst() for iterm in clock.getITerms() if iterm.isInputSignal() and iterm.getInst() not in cells]
    reset = block.findInst(f"hop{hop}_rst_n$_DFF_P_")
    if reset is not None:
        cells.append(reset)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--bank-lane", type=float, default=0.5, help="share of the spine's rows that the banks take")
    parser.add_argument("--report")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    block = design.getBlock()

    # the spine's rows, between the two rows of tiles
    die = block.getDieArea()
    tiles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    south_top = max(box.yMax() for box in tiles if box.yMin() < die.yCenter())
    north_bottom = min(box.yMin() for box in tiles if box.yMin() > die.yCenter())
    rows = [row.getBBox() for row in block.getRows() if south_top < row.getBBox().yMin() < north_bottom]
    row_height = rows[0].dy()
    spine_low = min(box.yMin() for box in rows)
    spine_high = max(box.yMax() for box in rows)

    # The banks take the middle lane of the spine's rows. The placer keeps
    # other cells out of a region, so the outer lanes are left to the
    # inverters that drive the tile pins, the configuration bridge, error
    # collection and the port buffers.
    lane_rows = round(args.bank_lane * (spine_high - spine_low) / row_height)
    low = spine_low + ((spine_high - spine_low) // row_height - lane_rows) // 2 * row_height
    high = low + lane_rows * row_height

    # Each bank is fenced between the middle of the pins that it reads and the
    # middle of those that it drives. The header zig-zags through the spine,
    # so the banks follow one another from west to east without overlap.
    stages = sum(1 for inst in block.getInsts() if re.fullmatch(r"u_stage\d+", inst.getName()))
    spans = []
    for hop in range(stages + 1):
        source, sink = hop_ends(block, hop, stages)
        spans.append([min(source, sink), max(source, sink)])
    spans[0][0] = die.xMin()
    spans[-1][1] = die.xMax()
    for left, right in zip(spans, spans[1:]):
        if left[1] > right[0]:
            sys.exit(f"bank spans overlap: {left} {right}")
        middle = (left[1] + right[0]) / 2
        left[1] = right[0] = middle

    lines = []
    for hop, (x_low, x_high) in enumerate(spans):
        region = odb.dbRegion.create(block, f"hop{hop}")
        region.setRegionType("INCLUSIVE")
        odb.dbBox.create(region, int(x_low), low, int(x_high), high)
        group = odb.dbGroup.create(region, f"hop{hop}")
        cells = hop_cells(block, hop, stages)
        for inst in cells:
            group.addInst(inst)
        lines.append(f"hop{hop} x_um {x_low / 1000:.1f} {x_high / 1000:.1f} y_um {low / 1000:.2f} {high / 1000:.2f} cells {len(cells)}")

    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    design.writeDb(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())

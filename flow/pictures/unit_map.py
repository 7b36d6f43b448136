"""Map of the tile's units: every cell of an OpenDB database coloured by the unit that it belongs to.

Usage: openroad -python unit_map.py TILE.odb SCENE.json [--title TEXT] [--table FILE]
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_items as items  # noqa: E402

TOOL = "UNIT-MAP"
SHADES = [("#2166ac", "#92c5de"), ("#1b7837", "#a6dba0"), ("#762a83", "#c2a5cf"), ("#8c510a", "#dfc27d")]
UNIT_COLORS = {
    "header banks": "#f28e2b",
    "squash resolution": "#e15759",
    "commit network": "#edc948",
    "configuration store": "#17becf",
    "other": "#ff00ff",
}
GREY_COLORS = {"clock tree": "#4d4d4d", "port buffers": "#969696", "taps, fill and decap": "#e3e3e3"}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

# Cells are named after their own hierarchy or, for flops, after the net
# that they drive. The resolve's output registers drive nets of the commit's
# ports, and the gateway's registers sit at the top of the tile as
# predicate_t1 and hit_t1, so those names are placed before the general ones.
GREY_RULES = [
    (r"^(clkbuf_|clkload|delaybuf_|clock_)", "clock tree"),
    (r"^port_buffer_", "port buffers"),
]
UNIT_RULES = [
    (r"^g_table\[(\d+)\]\.g_slot\[", "table {0} ALU slots"),
    (r"^g_table\[(\d+)\]\.", "table {0} gateway, match inputs"),
    (r"^(?:hit|predicate)_t1\[(\d+)\]", "table {0} gateway, match inputs"),
    (r"^g_header_(?:group|bank)\[", "header banks"),
    (r"^(?:valid_t\d|hv_out_valid)", "header banks"),
    (r"^u_resolve\.", "squash resolution"),
    (r"^u_commit\.write_(?:slot|enable)", "squash resolution"),
    (r"^mo_(?:valid|commit)", "squash resolution"),
    (r"^require_(?:applied|skipped)(?:_t1)?\[", "squash resolution"),
    (r"^stage_enable_t1", "squash resolution"),
    (r"^u_(?:select|table)_gate\.", "squash resolution"),
    (r"^u_commit\.", "commit network"),
    (r"^hv_out_data\[", "commit network"),
    (r"^u_cfg_store\.", "configuration store"),
    (r"^cfg_rdata\[", "configuration store"),
    (r"^err_(?:single|double)", "configuration store"),
]
GREY_RULES = [(re.compile(pattern), group) for pattern, group in GREY_RULES]
UNIT_RULES = [(re.compile(pattern), group) for pattern, group in UNIT_RULES]


def match(rules, name):
    for pattern, group in rules:
        found = pattern.match(name)
        if found:
            return group.format(*found.groups())
    return None


def data_pins(inst):
    inputs, outputs = [], []
    for pin in inst.getITerms():
        net = pin.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if pin.getMTerm().getSigType() == "CLOCK":
            continue
        if pin.isOutputSignal():
            outputs.append(net)
        elif pin.isInputSignal():
            inputs.append(net)
    return inputs, outputs


def classify(block):
    group = {}
    how = {}
    open_cells = []
    for inst in block.getInsts():
        name = items.plain(inst.getName())
        if inst.getMaster().getType() in PHYSICAL_TYPES:
            group[inst], how[inst] = "taps, fill and decap", "master"
            continue
        found = match(GREY_RULES, name)
        if found == "port buffers":
            group[inst], how[inst] = found, "name"
            open_cells.append(inst)
            continue
        if found:
            group[inst], how[inst] = found, "name"
            continue
        found = match(UNIT_RULES, name)
        if found:
            group[inst], how[inst] = found, "name"
            continue
        # a cell without a hierarchical name, but driving a net that has one
        for net in data_pins(inst)[1]:
            found = match(UNIT_RULES, items.plain(net.getName()))
            if found:
                group[inst], how[inst] = found, "net"
                break
        else:
            open_cells.append(inst)
    return group, how, open_cells


def propagate(block, group, how, open_cells):
    # Synthesis names most gates by number alone, and the repair buffers have
    # no hierarchy either. Such a cell takes the unit of the nearest registers
    # that it feeds, which ends a logic cone at its capturing unit; a cell
    # that feeds no unit takes that of the cells driving it.
    drivers, sinks = {}, {}
    for inst in block.getInsts():
        if inst.getMaster().getType() in PHYSICAL_TYPES:
            continue
        inputs, outputs = data_pins(inst)
        for net in outputs:
            drivers.setdefault(net.getId(), []).append(inst)
        for net in inputs:
            sinks.setdefault(net.getId(), []).append(inst)
    fanin, fanout = collections.defaultdict(set), collections.defaultdict(set)
    for net_id, net_drivers in drivers.items():
        for driver in net_drivers:
            for sink in sinks.get(net_id, []):
                if sink is not driver:
                    fanout[driver].add(sink)
                    fanin[sink].add(driver)

    # Port buffers pass a unit on, so that hold buffers between a pin and its
    # port buffer are placed with the register behind it, and keep their own
    # group in the picture.
    open_set = set(open_cells)
    passing = {inst: group.pop(inst) for inst in open_cells if inst in group}

    def spread(neighbours):
        frontier = [inst for inst in group if how[inst] != "master" and group[inst] not in GREY_COLORS]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for inst in frontier:
                for other in neighbours[inst]:
                    if other in open_set:
                        votes[other][group[inst]] += 1
            frontier = []
            for inst, counts in votes.items():
                best = min(counts.items(), key=lambda item: (-item[1], item[0]))
                group[inst], how[inst] = best[0], "connection"
                open_set.discard(inst)
                frontier.append(inst)

    # sinks first, then drivers, until nothing changes
    while open_set:
        before = len(open_set)
        spread(fanin)
        spread(fanout)
        if len(open_set) == before:
            break
    for inst in open_set:
        group[inst], how[inst] = "other", "none"
    for inst, name in passing.items():
        group[inst], how[inst] = name, "name"


def legend_order(groups):
    tables = sorted({int(re.match(r"table (\d+)", name).group(1)) for name in groups if name.startswith("table ")})
    order = []
    for table in tables:
        order += [f"table {table} gateway, match inputs", f"table {table} ALU slots"]
    order += ["header banks", "squash resolution", "commit network", "configuration store", "other"]
    order += list(GREY_COLORS)
    return [name for name in order if name in groups]


def color(name):
    found = re.match(r"table (\d+)( ALU slots)?", name)
    if found:
        dark, light = SHADES[int(found.group(1)) % len(SHADES)]
        return light if found.group(2) else dark
    return UNIT_COLORS.get(name) or GREY_COLORS[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("scene", help="scene for draw_scene.py")
    parser.add_argument("--title", default="")
    parser.add_argument("--table", help="also write the group table to this file")
    parser.add_argument("--straps", default="M5,M6", help="strap layers to draw, comma-separated")
    args = parser.parse_args()

    block = items.open_block(args.odb, TOOL)
    group, how, open_cells = classify(block)
    propagate(block, group, how, open_cells)
    named = [inst for inst in group if group[inst] not in GREY_COLORS and group[inst] != "other"]
    if not named:
        items.fail(TOOL, f"{args.odb}: no cell belongs to a known unit")

    # group table
    cells = collections.Counter()
    area = collections.Counter()
    by_name = collections.Counter()
    for inst, name in group.items():
        cells[name] += 1
        area[name] += items.cell_area(block, inst)
        if how[inst] in ("name", "net", "master"):
            by_name[name] += 1
    order = legend_order(cells)
    logic_area = sum(area[name] for name in order if name != "taps, fill and decap")
    lines = [f"{'group':32} {'cells':>7} {'named':>7} {'area um2':>10} {'share':>7}"]
    for name in order:
        share = f"{100 * area[name] / logic_area:6.1f}%" if name != "taps, fill and decap" else "      -"
        lines.append(f"{name:32} {cells[name]:7d} {by_name[name]:7d} {area[name]:10.1f} {share}")
    logic_cells = sum(cells[name] for name in order if name != "taps, fill and decap")
    lines.append(f"{'all but taps and fill':32} {logic_cells:7d} {'':7} {logic_area:10.1f}")
    table = "\n".join(lines)
    print(table)
    if args.table:
        with open(args.table, "w") as stream:
            stream.write(table + "\n")

    # scene
    boxes = collections.defaultdict(list)
    for inst, name in group.items():
        boxes[name].append(items.microns(block, inst.getBBox()))
    # physical cells at the bottom, straps on top
    layers = [{"name": f"{name}, {cells[name]:,} cells, {area[name]:,.0f} um2", "color": color(name),
               "boxes": boxes[name]} for name in order]
    legend = [layer["name"] for layer in layers]
    layers.sort(key=lambda layer: not layer["name"].startswith("taps, fill and decap"))
    strap_layers = [name for name in args.straps.split(",") if name]
    shapes = items.straps(block, strap_layers)
    if strap_layers and not shapes:
        items.fail(TOOL, f"{args.odb}: no supply strap on {', '.join(strap_layers)}")
    strap_boxes = [box for found in shapes.values() for box in found]
    if strap_layers:
        layers.append({"name": f"{' and '.join(strap_layers)} supply straps", "color": "#303030",
                       "boxes": strap_boxes, "frame_only": True})
        legend.append(layers[-1]["name"])
    scene = {
        "title": args.title or f"{block.getName()} units, {items.fingerprint(args.odb)}",
        "die": items.die(block),
        "layers": layers,
        "legend": legend,
        "notes": ["cells without a hierarchical name take the unit of the registers that they feed"],
        "pins": items.pin_groups(block),
    }
    items.write_scene(args.scene, scene)
    print(f"{args.scene}: {len(group)} cells in {len(order)} groups, {len(strap_boxes)} strap shapes, "
          f"{sum(len(group['points']) for group in scene['pins'])} pin shapes")


if __name__ == "__main__":
    main()

"""Hot spots of a level's static drop maps, in the windows of its M5 and M6 straps."""
import argparse
import bisect
import collections
import csv
import pathlib
import re
import sys

NETS = ("VDD", "VSS")
REPAIR_CELL = re.compile(r"^(hold|eco_hold|place|load_slew|rebuffer|split|eco_split|wire|FILLER|TAP|DECAP|PHY|_)")


class MapError(Exception):
    pass


def unit_of(instance):
    name = instance.replace("\\", "")
    if REPAIR_CELL.match(name):
        return None
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree"
    if "port_buffer" in name:
        return "port buffers"
    parts = name.split(".")
    if len(parts) == 1:
        return re.sub(r"[\[$].*", "", name) + " registers"
    if parts[0].startswith("g_") and parts[1].startswith("g_"):
        return ".".join(parts[:2])
    return parts[0]


def read_voltages(path, supply):
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise MapError(f"{path} lacks the columns {sorted(needed)}")
        for line, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                raise MapError(f"{path}:{line}: unreadable row")
            rows.append((min(abs(supply - volts), abs(volts)) * 1e3, x, y, row["Instance"]))
    if not rows:
        raise MapError(f"{path} has no rows")
    return rows


# the straps' crossings and the current of each via into M6 and into M5
def read_currents(path):
    crossings = {}
    stacks = {}
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            raise MapError(f"{path} has no segment header")
        for line, row in enumerate(reader, 2):
            try:
                layers = (row[0], row[3])
                x0, y0, x1, y1, amps = map(float, (row[1], row[2], row[4], row[5], row[6]))
            except (ValueError, IndexError):
                raise MapError(f"{path}:{line}: unreadable row")
            if set(layers) == {"M5", "M6"}:
                crossings[(x0, y0)] = abs(amps) * 1e6
            elif set(layers) == {"M4", "M5"}:
                stacks[(x0, y0)] = abs(amps) * 1e6
    if not crossings:
        raise MapError(f"{path} has no M5 to M6 via")
    return crossings, stacks


def windows(net, rows, crossings, stacks):
    xs = sorted({x for x, _ in crossings})
    ys = sorted({y for _, y in crossings})
    found = {}
    for drop, x, y, instance in rows:
        key = (bisect.bisect_right(xs, x) - 1, bisect.bisect_right(ys, y) - 1)
        entry = found.setdefault(key, {"worst": (0.0, 0.0, 0.0, ""), "units": collections.Counter()})
        if drop > entry["worst"][0]:
            entry["worst"] = (drop, x, y, instance)
        unit = unit_of(instance)
        if unit:
            entry["units"][unit] += 1
    table = []
    for (column, row), entry in found.items():
        x_low = xs[column] if column >= 0 else 0.0
        x_high = xs[column + 1] if column + 1 < len(xs) else float("inf")
        y_low = ys[row] if row >= 0 else 0.0
        y_high = ys[row + 1] if row + 1 < len(ys) else float("inf")
        corners = [crossings.get((x, y), 0.0) for x in (x_low, x_high) for y in (y_low, y_high)]
        stack = max([amps for (x, y), amps in stacks.items() if x in (x_low, x_high) and y_low <= y <= y_high] or [0.0])
        drop, x, y, instance = entry["worst"]
        table.append({
            "net": net, "column": column, "row": row,
            "x_low": x_low, "x_high": x_high, "y_low": y_low, "y_high": y_high,
            "worst_mv": drop, "x": x, "y": y, "instance": instance.replace("\\", ""),
            "unit": " + ".join(unit for unit, _ in entry["units"].most_common(2)) or "logic",
            "via_ua": max(corners), "stack_ua": stack,
        })
    return xs, ys, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("maps", help="signoff's ir folder")
    parser.add_argument("out", help="folder for summary.txt, windows.csv and hotspots.txt")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--count", type=int, default=12, help="hot spots listed")
    parser.add_argument("--marks", type=int, default=4, help="hot spots marked in each picture")
    args = parser.parse_args()

    maps = pathlib.Path(args.maps)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = []
    table = []
    for net in NETS:
        rows = read_voltages(maps / f"{net}.voltage.csv", args.supply)
        crossings, stacks = read_currents(maps / f"{net}.current.csv")
        xs, ys, net_table = windows(net, rows, crossings, stacks)
        table += net_table
        drop, x, y, instance = max(rows)
        clock = max((row for row in rows if unit_of(row[3]) == "clock tree" or "u_icg" in row[3]), default=None)
        summary.append(f"{net} worst_mv {drop:.3f} worst_pct {drop / args.supply / 10:.4f} x {x:.3f} y {y:.3f} "
                       f"instance {instance.replace(chr(92), '')}")
        summary.append(f"{net} mean_mv {sum(row[0] for row in rows) / len(rows):.3f} terminals {len(rows)}")
        if clock:
            summary.append(f"{net} clock_cell_mv {clock[0]:.3f} x {clock[1]:.3f} y {clock[2]:.3f} "
                           f"instance {clock[3].replace(chr(92), '')}")
        summary.append(f"{net} straps_m5 {len(xs)} straps_m6 {len(ys)} worst_via_ua {max(crossings.values()):.1f} "
                       f"worst_stack_ua {max(stacks.values()):.1f}")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")

    table.sort(key=lambda item: -item["worst_mv"])
    with open(out / "windows.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(table[0]))
        writer.writeheader()
        for item in table:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in item.items()})

    lines = [f"{'net':4} {'drop mV':>8} {'x':>7} {'y':>7}  {'window (um)':27} {'via uA':>7} {'stack uA':>8}  unit, instance"]
    for item in table[:args.count]:
        window = f"{item['x_low']:.1f}-{item['x_high']:.1f} x {item['y_low']:.1f}-{item['y_high']:.1f}"
        lines.append(f"{item['net']:4} {item['worst_mv']:8.3f} {item['x']:7.2f} {item['y']:7.2f}  {window:27} "
                     f"{item['via_ua']:7.1f} {item['stack_ua']:8.1f}  {item['unit']}, {item['instance']}")
    (out / "hotspots.txt").write_text("\n".join(lines) + "\n")

    # the worst windows of each rail, for the pictures
    for net in NETS:
        own = []
        for item in table:
            if item["net"] == net and all(abs(item["x"] - mark["x"]) + abs(item["y"] - mark["y"]) > 8 for mark in own):
                own.append(item)
        own = own[:args.marks]
        marks = [f"{item['x']:.2f},{item['y']:.2f},{'worst, ' if rank == 0 else ''}{item['unit'].split(' + ')[0]} "
                 f"{item['worst_mv']:.2f} mV" for rank, item in enumerate(own)]
        (out / f"marks_{net}.txt").write_text("\n".join(marks) + "\n")
    print("\n".join(summary + [""] + lines))


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        sys.exit(f"IR-MAPS FAIL: {error}")

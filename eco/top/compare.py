"""Before-and-after table of the top's grid repair, as reStructuredText."""
import argparse
import csv
import json
import pathlib
import re
import sys

NETS = ("VDD", "VSS")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def figures(path):
    if path is None or not pathlib.Path(path).is_file():
        return None
    report = json.loads(pathlib.Path(path).read_text())
    found = {}
    for check in report["checks"].values():
        if isinstance(check, dict):
            for name, figure in check.get("figures", {}).items():
                found[name] = figure.get("value")
    return found


def worst_lines(folder):
    lines = {}
    for line in (pathlib.Path(folder) / "hotspots.txt").read_text().splitlines():
        match = re.match(r"^worst (VDD|VSS) (\S+) mV (\S+)% at (\S+) \(([^)]*)\): (.*)$", line)
        if match:
            net, mv, pct, name, place, area = match.groups()
            lines[net] = f"{mv} mV ({float(pct):.3f}%) at {name}, {area}"
    return lines


def tiles(folder):
    with open(pathlib.Path(folder) / "tiles.csv") as stream:
        return {row["tile"]: row for row in csv.DictReader(stream)}


def clock_supply(folder):
    path = pathlib.Path(folder) / "clock_supply.txt"
    found = {}
    if not path.is_file():
        return found
    for line in path.read_text().splitlines():
        match = re.match(r"^(in_tile_clock_drop|bumps_to_tile_drop|tile_clock_drop_total|top_clock_drop)\s+"
                         r"(\S+)% at (\S+) \(VDD (\S+) mV, VSS (\S+) mV\), (over|within)", line)
        if match:
            key, pct, name, vdd, vss, verdict = match.groups()
            found[key] = f"{pct}% (VDD {vdd}, VSS {vss} mV) at {name}"
        elif line.startswith("CLOCK-SUPPLY "):
            found["verdict"] = line.split()[1]
    return found


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def value(found, name, scale=1.0, digits=1, unit=""):
    if found is None:
        return "not run"
    if found.get(name) is None:
        return "no figure"
    return f"{found[name] * scale:+.{digits}f}{unit}" if unit == " ps" else f"{found[name] * scale:.{digits}f}{unit}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="maps folder before repair")
    parser.add_argument("--after", required=True, help="maps folder after repair")
    parser.add_argument("--before-report", required=True, help="sign-off report.json of the closed top")
    parser.add_argument("--after-report", required=True, help="sign-off report.json of the repair")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, after = figures(args.before_report), figures(args.after_report)
    if before is None:
        sys.exit(f"compare: FAIL, no {args.before_report}")
    sections = []

    worst_before, worst_after = worst_lines(args.before), worst_lines(args.after)
    rows = [(f"worst drop {net}", worst_before.get(net, "none"), worst_after.get(net, "none")) for net in NETS]
    supply_before, supply_after = clock_supply(args.before), clock_supply(args.after)
    for key, label in (("bumps_to_tile_drop", "bumps to tile pins (1.0%)"),
                       ("in_tile_clock_drop", "inside the tile (0.6%)"),
                       ("tile_clock_drop_total", "tile clock cells, both levels (1.6%)"),
                       ("top_clock_drop", "top clock cells (1.6%)"),
                       ("verdict", "make clock-supply")):
        rows.append((label, supply_before.get(key, "not run"), supply_after.get(key, "not run")))
    sections.append(table(rows, ("figure", "before", "after")))

    tiles_before, tiles_after = tiles(args.before), tiles(args.after)
    rows = []
    for name in sorted(tiles_before):
        old, new = tiles_before[name], tiles_after.get(name)
        rows.append((name, f"{float(old['vdd_mv']):.2f}", f"{float(old['vss_mv']):.2f}", f"{float(old['worst_pct']):.3f}",
                     f"{float(new['vdd_mv']):.2f}" if new else "none", f"{float(new['vss_mv']):.2f}" if new else "none",
                     f"{float(new['worst_pct']):.3f}" if new else "none"))
    sections.append(table(rows, ("tile pins", "VDD mV", "VSS mV", "worst %", "VDD mV after", "VSS mV after",
                                 "worst % after")))

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{corner}_ns"
                rows.append((f"{check} {mode} {corner}", value(before, name, 1e3, 1, " ps"),
                             value(after, name, 1e3, 1, " ps")))
    for name, label in (("router_violations", "router violations"), ("drc_violations", "drc violations"),
                        ("ir_drop_pct", "ir_drop_pct"), ("power_mw", "power_mw"),
                        ("cells_added", "cells added"), ("cells_moved", "cells moved")):
        digits = 3 if name in ("ir_drop_pct", "power_mw") else 0
        rows.append((label, value(before, name, 1.0, digits) if name not in ("cells_added", "cells_moved") else "",
                     value(after, name, 1.0, digits)))
    sections.append(table(rows, ("sign-off figure", "closed top", "repaired top")))

    text = "\n\n".join(sections) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text)


if __name__ == "__main__":
    main()

"""Before and after table of the repair: drop per rail, clock cell supply, slack, router and cell figures."""
import argparse
import json
import pathlib
import sys


def figures(folder):
    path = pathlib.Path(folder) / "report.json"
    if not path.is_file():
        sys.exit(f"IR-TABLE FAIL: no {path}")
    report = json.loads(path.read_text())
    return report.get("figures", {}), report


def summary(folder):
    path = pathlib.Path(folder) / "summary.txt"
    if not path.is_file():
        sys.exit(f"IR-TABLE FAIL: no {path}")
    table = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        table[(fields[0], fields[1])] = fields
    return table


def workload(report):
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item["name"] == "total":
            return item["text"]
    return "not run"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off folder before repair")
    parser.add_argument("--after", required=True, help="sign-off folder after repair")
    parser.add_argument("--before-maps", required=True)
    parser.add_argument("--after-maps", required=True)
    parser.add_argument("--supply", type=float, required=True)
    args = parser.parse_args()

    before, before_report = figures(args.before)
    after, after_report = figures(args.after)
    maps = (summary(args.before_maps), summary(args.after_maps))

    rows = []
    for net in ("VDD", "VSS"):
        cells = []
        for table in maps:
            fields = table[(net, "worst_mv")]
            cells.append(f"{float(fields[2]):.2f} mV ({float(fields[4]):.3f}%) at {float(fields[6]):.1f}, {float(fields[8]):.1f}")
        rows.append((f"{net} worst drop", *cells))
        cells = []
        for table in maps:
            fields = table.get((net, "clock_cell_mv"))
            cells.append(f"{float(fields[2]):.2f} mV ({float(fields[2]) / args.supply / 10:.3f}%)" if fields else "none")
        rows.append((f"{net} worst clock cell", *cells))
        rows.append((f"{net} mean drop", *(f"{float(table[(net, 'mean_mv')][2]):.3f} mV" for table in maps)))
    rows.append(("ir_drop_pct", *(f"{figures_.get('ir_drop_pct', float('nan')):.4f}" for figures_ in (before, after))))
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                rows.append((f"{check} {mode} {corner} (ps)",
                             *(f"{figures_[key] * 1e3:+.1f}" if key in figures_ else "not run" for figures_ in (before, after))))
    for key in ("router_violations", "drc_violations", "cells_added", "cells_moved", "cells_resized", "cells_removed",
                "nets_rerouted", "placed_cells", "wire_length_um", "power_mw"):
        rows.append((key, *(f"{figures_[key]:g}" if key in figures_ else "not run" for figures_ in (before, after))))
    rows.append(("power run", workload(before_report), workload(after_report)))
    rows.append(("verdict", before_report.get("verdict", "?"), after_report.get("verdict", "?")))

    widths = [max(len(row[column]) for row in rows + [("figure", "before", "after")]) for column in range(3)]
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(text.ljust(width) for text, width in zip(("figure", "before", "after"), widths)))
    print(line)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(line)


if __name__ == "__main__":
    main()

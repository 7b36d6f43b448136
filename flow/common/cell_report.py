#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys

GROUPS = [
    ("flops", ["DFF*", "SDF*"]),
    ("clock gates", ["ICG*"]),
    ("buffers", ["BUF*", "HB*"]),
    ("inverters", ["INV*", "CKINV*"]),
    ("ties", ["TIE*"]),
    ("taps", ["TAPCELL*"]),
]

THRESHOLDS = [("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R")]


def threshold(cell):
    for name, suffix in THRESHOLDS:
        if cell.endswith("_ASAP7_75t" + suffix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="yosys stat -json output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="percent of cells")
    parser.add_argument("--out")
    args = parser.parse_args()

    # the liberty reader logs ahead of the json
    with open(args.stat) as handle:
        text = handle.read()
    stat = json.loads(text[text.index("\n{") + 1:] if not text.startswith("{") else text)
    module = stat["modules"].get("\\" + args.top) or stat["modules"][args.top]
    by_type = module["num_cells_by_type"]
    total = sum(by_type.values())

    lines = [f"design {args.top}", f"cells {total}", f"area_um2 {module.get('area', 0):.1f}"]
    for group, patterns in GROUPS:
        count = sum(n for cell, n in by_type.items() if any(fnmatch.fnmatch(cell, p) for p in patterns))
        lines.append(f"{group.replace(' ', '_')} {count}")

    shares = {}
    for cell, n in by_type.items():
        shares[threshold(cell)] = shares.get(threshold(cell), 0) + n
    for name in ("LVT", "RVT", "SLVT"):
        lines.append(f"{name.lower()}_pct {100.0 * shares.get(name, 0) / total:.1f}")

    lines.append("")
    for cell in sorted(by_type, key=lambda c: (-by_type[c], c)):
        lines.append(f"  {by_type[cell]:7d}  {cell}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print("\n".join(lines[:12]))

    slvt = 100.0 * shares.get("SLVT", 0) / total
    if slvt > args.slvt_limit:
        print(f"error: SLVT is {slvt:.1f}% of cells, above {args.slvt_limit:.0f}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

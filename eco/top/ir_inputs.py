"""Feed points and instance power of the top's sign-off run, as Tcl lists for ir_estimate.tcl."""
import argparse
import csv
import pathlib
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the sign-off configuration with the [power] sources")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("output", help="Tcl file to write")
    parser.add_argument("--macro-mw", type=float, required=True, help="power of each tile")
    parser.add_argument("--strap-um", type=float, default=1.5, help="side of each feed point's square")
    args = parser.parse_args()

    sources = tomllib.loads(pathlib.Path(args.config).read_text()).get("power", {}).get("sources", {})
    lines = []
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            sys.exit(f"ir-inputs: FAIL, no sources.{net} in {args.config}")
        half = args.strap_um / 2
        boxes = " ".join(f"{{{layer} {x - half:.3f} {y - half:.3f} {x + half:.3f} {y + half:.3f}}}"
                         for layer, x, y in points)
        lines.append(f"set sources({net}) {{{boxes}}}")

    watts = []
    with open(args.instances) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            power = float(row["total_w"])
            if row["cell"] == "mau_tile":
                power = args.macro_mw * 1e-3
            if power > 0:
                watts.append(f"{{{row['instance']}}} {power:.6e}")
    if not watts:
        sys.exit(f"ir-inputs: FAIL, no instance power in {args.instances}")
    lines.append("set watts [dict create " + " ".join(watts) + "]")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"ir-inputs: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points, {len(watts)} instances")


if __name__ == "__main__":
    main()

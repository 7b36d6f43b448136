#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
from scan_sim import bus_bits, parse_netlist  # noqa: E402

# a SAIF of the tile's ports alone, as a run that traced no cell would give
CYCLES = 100
PERIOD_PS = 943


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the tile netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    tile = parse_netlist([args.netlist])["mau_tile"]
    length = CYCLES * PERIOD_PS
    clock = f"(clk (T0 {length // 2}) (T1 {length - length // 2}) (TZ 0) (TX 0) (TB 0) (TC {2 * CYCLES}))"
    entries = []
    for name in sorted(tile.ports):
        bits = bus_bits(name, tile.ranges[name]) if name in tile.ranges else [name]
        for bit in bits:
            toggles = 2 * CYCLES if bit == "clk" else CYCLES // 2
            escaped = re.sub(r"([\[\]])", r"\\\1", bit)
            entries.append(f"     ({escaped} (T0 {length // 2}) (T1 {length - length // 2}) (TZ 0) (TX 0) (TB 0) "
                           f"(TC {toggles}))")
    pathlib.Path(args.out).write_text(
        "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(PROGRAM_NAME \"tests/cases/virus_ports_only.py\")\n"
        f"(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION {length})\n"
        f"// window 0 to {length} ps, {CYCLES} cycles of {PERIOD_PS} ps\n"
        " (INSTANCE mau_top_tb\n  (INSTANCE dut\n   (NET\n    " + clock + "\n   )\n   (INSTANCE u_stage0\n    (NET\n"
        + "\n".join(entries) + "\n    )\n   )\n  )\n )\n)\n")


if __name__ == "__main__":
    main()

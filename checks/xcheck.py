#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from common import CheckError, require_files, run_logged, threshold_variants  # noqa: E402

TABLES_PORT = re.compile(r"\binput\s+(?:wire\s+)?\[(\d+)\s*:\s*0\]\s*mi_s0_hit\b")


def table_count(sources):
    for source in sources:
        match = TABLES_PORT.search(pathlib.Path(source).read_text(errors="replace"))
        if match:
            return int(match.group(1)) + 1
    raise CheckError("no mi_s0_hit port found in " + " ".join(sources))


def elaborate(args, out):
    elaborated = out / "mau_top_elaborated.v"
    env = dict(os.environ, TMPDIR="/tmp", XCHECK_RTL=" ".join(args.rtl),
               XCHECK_CELLS=" ".join(args.cells), XCHECK_ELABORATED=str(elaborated))
    run_logged(["yosys", "-q", "-l", str(out / "elaborate.log"), "-c", args.elaborate],
               out / "elaborate.out", args.timeout, env)
    require_files([elaborated])

    # an initial value would hide the very X that is looked for
    text = elaborated.read_text()
    if re.search(r"^\s*initial\b", text, re.MULTILINE):
        raise CheckError(f"{elaborated} holds initial values")
    return [str(elaborated)]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+")
    source.add_argument("--netlist", nargs="+")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--tb", required=True)
    parser.add_argument("--elaborate")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        require_files(args.cells + [args.tb] + (args.rtl or args.netlist))
        if args.rtl:
            if not args.elaborate:
                raise CheckError("--rtl needs --elaborate")
            require_files([args.elaborate])
            print(f"rtl: elaborated by yosys read_slang and proc into {out}/mau_top_elaborated.v")
            design = elaborate(args, out)
            cells = args.cells
        else:
            print("netlist: " + " ".join(args.netlist))
            design = args.netlist
            cells = args.cells + threshold_variants(args.cells, out / "cells")
        tables = table_count(design)
        print(f"TABLES = {tables}")

        image = out / "xcheck.vvp"
        run_logged(["iverilog", "-g2012", "-o", str(image), "-s", "mau_xcheck_tb",
                    f"-Pmau_xcheck_tb.TABLES={tables}", args.tb] + design + cells,
                   out / "compile.log", args.timeout)

        log = run_logged(["vvp", "-n", str(image)], out / "xcheck.log", args.timeout)
        verdicts = [line for line in log.splitlines() if line.startswith("XCHECK ")]
        print("\n".join(line for line in log.splitlines()
                        if not line.startswith("XCHECK ") and "$finish" not in line))
        if not verdicts:
            raise CheckError(f"no verdict in {out}/xcheck.log")
        print(verdicts[-1])
        if verdicts[-1] != "XCHECK PASS":
            sys.exit(1)
    except CheckError as error:
        print(f"XCHECK FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

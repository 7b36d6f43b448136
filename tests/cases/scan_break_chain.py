#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# one scan flop from the middle of the netlist, with its scan input or its
# scan enable tied low
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("broken")
parser.add_argument("--tie", choices=["SI", "SE"], required=True)
args = parser.parse_args()

text = pathlib.Path(args.netlist).read_text()
flops = [match for match in re.finditer(r"\bSDFH\w*\s+[^;]*?;", text, re.DOTALL)
         if re.search(rf"\.{args.tie}\s*\(", match.group(0))]
if not flops:
    sys.exit(f"no SDFH flop with a {args.tie} pin in {args.netlist}")

flop = flops[len(flops) // 2]
statement = re.sub(rf"\.{args.tie}\s*\([^()]*\)", f".{args.tie}(1'b0)", flop.group(0), count=1)
pathlib.Path(args.broken).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.broken).write_text(text[:flop.start()] + statement + text[flop.end():])

name = re.match(r"SDFH\w*\s+(\S+)", flop.group(0)).group(1)
print(f"{args.broken}: {args.tie} of {name} tied low")

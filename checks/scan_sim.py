#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from common import CheckError, require_files, run_logged, threshold_variants  # noqa: E402

LEVELS = {
    "tile": {"top": "mau_tile", "width": 8, "chains": range(0, 8), "clocks": ["clk"]},
    "top": {"top": "mau_top", "width": 72, "chains": range(64, 72), "clocks": ["clk", "cfg_clk"]},
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT_HEAD = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(.+)$", re.DOTALL)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.DOTALL)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def parse_netlist(paths):
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        module = None
        for statement in re.split(r";|\bendmodule\b", text):
            statement = statement.strip()
            if not statement:
                continue
            header = re.match(rf"^module\s+({IDENTIFIER})", statement)
            if header:
                module = Module(net_name(header.group(1)))
                modules[module.name] = module
                continue
            if module is None:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high else 1
                for name in re.findall(IDENTIFIER, names):
                    if kind != "wire":
                        module.ports[net_name(name)] = (kind, width)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                module.assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
                continue
            instance = STATEMENT_HEAD.match(statement)
            if instance:
                pins = {pin: net_name(net) for pin, net in PIN.findall(instance.group(3))}
                module.instances.append((net_name(instance.group(1)), net_name(instance.group(2)), pins))
                continue
            raise CheckError(f"unparsed statement in {path}: {statement[:120]}")
    return modules


class Aliases:
    def __init__(self, pairs):
        self.parent = {}
        for left, right in pairs:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net


def cell_kind(cell):
    if re.match(r"SDFH", cell):
        return "flop"
    if re.match(r"SDF", cell):
        return "other_flop"
    if re.match(r"DLL", cell):
        return "latch"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if re.match(r"AND2x", cell):
        return "and2"
    return None


def trace_chains(module, level):
    aliases = Aliases(module.assigns)
    sinks = collections.defaultdict(list)
    for cell, name, pins in module.instances:
        for pin, net in pins.items():
            if net:
                sinks[aliases.find(net)].append((cell, name, pin, pins))
    # test_mode and every net that buffers of it drive, such as a port buffer
    test_mode = set()
    queue = collections.deque([aliases.find("test_mode")])
    while queue:
        current = queue.popleft()
        if current in test_mode:
            continue
        test_mode.add(current)
        for cell, name, pin, pins in sinks[current]:
            if cell_kind(cell) == "buffer" and pin == "A":
                queue.append(aliases.find(pins["Y"]))
    outputs = {aliases.find(f"scan_out[{index}]"): index for index in range(level["width"])}

    # the chain elements reachable from a net through buffers and inverters
    def next_elements(net):
        found = []
        seen = set()
        queue = collections.deque([(aliases.find(net), 0)])
        while queue:
            current, inversions = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for cell, name, pin, pins in sinks[current]:
                kind = cell_kind(cell)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", name, pins["QN"], inversions))
                elif kind == "other_flop" and pin == "SI":
                    found.append(("other_flop", name, None, inversions))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", name, pins["Q"], inversions))
                elif kind in ("buffer", "inverter") and pin == "A":
                    queue.append((aliases.find(pins["Y"]), inversions + (kind == "inverter")))
                elif kind == "and2" and pin in ("A", "B"):
                    other = pins["B" if pin == "A" else "A"]
                    if aliases.find(other) in test_mode:
                        found.append(("gate", name, pins["Y"], inversions))
        return found

    def output_index(net):
        queue = collections.deque([aliases.find(net)])
        seen = set()
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                return outputs[current]
            for cell, name, pin, pins in sinks[current]:
                if cell_kind(cell) == "buffer" and pin == "A":
                    queue.append(aliases.find(pins["Y"]))
        return None

    chains = {}
    for index in level["chains"]:
        net = f"scan_in[{index}]"
        flops = 0
        latches = 0
        inversions = 0
        visited = set()
        while True:
            found = next_elements(net)
            if len(found) != 1:
                where = f"after {flops} flops" if flops else "at its scan input"
                names = ", ".join(name for _, name, _, _ in found) or "no scan flop, latch or gate"
                raise CheckError(f"chain {index} breaks {where}: net {net} reaches {names}")
            kind, name, out_net, path_inversions = found[0]
            if kind == "other_flop":
                raise CheckError(f"chain {index}: {name} is not an SDFH flop")
            if name in visited:
                raise CheckError(f"chain {index} loops at {name}")
            visited.add(name)
            inversions += path_inversions
            if kind == "gate":
                break
            if kind == "flop":
                flops += 1
                inversions += 1
            else:
                latches += 1
            net = out_net
        end = output_index(out_net)
        if end is None:
            raise CheckError(f"chain {index}: gate {name} drives no scan_out bit")
        chains[index] = {"flops": flops, "latches": latches, "parity": inversions % 2, "out": end}
    outs = [chain["out"] for chain in chains.values()]
    if len(set(outs)) != len(outs):
        raise CheckError("two chains end on one scan_out bit")
    return chains


# macros without a netlist become empty modules, since no chain of this level passes through them
def stub_modules(modules, top, known_cells):
    text = []
    for cell in sorted({cell for cell, _, _ in modules[top].instances}):
        if cell in modules or cell in known_cells:
            continue
        if cell_kind(cell) is not None or cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            raise CheckError(f"no model for kit cell {cell}")
        pins = set()
        for instance_cell, _, instance_pins in modules[top].instances:
            if instance_cell == cell:
                pins.update(instance_pins)
        text.append(f"module {cell} ({', '.join(sorted(pins))});\n"
                    + "".join(f"  input [1023:0] {pin};\n" for pin in sorted(pins))
                    + "endmodule\n")
        print(f"{cell}: no netlist given, simulated as an empty module")
    return "".join(text)


def write_bench(path, level, ports, cycles):
    connections = [f".{clock}(clock)" for clock in level["clocks"] if clock in ports]
    connections += [".scan_en(1'b1)", ".test_mode(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    width = level["width"]
    path.write_text(f"""`timescale 1ns/1ps
module scan_sim_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  integer cycle;

  {level["top"]} dut ({", ".join(connections)});

  always #5 clock = ~clock;

  initial begin
    $readmemb("{(path.parent / 'stimulus.txt').resolve()}", stimulus);
    scan_in = stimulus[0];
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      $display("OUT %0d %b", cycle, scan_out);
      if (cycle + 1 < {cycles}) scan_in = stimulus[cycle + 1];
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--odb-script")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    level = LEVELS[args.level]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        require_files(args.netlist + args.cells)
        netlists = []
        for netlist in args.netlist:
            if netlist.endswith(".odb"):
                if not args.odb_script:
                    raise CheckError(f"{netlist} needs --odb-script")
                written = out / (pathlib.Path(netlist).stem + ".v")
                env = dict(os.environ, SCAN_DB=netlist, SCAN_NETLIST=str(written))
                run_logged(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", args.odb_script],
                           out / "write_verilog.log", args.timeout, env)
                require_files([written])
                netlists.append(str(written))
            else:
                netlists.append(netlist)
        print("netlist: " + " ".join(netlists))

        modules = parse_netlist(netlists)
        if level["top"] not in modules:
            raise CheckError(f"no module {level['top']} in " + " ".join(netlists))
        top = modules[level["top"]]
        chains = trace_chains(top, level)
        for index, chain in chains.items():
            print(f"chain {index}: {chain['flops']} flops, {chain['latches']} latches, "
                  f"{'inverting' if chain['parity'] else 'non-inverting'}, scan_out[{chain['out']}]")

        # pattern
        cycles = max(chain["flops"] for chain in chains.values()) + args.margin
        patterns = {}
        for index in chains:
            generator = random.Random(index)
            patterns[index] = [generator.getrandbits(1) for _ in range(cycles)]
        width = level["width"]
        lines = []
        for cycle in range(cycles):
            bits = ["0"] * width
            for index in chains:
                bits[width - 1 - index] = str(patterns[index][cycle])
            lines.append("".join(bits))
        (out / "stimulus.txt").write_text("\n".join(lines) + "\n")

        # simulation
        cells = args.cells + threshold_variants(args.cells, out / "cells")
        known_cells = set()
        for model in cells:
            known_cells.update(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(model).read_text(errors="replace"),
                                          re.MULTILINE))
        stubs = out / "stubs.v"
        stubs.write_text(stub_modules(modules, level["top"], known_cells))
        bench = out / "scan_sim_tb.v"
        write_bench(bench, level, top.ports, cycles)
        image = out / "scan_sim.vvp"
        run_logged(["iverilog", "-g2012", "-o", str(image), "-s", "scan_sim_tb", str(bench), str(stubs)]
                   + netlists + cells, out / "compile.log", args.timeout)
        log = run_logged(["vvp", "-n", str(image)], out / "scan_sim.log", args.timeout)
        if "SCAN DONE" not in log:
            raise CheckError(f"simulation ended early, see {out}/scan_sim.log")
        observed = {}
        for match in re.finditer(r"^OUT (\d+) ([01xzXZ]+)$", log, re.MULTILINE):
            observed[int(match.group(1))] = match.group(2).lower()
        if len(observed) != cycles:
            raise CheckError(f"{len(observed)} of {cycles} cycles in {out}/scan_sim.log")

        # out[s] holds the bit shifted in at s - flops + 1
        faults = 0
        for index, chain in chains.items():
            wrong = 0
            unknown = 0
            first = None
            for cycle in range(chain["flops"] - 1, cycles):
                expected = str(patterns[index][cycle - chain["flops"] + 1] ^ chain["parity"])
                actual = observed[cycle][width - 1 - chain["out"]]
                if actual != expected:
                    if actual in "xz":
                        unknown += 1
                    else:
                        wrong += 1
                    first = first if first is not None else (cycle, expected, actual)
            compared = cycles - chain["flops"] + 1
            if wrong or unknown:
                faults += 1
                cycle, expected, actual = first
                print(f"chain {index}: {wrong} wrong and {unknown} unknown of {compared} bits, "
                      f"first in cycle {cycle}: expected {expected}, got {actual}")
            else:
                print(f"chain {index}: {compared} bits flushed through {chain['flops']} flops")
        if faults:
            print(f"SCAN-SIM FAIL: {faults} of {len(chains)} chains")
            sys.exit(1)
        print(f"SCAN-SIM PASS: {len(chains)} chains, {cycles} shift cycles")
    except CheckError as error:
        print(f"SCAN-SIM FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

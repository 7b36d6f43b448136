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
    "block": {"top": "mau_top", "width": 72, "chains": range(0, 72), "clocks": ["clk", "cfg_clk"], "macro": "tile"},
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT_HEAD = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(.+)$", re.DOTALL)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.DOTALL)
ELEMENT = re.compile(r"\s*(\\\S+|[^\s,]+)\s*(?:,|$)")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.ranges = {}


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
                    if high:
                        module.ranges[net_name(name)] = (int(high), int(low))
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


def bus_bits(name, bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def element_bits(part, module):
    select = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", part)
    constant = re.fullmatch(r"(\d+)'[bB]([01xzXZ]+)", part)
    if select:
        return bus_bits(select.group(1), (int(select.group(2)), int(select.group(3))))
    if constant:
        width = int(constant.group(1))
        return [f"1'b{digit}" for digit in constant.group(2).lower().rjust(width, "0")[-width:]]
    name = net_name(part)
    if not name or re.search(r"[{},\s]", name):
        raise CheckError(f"unparsed connection in {module.name}: {part}")
    return bus_bits(name, module.ranges[name]) if name in module.ranges else [name]


# the nets of a connection, most significant bit first
def connection_bits(text, module):
    text = text.strip()
    if not text.startswith("{"):
        return element_bits(text, module)
    if not text.endswith("}"):
        raise CheckError(f"unparsed connection in {module.name}: {text[:120]}")
    inner = text[1:-1].rstrip()
    bits = []
    position = 0
    while position < len(inner):
        element = ELEMENT.match(inner, position)
        if not element or element.end() == position:
            raise CheckError(f"unparsed connection in {module.name}: {text[:120]}")
        position = element.end()
        bits += element_bits(element.group(1), module)
    return bits


# macro pins by bit, such as scan_in[3], against the nets that the parent connects
def macro_pin_bits(module, macro, name, pins):
    bits = {}
    for pin, text in pins.items():
        if not text:
            continue
        if pin not in macro.ports:
            raise CheckError(f"{name}: {macro.name} has no port {pin}")
        nets = connection_bits(text, module)
        names = bus_bits(pin, macro.ranges[pin]) if pin in macro.ranges else [pin]
        if len(nets) != len(names):
            raise CheckError(f"{name}: {len(nets)} nets on the {len(names)} bits of {pin}")
        bits.update(zip(names, nets))
    return bits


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


def trace_chains(module, level, macros=None):
    macros = macros or {}
    aliases = Aliases(module.assigns)
    sinks = collections.defaultdict(list)
    macro_instances = {}
    for cell, name, pins in module.instances:
        if cell in macros:
            pins = macro_pin_bits(module, macros[cell][0], name, pins)
            macro_instances[name] = pins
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
    for name, pins in macro_instances.items():
        if aliases.find(pins.get("test_mode", "")) not in test_mode:
            raise CheckError(f"{name}: its test_mode pin is not on test_mode")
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
                scan_input = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", name, pins["QN"], inversions, None))
                elif kind == "other_flop" and pin == "SI":
                    found.append(("other_flop", name, None, inversions, None))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", name, pins["Q"], inversions, None))
                elif kind in ("buffer", "inverter") and pin == "A":
                    queue.append((aliases.find(pins["Y"]), inversions + (kind == "inverter")))
                elif kind == "and2" and pin in ("A", "B"):
                    other = pins["B" if pin == "A" else "A"]
                    if aliases.find(other) in test_mode:
                        found.append(("gate", name, pins["Y"], inversions, None))
                elif cell in macros and scan_input:
                    inner = macros[cell][1].get(int(scan_input.group(1)))
                    if inner is None:
                        raise CheckError(f"{name} {pin} starts no chain of {cell}")
                    found.append(("macro", f"{name} {pin}", pins.get(f"scan_out[{inner['out']}]"),
                                  inversions, inner))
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
        through = []
        while True:
            found = next_elements(net)
            if len(found) != 1:
                where = f"after {flops} flops" if flops else "at its scan input"
                nothing = "no scan flop, latch, gate or tile chain" if macros else "no scan flop, latch or gate"
                names = ", ".join(element[1] for element in found) or nothing
                raise CheckError(f"chain {index} breaks {where}: net {net} reaches {names}")
            kind, name, out_net, path_inversions, inner = found[0]
            if kind == "other_flop":
                raise CheckError(f"chain {index}: {name} is not an SDFH flop")
            if name in visited:
                raise CheckError(f"chain {index} loops at {name}")
            visited.add(name)
            inversions += path_inversions
            if kind == "gate":
                break
            if kind == "macro":
                if not out_net:
                    raise CheckError(f"chain {index}: {name} leads to an open scan_out[{inner['out']}]")
                flops += inner["flops"]
                latches += inner["latches"]
                inversions += inner["parity"]
                through.append(name)
                if output_index(out_net) is not None:
                    break
            elif kind == "flop":
                flops += 1
                inversions += 1
            else:
                latches += 1
            net = out_net
        end = output_index(out_net)
        if end is None:
            raise CheckError(f"chain {index}: gate {name} drives no scan_out bit")
        chains[index] = {"flops": flops, "latches": latches, "parity": inversions % 2, "out": end,
                         "through": through}
    outs = [chain["out"] for chain in chains.values()]
    if len(set(outs)) != len(outs):
        raise CheckError("two chains end on one scan_out bit")

    # every chain of every macro lies on some chain of this level
    used = {name for chain in chains.values() for name in chain["through"]}
    for cell, name, _ in module.instances:
        for inner in macros.get(cell, (None, {}))[1]:
            if f"{name} scan_in[{inner}]" not in used:
                raise CheckError(f"{name} scan_in[{inner}] is on no chain of {module.name}")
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


def verilog_netlists(netlists, out, args):
    written_netlists = []
    for netlist in netlists:
        if not netlist.endswith(".odb"):
            written_netlists.append(netlist)
            continue
        if not args.odb_script:
            raise CheckError(f"{netlist} needs --odb-script")
        out.mkdir(parents=True, exist_ok=True)
        written = out / (pathlib.Path(netlist).stem + ".v")
        written.unlink(missing_ok=True)
        env = dict(os.environ, SCAN_DB=netlist, SCAN_NETLIST=str(written))
        run_logged(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", args.odb_script],
                   out / "write_verilog.log", args.timeout, env)
        require_files([written])
        written_netlists.append(str(written))
    return written_netlists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--tile-netlist", nargs="+", default=[])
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
        if bool(args.tile_netlist) != ("macro" in level):
            raise CheckError("give --tile-netlist with --level block, and only there")
        require_files(args.netlist + args.tile_netlist + args.cells)
        netlists = verilog_netlists(args.netlist, out, args)
        print("netlist: " + " ".join(netlists))
        tile_netlists = verilog_netlists(args.tile_netlist, out / "tile", args)
        if tile_netlists:
            print("tile netlist: " + " ".join(tile_netlists))

        modules = parse_netlist(tile_netlists + netlists)
        if level["top"] not in modules:
            raise CheckError(f"no module {level['top']} in " + " ".join(netlists))
        top = modules[level["top"]]
        macros = {}
        if "macro" in level:
            macro_level = LEVELS[level["macro"]]
            if macro_level["top"] not in modules:
                raise CheckError(f"no module {macro_level['top']} in " + " ".join(tile_netlists))
            macro = modules[macro_level["top"]]
            try:
                macro_chains = trace_chains(macro, macro_level)
            except CheckError as error:
                raise CheckError(f"{macro.name}: {error}")
            for index, chain in macro_chains.items():
                print(f"{macro.name} chain {index}: {chain['flops']} flops, {chain['latches']} latches, "
                      f"{'inverting' if chain['parity'] else 'non-inverting'}, scan_out[{chain['out']}]")
            macros[macro.name] = (macro, macro_chains)
            if not any(cell == macro.name for cell, _, _ in top.instances):
                raise CheckError(f"{top.name} has no {macro.name} instance")
        chains = trace_chains(top, level, macros)
        for index, chain in chains.items():
            through = f", through {', '.join(chain['through'])}" if chain["through"] else ""
            print(f"chain {index}: {chain['flops']} flops, {chain['latches']} latches, "
                  f"{'inverting' if chain['parity'] else 'non-inverting'}, scan_out[{chain['out']}]{through}")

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
                   + tile_netlists + netlists + cells, out / "compile.log", args.timeout)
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

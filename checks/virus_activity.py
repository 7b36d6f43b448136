import argparse
import collections
import json
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from common import CheckError, run_logged  # noqa: E402
from scan_sim import Aliases, macro_pin_bits, parse_netlist  # noqa: E402

HEADER_RATE = 0.5
HEADER_TOLERANCE = 0.05
DUT_SCOPE = "mau_top_tb.dut"


def extend(value, width):
    pad = "0" if value[0] in "01" else value[0]
    return value.rjust(width, pad)


def flips(old, new, width):
    old = extend(old, width)
    new = extend(new, width)
    if set(old + new) <= {"0", "1"}:
        return (int(old, 2) ^ int(new, 2)).bit_count()
    return sum(1 for a, b in zip(old, new) if a != b and a in "01" and b in "01")


# signals by name below the dut, so that both dumps share the rtl's names
class Dump:
    def __init__(self, path, clock):
        self.path = pathlib.Path(path)
        if not self.path.is_file():
            raise CheckError(f"missing file {path}")
        self.codes = {}
        self.widths = {}
        with self.path.open() as stream:
            self.read_header(stream, DUT_SCOPE.split("."))
            if clock not in self.codes:
                raise CheckError(f"{path}: no {clock} below {DUT_SCOPE}")
            self.read_changes(stream, self.codes[clock])

    def read_header(self, stream, base):
        stack = []
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                if stack[:len(base)] == base:
                    self.codes[".".join(stack[len(base):] + [name])] = code
                    self.widths[code] = width
            elif words[0] == "$enddefinitions":
                return
        raise CheckError(f"{self.path}: no $enddefinitions")

    # values at the first time stamp are the start state, and count no toggle
    def read_changes(self, stream, clock):
        values = {}
        self.toggles = dict.fromkeys(self.widths, 0)
        self.cycles = 0
        self.changes = 0
        self.first = None
        self.last = None
        for line in stream:
            head = line[0]
            if head == "#":
                self.last = int(line[1:])
                if self.first is None:
                    self.first = self.last
                continue
            if head in "01xzXZ":
                value, code = head.lower(), line[1:].strip()
            elif head in "bB":
                value, code = line[1:].split()
                value = value.lower()
            else:
                continue
            if code not in self.widths:
                continue
            old = values.get(code)
            values[code] = value
            if old is None or self.last == self.first or old == value:
                continue
            self.toggles[code] += flips(old, value, self.widths[code])
            self.changes += 1
            if code == clock and old == "0" and value == "1":
                self.cycles += 1
        if self.first is None:
            raise CheckError(f"{self.path}: no time stamp")

    def has(self, name):
        return name in self.codes

    def rate(self, names):
        codes = [self.codes[name] for name in names]
        bits = sum(self.widths[code] for code in codes)
        toggles = sum(self.toggles[code] for code in codes)
        return bits, toggles / (bits * self.cycles) if bits and self.cycles else 0.0


# yosys lists names as module/name
def read_list(path, prefix):
    return [prefix + line.partition("/")[2] for line in pathlib.Path(path).read_text().split()]


# a memory's words are traced as name[index]
def rtl_registers(lists, dump, keep):
    named = 0
    seen = 0
    found = []
    for name in read_list(lists / "registers.txt", ""):
        if keep(name):
            named += 1
            if dump.has(name):
                seen += 1
                found.append(name)
    for memory in read_list(lists / "memories.txt", ""):
        if keep(memory):
            named += 1
            words = [name for name in dump.codes if name.startswith(memory + "[")]
            seen += bool(words)
            found += words
    return found, seen, named


def annotate(args, level, netlists, top, scope, vcd, period_ps):
    log = pathlib.Path(args.work) / f"{level}.log"
    env = dict(os.environ, ANNOTATION_LIBS=args.libs, ANNOTATION_NETLISTS=" ".join(netlists),
               ANNOTATION_TOP=top, ANNOTATION_SCOPE=scope, ANNOTATION_VCD=vcd,
               ANNOTATION_PERIOD_PS=str(period_ps))
    text = run_logged(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", args.annotation_script],
                      log, timeout=1800, env=env)
    counts = {}
    pins = []
    for line in text.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("vcd", "unannotated") and words[1].isdigit():
            counts[words[0]] = int(words[1])
        elif len(words) == 2 and words[0] == "vcd":
            pins.append(words[1])
    if "unannotated" not in counts:
        raise CheckError(f"no annotation counts in {log}")
    annotated = counts.get("vcd", 0)
    total = annotated + counts["unannotated"]
    ports = sum(1 for pin in pins if "/" not in pin)
    return (f"{annotated} of {total} pins ({100.0 * annotated / total:.2f}%), "
            f"{ports} of them ports and {annotated - ports} instance pins")


def rtl_main(args):
    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    def finish():
        verdict = "VIRUS-ACTIVITY PASS" if not failures else "VIRUS-ACTIVITY FAIL: " + "; ".join(failures)
        say(verdict)
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if not failures else 1

    lists = pathlib.Path(args.rtl_lists)
    tile = args.tile_instance
    try:
        dumps = {"tile": Dump(args.tile_vcd, f"{tile}.clk"), "dut": Dump(args.dut_vcd, "clk")}
        inputs = read_list(lists / "tile_inputs.txt", tile + ".")
        outputs = read_list(lists / "tile_outputs.txt", tile + ".")
    except (CheckError, OSError) as error:
        failures.append(str(error))
        return finish()

    for dump in dumps.values():
        if dump.changes == 0:
            failures.append(f"{dump.path}: no value changes after the first time stamp")
        elif dump.cycles == 0:
            failures.append(f"{dump.path}: no rising edge of clk")
    if failures:
        return finish()
    windows = {(dump.first, dump.last, dump.cycles) for dump in dumps.values()}
    if len(windows) > 1:
        failures.append("the two dumps cover different windows")
        return finish()

    first, last, cycles = windows.pop()
    period_ps = round((last - first) / cycles)
    say(f"dump window: {first / 1000:.3f} to {last / 1000:.3f} ns ({(last - first) / 1000:.3f} ns), "
        f"{cycles} clk cycles of {period_ps} ps")
    say("toggles per bit and clk cycle in the window")

    def row(label, dump, names):
        bits, rate = dump.rate(names)
        say(f"  {label:<44} {bits:>6} bits  {rate:.4f}")
        return rate

    def header(dump, name):
        if not dump.has(name):
            failures.append(f"{dump.path}: no {name}")
            return
        rate = row(f"header inputs, {name}", dump, [name])
        if abs(rate - HEADER_RATE) > HEADER_TOLERANCE:
            failures.append(f"{dump.path}: {name} toggles {rate:.4f} a cycle, not {HEADER_RATE} +- {HEADER_TOLERANCE}")

    def registers(dump, label, keep):
        found, seen, named = rtl_registers(lists, dump, keep)
        if not found:
            failures.append(f"{dump.path}: none of the rtl registers is in the dump")
            return
        row(f"{label}, {seen} of {named} names", dump, found)

    dump = dumps["tile"]
    say()
    say(f"{dump.path} ({DUT_SCOPE}.{tile})")
    header(dump, f"{tile}.hv_in_data")
    registers(dump, "registers", lambda name: name.startswith(tile + "."))
    clockless = [name for name in inputs if name != f"{tile}.clk"]
    missing = [name for name in inputs + outputs if not dump.has(name)]
    if missing:
        failures.append(f"{dump.path}: no tile port {missing[0]}")
    else:
        row("input ports, clk left out", dump, clockless)
        row("output ports", dump, outputs)
        row("all ports, clk left out", dump, clockless + outputs)

    dump = dumps["dut"]
    say()
    say(f"{dump.path} ({DUT_SCOPE})")
    header(dump, "hv_in_data")
    registers(dump, "registers, all", lambda name: True)
    registers(dump, "registers, eight tiles", lambda name: name.startswith("u_stage"))
    registers(dump, "registers, spine", lambda name: not name.startswith("u_stage"))

    say()
    say("netlist pins annotated by the rtl dumps (OpenSTA read_vcd -scope)")
    levels = [
        ("tile", [args.tile_netlist], "mau_tile", f"{DUT_SCOPE}.{tile}", args.tile_vcd),
        ("top", [args.tile_netlist, args.top_netlist], "mau_top", DUT_SCOPE, args.dut_vcd),
    ]
    for level, netlists, top, scope, vcd in levels:
        absent = [netlist or "(none given)" for netlist in netlists if not netlist or not pathlib.Path(netlist).is_file()]
        if absent:
            say(f"  {level}: not computed, the netlist {absent[0]} does not exist")
            if args.require_netlists:
                failures.append(f"{level}: the netlist {absent[0]} does not exist")
            continue
        try:
            share = annotate(args, level, netlists, top, scope.replace(".", "/"), vcd, period_ps)
        except CheckError as error:
            failures.append(f"{level} annotation: {error}")
            continue
        say(f"  {level}: {' + '.join(netlists)}, {vcd} at {scope.replace('.', '/')}: {share}")
    return finish()


# SAIF as Verilator writes it, one entry a line
SAIF_ENTRY = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
SAIF_HEADER = re.compile(r"\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION|DESIGN|DATE|VENDOR|VERSION)\b(.*)\)$")
WINDOW_NOTE = re.compile(r"^// window (\d+) to (\d+) ps, (\d+) cycles of (\d+) ps$")
DUT_PATH = ("mau_top_tb", "dut")
REGISTER_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# OpenSTA finds a bit of a bus with its brackets escaped, and an instance by its plain name
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Saif:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        if not self.path.is_file():
            raise CheckError(f"missing file {path}")
        if self.path.stat().st_size == 0:
            raise CheckError(f"{path} is empty")
        self.header = {}
        self.notes = []

    # (scope, name, T0, T1, TC) for each entry, with names unescaped
    def entries(self):
        scopes = []
        kinds = []
        with self.path.open() as stream:
            for number, line in enumerate(stream, 1):
                text = line.strip()
                if not text:
                    continue
                if text.startswith("//"):
                    self.notes.append(text)
                    continue
                entry = SAIF_ENTRY.match(text)
                if entry:
                    if not kinds or kinds[-1] != "net":
                        raise CheckError(f"{self.path}:{number}: a value outside a NET group")
                    name, t0, t1, tz, tx, tb, tc = entry.groups()
                    if int(tz) or int(tx):
                        raise CheckError(f"{self.path}:{number}: {name} holds z or x time")
                    yield tuple(scopes), unescape(name), int(t0), int(t1), int(tc)
                elif text.startswith("(INSTANCE "):
                    scopes.append(unescape(text.split(None, 1)[1]))
                    kinds.append("instance")
                elif text == "(NET":
                    kinds.append("net")
                elif text == "(SAIFILE":
                    kinds.append("file")
                elif text == ")":
                    if not kinds:
                        raise CheckError(f"{self.path}:{number}: unbalanced parenthesis")
                    if kinds.pop() == "instance":
                        scopes.pop()
                else:
                    header = SAIF_HEADER.match(text)
                    if not header:
                        raise CheckError(f"{self.path}:{number}: unparsed line: {text[:100]}")
                    self.header[header.group(1)] = header.group(2).strip()
        if kinds:
            raise CheckError(f"{self.path}: ends inside {kinds[-1]}")
        if self.header.get("TIMESCALE") != "1ps":
            raise CheckError(f"{self.path}: timescale {self.header.get('TIMESCALE')}, not 1ps")
        if "DURATION" not in self.header:
            raise CheckError(f"{self.path}: no DURATION")

    def duration(self):
        return int(self.header["DURATION"])


def bench_figures(log):
    text = pathlib.Path(log).read_text(errors="replace")
    if not re.search(r"^BENCH PASS", text, re.MULTILINE) or re.search(r"^BENCH FAIL", text, re.MULTILINE):
        raise CheckError(f"the bench did not pass, see {log}")
    figures = {}
    for name in ("dump_start_ps", "dump_end_ps"):
        found = re.search(rf"^FIGURE {name} (\d+)$", text, re.MULTILINE)
        if not found:
            raise CheckError(f"no FIGURE {name} in {log}")
        figures[name] = int(found.group(1))
    found = re.search(r"^note: test virus, .*clk (\d+) ps .*cfg_clk 8000 ps from (\d+) ps", text, re.MULTILINE)
    if not found:
        raise CheckError(f"no clock line in {log}")
    figures["period_ps"] = int(found.group(1))
    figures["cfg_phase_ps"] = int(found.group(2))
    return figures


class SaifWriter:
    def __init__(self, stream):
        self.stream = stream
        self.written = []
        self.net_open = False

    def line(self, depth, text):
        self.stream.write(" " * depth + text + "\n")

    # scopes open lazily, so that no empty instance is written
    def entry(self, scopes, name, t0, t1, tc):
        common = 0
        while common < min(len(self.written), len(scopes)) and self.written[common] == scopes[common]:
            common += 1
        if common < len(self.written) or common < len(scopes) or not self.net_open:
            self.close_to(common)
            for scope in scopes[common:]:
                self.line(len(self.written) + 1, f"(INSTANCE {scope}")
                self.written.append(scope)
            self.line(len(self.written) + 1, "(NET")
            self.net_open = True
        self.line(len(self.written) + 2, f"({escape(name)} (T0 {t0}) (T1 {t1}) (TZ 0) (TX 0) (TB 0) (TC {tc}))")

    def close_to(self, depth):
        if self.net_open:
            self.line(len(self.written) + 1, ")")
            self.net_open = False
        while len(self.written) > depth:
            self.written.pop()
            self.line(len(self.written) + 1, ")")


# The window file counts one extra toggle on each bit that was high when it
# opened, and its times run from zero. The start file, open for the window's
# first picosecond alone, names those bits.
def window_values(args, figures):
    start_ps = figures["dump_start_ps"]
    end_ps = figures["dump_end_ps"]
    length = end_ps - start_ps
    start = Saif(args.start)
    high = set()
    for scopes, name, t0, t1, tc in start.entries():
        if tc > 1:
            raise CheckError(f"{start.path}: {'/'.join(scopes + (name,))} toggles {tc} times in one picosecond")
        if tc:
            high.add((scopes, name))
    if start.duration() != start_ps:
        raise CheckError(f"{start.path} ends at {start.duration()} ps, not at the window's start {start_ps} ps")

    window = Saif(args.window)
    values = collections.defaultdict(dict)
    for scopes, name, t0, t1, tc in window.entries():
        if scopes[:2] != DUT_PATH:
            continue
        opened_high = (scopes, name) in high
        tc -= opened_high
        t1 += opened_high
        if tc < 0 or t1 > length:
            raise CheckError(f"{window.path}: {'/'.join(scopes + (name,))} does not fit the window")
        values[scopes][name] = (t1, tc)
    if window.duration() != end_ps:
        raise CheckError(f"{window.path} ends at {window.duration()} ps, not at the window's end {end_ps} ps")
    if not values:
        raise CheckError(f"{window.path} holds nothing below {'/'.join(DUT_PATH)}")
    return values, len(high)


# The run traces cell outputs and ports alone. Every other pin takes the
# activity of its net's driver, which in a zero-delay run is the same waveform.
class Expansion:
    def __init__(self, modules, ports, values):
        self.modules = modules
        self.ports = ports
        self.values = values
        self.entries = []
        self.derived = 0

    def traced(self, scope, name):
        value = self.values.get(scope, {}).get(name)
        if value is None:
            raise CheckError(f"{'/'.join(scope + (name,))} is not in the dump")
        return value

    def walk(self, module_name, scope):
        module = self.modules[module_name]
        aliases = Aliases(module.assigns)
        drivers = {}
        for bit in port_bits(module, "input"):
            drivers[aliases.find(bit)] = (scope, bit)
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                for pin, net in macro_pin_bits(module, child, name, pins).items():
                    if child.ports[re.sub(r"\[\d+\]$", "", pin)][0] == "output":
                        drivers[aliases.find(net)] = (scope + (name,), pin)
                continue
            directions = self.ports.get(cell)
            if directions is None:
                raise CheckError(f"no model of cell {cell}")
            for pin, net in pins.items():
                if directions.get(pin) == "output" and net:
                    drivers[aliases.find(net)] = (scope + (name,), pin)

        def driven(net):
            source = drivers.get(aliases.find(net))
            if source is None:
                raise CheckError(f"{module_name}: net {net} has no driver")
            self.derived += 1
            return self.traced(*source)

        for bit in port_bits(module, "input"):
            self.entries.append((scope, bit, self.traced(scope, bit)))
        for bit in port_bits(module, "output"):
            self.entries.append((scope, bit, driven(bit)))
        children = []
        for cell, name, pins in module.instances:
            if cell in self.modules:
                children.append((cell, scope + (name,)))
                continue
            directions = self.ports[cell]
            unknown = set(pins) - set(directions)
            if unknown:
                raise CheckError(f"{name}: cell {cell} has no pin {unknown.pop()}")

            # an open output, such as a clock tree's dummy load's, is traced all the same
            for pin, direction in directions.items():
                if direction == "output":
                    value = self.traced(scope + (name,), pin)
                elif pins.get(pin):
                    value = driven(pins[pin])
                else:
                    continue
                self.entries.append((scope + (name,), pin, value))
        for cell, inner in children:
            self.walk(cell, inner)


def saif_main(args):
    try:
        figures = bench_figures(args.log)
        start_ps = figures["dump_start_ps"]
        end_ps = figures["dump_end_ps"]
        period_ps = figures["period_ps"]
        cycles, rest = divmod(end_ps - start_ps, period_ps)
        if rest:
            raise CheckError(f"the window {start_ps} to {end_ps} ps is not a whole number of {period_ps} ps cycles")
        if (start_ps + 1 - figures["cfg_phase_ps"]) % 4000 == 0:
            raise CheckError(f"cfg_clk has an edge at {start_ps + 1} ps, between the start and window files")
        values, high = window_values(args, figures)
        traced = sum(len(names) for names in values.values())

        modules = parse_netlist([args.tile_netlist, args.top_netlist])
        if "mau_top" not in modules:
            raise CheckError(f"no module mau_top in {args.top_netlist}")
        expansion = Expansion(modules, cell_ports(args.cells), values)
        expansion.walk("mau_top", DUT_PATH)

        length = end_ps - start_ps
        out = pathlib.Path(args.out)
        temporary = out.with_suffix(".tmp")
        with temporary.open("w") as stream:
            stream.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n"
                         "(PROGRAM_NAME \"Verilator, checks/virus_activity.py\")\n(DIVIDER / )\n(TIMESCALE 1ps)\n"
                         f"(DURATION {length})\n"
                         f"// window {start_ps} to {end_ps} ps, {cycles} cycles of {period_ps} ps\n")
            writer = SaifWriter(stream)
            for scope, name, (t1, tc) in expansion.entries:
                writer.entry(scope, name, length - t1, t1, tc)
            writer.close_to(0)
            stream.write(")\n")
        temporary.rename(out)
    except (CheckError, OSError) as error:
        print(f"VIRUS-SAIF FAIL: {error}")
        return 1
    print(f"VIRUS-SAIF PASS: {out}, window {start_ps} to {end_ps} ps ({cycles} cycles), {traced} traced bits "
          f"({high} high at the start), {len(expansion.entries)} pins and ports written, "
          f"{expansion.derived} of them from their net's driver")
    return 0


def cell_ports(paths):
    ports = {}
    for path in paths:
        module = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            line = re.sub(r"/\*.*?\*/", "", line)
            head = re.match(r"^\s*module\s+(\w+)", line)
            if head:
                module = ports.setdefault(head.group(1), {})
                continue
            port = re.match(r"^\s*(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(\w+)\s*[;,]?\s*$", line)
            if module is not None and port:
                module[port.group(2)] = port.group(1)
    return ports


def port_bits(module, direction):
    bits = []
    for name, (kind, width) in module.ports.items():
        if kind != direction:
            continue
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


class Rates:
    def __init__(self):
        self.groups = collections.defaultdict(lambda: [0, 0, 0])

    def add(self, group, toggles):
        slot = self.groups[group]
        if toggles is None:
            slot[2] += 1
        else:
            slot[0] += 1
            slot[1] += toggles


# register outputs, clock pins and every net by its driver, below one instance
def collect(modules, ports, toggles, module_name, scope, rates, own_only=False, unit_prefix=""):
    module = modules[module_name]
    values = toggles.get(scope, {})
    for bit in port_bits(module, "input"):
        if not unit_prefix:
            rates.add("nets", values.get(bit))
    for cell, name, pins in module.instances:
        inner = scope + (name,)
        if cell in modules:
            if not own_only:
                collect(modules, ports, toggles, cell, inner, rates, unit_prefix=name + "/")
            continue
        directions = ports.get(cell)
        if directions is None:
            raise CheckError(f"no model of cell {cell}")
        values = toggles.get(inner, {})
        for pin, direction in directions.items():
            if direction == "output":
                rates.add("nets", values.get(pin))
        if SEQUENTIAL_CELL.match(cell) and "CLK" in directions:
            rates.add("clock pins", values.get("CLK"))
        if REGISTER_CELL.match(cell):
            unit = unit_prefix + re.split(r"[.\[$]", name, maxsplit=1)[0]
            for pin, direction in directions.items():
                if direction == "output":
                    rates.add("register outputs", values.get(pin))
                    rates.add("unit " + unit, values.get(pin))
    return rates


def annotate_level(args, level, environment):
    base = pathlib.Path(args.work) / level.replace(" ", "_")
    log = base.with_name(base.name + ".log")
    power = base.with_name(base.name + ".design.json")
    power.unlink(missing_ok=True)
    env = dict(os.environ, ANNOTATION_LIBS=args.libs, ANNOTATION_POWER=str(base), **environment)
    text = run_logged(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", args.annotation_script],
                      log, timeout=3600, env=env)
    counts = {}
    highest = []
    for line in text.splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit() and re.fullmatch(r"[a-z_]+", words[0]):
            counts[words[0]] = int(words[1])
        elif len(words) == 3 and words[0] == "HIGHEST":
            highest.append((words[1], 1000.0 * float(words[2])))
    if "unannotated" not in counts or "saif" not in counts:
        raise CheckError(f"no annotation counts in {log}")
    parasitics = re.search(r"^Found (\d+) unannotated drivers", text, re.MULTILINE)
    if not parasitics:
        raise CheckError(f"no parasitic annotation count in {log}")
    counts["parasitics"] = int(parasitics.group(1))
    try:
        groups = json.loads(power.read_text())
        design = {group.lower(): 1000.0 * values["total"] for group, values in groups.items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"no power report: {error}, see {log}")
    if "total" not in design or not highest:
        raise CheckError(f"no total power or instance powers in {log}")
    return counts, design, highest, log


def gate_main(args):
    lines = []
    failures = []

    def say(text=""):
        lines.append(text)

    def finish():
        verdict = "VIRUS-ACTIVITY PASS" if not failures else "VIRUS-ACTIVITY FAIL: " + "; ".join(failures)
        say(verdict)
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if not failures else 1

    # toggles by instance
    try:
        saif = Saif(args.saif)
        toggles = collections.defaultdict(dict)
        for scopes, name, t0, t1, tc in saif.entries():
            toggles[scopes][name] = tc
        window = [WINDOW_NOTE.match(note) for note in saif.notes]
        window = [match for match in window if match]
        if len(window) != 1:
            raise CheckError(f"{saif.path}: no window note")
        start_ps, end_ps, cycles, period_ps = (int(value) for value in window[0].groups())
        if saif.duration() != end_ps - start_ps:
            raise CheckError(f"{saif.path}: DURATION {saif.duration()} against a window of {end_ps - start_ps} ps")
        clock = toggles.get(DUT_PATH, {}).get("clk")
        if clock is None:
            raise CheckError(f"{saif.path}: no clk at {'/'.join(DUT_PATH)}")
        if sum(sum(values.values()) for values in toggles.values()) == 0:
            raise CheckError(f"{saif.path}: no toggle in the window")
        if clock != 2 * cycles:
            raise CheckError(f"{saif.path}: clk toggles {clock} times in a window of {cycles} cycles")
    except (CheckError, OSError) as error:
        failures.append(str(error))
        return finish()

    say(f"activity: {args.saif}")
    say(f"window: {start_ps} to {end_ps} ps, cycles {start_ps // period_ps} to {end_ps // period_ps} "
        f"({cycles} cycles of {period_ps} ps, {(end_ps - start_ps) / 1000:.3f} ns)")

    tile = args.tile_instance
    levels = [
        ("tile", f"mau_tile at {'/'.join(DUT_PATH)}/{tile}", {
            "ANNOTATION_NETLISTS": args.tile_netlist, "ANNOTATION_TOP": "mau_tile",
            "ANNOTATION_SCOPE": "/".join(DUT_PATH + (tile,)), "ANNOTATION_SDC": args.tile_sdc,
            "ANNOTATION_SPEF": f"- {args.tile_spef}"}),
        ("block", f"mau_top with all eight mau_tile netlists at {'/'.join(DUT_PATH)}", {
            "ANNOTATION_NETLISTS": f"{args.tile_netlist} {args.top_netlist}", "ANNOTATION_TOP": "mau_top",
            "ANNOTATION_SCOPE": "/".join(DUT_PATH), "ANNOTATION_SDC": args.top_sdc,
            "ANNOTATION_SPEF": f"- {args.top_spef} "
                               + " ".join(f"u_stage{index} {args.tile_spef}" for index in range(8))}),
        ("top cells", f"mau_top with mau_tile as its Liberty view, at {'/'.join(DUT_PATH)}", {
            "ANNOTATION_NETLISTS": args.top_netlist, "ANNOTATION_TOP": "mau_top",
            "ANNOTATION_EXTRA_LIBS": args.tile_lib,
            "ANNOTATION_SCOPE": "/".join(DUT_PATH), "ANNOTATION_SDC": args.top_sdc,
            "ANNOTATION_SPEF": f"- {args.top_spef}"}),
    ]
    levels = [level for level in levels if level[0] in args.levels]
    for path in [args.tile_netlist, args.top_netlist, args.tile_spef, args.top_spef, args.tile_sdc, args.top_sdc,
                 args.tile_lib] + args.cells:
        if not pathlib.Path(path).is_file():
            failures.append(f"missing file {path}")
    if failures:
        return finish()

    # toggle rates from the SAIF itself
    try:
        modules = parse_netlist([args.tile_netlist, args.top_netlist])
        ports = cell_ports(args.cells)
        rates = {
            "tile": lambda: collect(modules, ports, toggles, "mau_tile", DUT_PATH + (tile,), Rates()),
            "block": lambda: collect(modules, ports, toggles, "mau_top", DUT_PATH, Rates()),
            "top cells": lambda: collect(modules, ports, toggles, "mau_top", DUT_PATH, Rates(), own_only=True),
        }
        rates = {level: count() for level, count in rates.items() if level in args.levels}
    except CheckError as error:
        failures.append(str(error))
        return finish()

    say()
    say("toggles per cycle, mean over the pins named (from the SAIF)")
    say(f"  {'level':<10} {'register outputs':>24} {'clock pins':>24} {'nets, by driver':>24}")
    for level, rate in rates.items():
        cells = []
        for group in ("register outputs", "clock pins", "nets"):
            found, total, missing = rate.groups[group]
            if missing:
                failures.append(f"{level}: {missing} {group} are not in the SAIF")
            cells.append(f"{total / (found * cycles):.4f} of {found:>6}" if found else "none")
        say(f"  {level:<10} {cells[0]:>24} {cells[1]:>24} {cells[2]:>24}")

    for level in [level for level in ("tile", "block") if level in rates]:
        units = [(group[5:], values) for group, values in rates[level].groups.items()
                 if group.startswith("unit ") and values[0]]
        units.sort(key=lambda item: -item[1][1] / max(1, item[1][0]))
        say()
        say(f"most active register groups, {level}: toggles per bit and cycle")
        for unit, (found, total, _) in units[:args.units]:
            say(f"  {unit:<40} {found:>6} bits  {total / (found * cycles):.4f}")
        if level == "block":
            stages = [(unit, values) for unit, values in units if "/" in unit]
            per_stage = collections.defaultdict(lambda: [0, 0])
            for unit, (found, total, _) in stages:
                stage = unit.split("/")[0]
                per_stage[stage][0] += found
                per_stage[stage][1] += total
            say("registers by stage: toggles per bit and cycle")
            for stage in sorted(per_stage, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
                found, total = per_stage[stage]
                say(f"  {stage:<10} {found:>6} bits  {total / (found * cycles):.4f}")

    # annotation and power in OpenSTA
    say()
    say(f"annotation and power at TT (OpenSTA read_saif, report_activity_annotation, report_power)")
    power = {}
    for level, description, environment in levels:
        environment = dict(environment, ANNOTATION_SAIF=args.saif)
        try:
            counts, figures, highest, log = annotate_level(args, level, environment)
        except CheckError as error:
            failures.append(f"{level}: {error}")
            continue
        unextracted = counts.pop("parasitics")
        annotated = counts["saif"]
        total = sum(counts.values())
        share = 100.0 * annotated / total
        say(f"  {level}: {description}")
        say(f"    {annotated} of {total} pins annotated ({share:.2f}%), "
            + ", ".join(f"{origin} {count}" for origin, count in sorted(counts.items()) if origin != "saif"))
        if share < args.min_share:
            failures.append(f"{level}: {share:.2f}% of pins annotated, under {args.min_share}%")
        power[level] = figures
        say(f"    drivers without parasitics: {unextracted}")
        say("    power " + ", ".join(f"{group} {value:.3f} mW" for group, value in figures.items()))
        if highest:
            say("    highest-power instances: " + ", ".join(f"{name} {value:.3f} mW" for name, value in highest[:5]))

    # sign-off's figures, from its workload run
    signoff = {}
    for level, path in (("mau_tile", args.signoff_tile), ("mau_top", args.signoff_top)):
        try:
            signoff[level] = json.loads(pathlib.Path(path).read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"no sign-off figures in {path}: {error}")
    if failures or len(power) != 3 or len(signoff) != 2:
        if len(power) != 3:
            say("power against sign-off's: not compared, since not every level was run")
        return finish()
    tile_mw = power["tile"]["total"]
    own_mw = power["top cells"]["total"] - power["top cells"]["macro"]
    block_mw = power["block"]["total"]
    signoff_tile = signoff["mau_tile"]["power_mw"]
    signoff_top = signoff["mau_top"]["power_mw"]
    signoff_own = signoff_top - signoff["mau_top"]["macro_power_mw"]
    say()
    say("against sign-off's power, from its run test=workload over the whole bench")
    say(f"  {'figure':<44} {'virus':>10} {'sign-off':>10} {'ratio':>7}")
    for label, ours, theirs in (
            ("tile (u_stage0 here)", tile_mw, signoff_tile),
            ("top's own cells", own_mw, signoff_own),
            ("block, eight tiles each with its own activity", block_mw, signoff_top),
            ("block, as sign-off sums it: own + 8 x tile", own_mw + 8 * tile_mw, signoff_top)):
        say(f"  {label:<44} {ours:>7.2f} mW {theirs:>7.2f} mW {ours / theirs:>7.3f}")
    return finish()


def main():
    parser = argparse.ArgumentParser(description="activity of the power-virus run")
    commands = parser.add_subparsers(dest="command", required=True)

    rtl = commands.add_parser("rtl", help="the rtl dumps")
    rtl.add_argument("--tile-vcd", required=True)
    rtl.add_argument("--dut-vcd", required=True)
    rtl.add_argument("--tile-instance", default="u_stage0")
    rtl.add_argument("--rtl-lists", required=True, help="registers and tile ports of the rtl")
    rtl.add_argument("--tile-netlist")
    rtl.add_argument("--top-netlist")
    rtl.add_argument("--require-netlists", action="store_true")
    rtl.add_argument("--libs", default="")
    rtl.add_argument("--annotation-script", default="checks/vcd_annotation.tcl")
    rtl.add_argument("--work", default="build/virus/annotation")
    rtl.add_argument("--out", required=True)

    saif = commands.add_parser("saif", help="the gate-level window as one SAIF")
    saif.add_argument("--start", required=True)
    saif.add_argument("--window", required=True)
    saif.add_argument("--log", required=True)
    saif.add_argument("--tile-netlist", required=True)
    saif.add_argument("--top-netlist", required=True)
    saif.add_argument("--cells", nargs="+", required=True, help="the cell models of the run")
    saif.add_argument("--out", required=True)

    gate = commands.add_parser("gate", help="annotation, toggle rates and power of the gate-level SAIF")
    gate.add_argument("--saif", required=True)
    gate.add_argument("--tile-instance", default="u_stage0")
    gate.add_argument("--tile-netlist", required=True)
    gate.add_argument("--top-netlist", required=True)
    gate.add_argument("--tile-spef", required=True)
    gate.add_argument("--top-spef", required=True)
    gate.add_argument("--tile-sdc", required=True)
    gate.add_argument("--top-sdc", required=True)
    gate.add_argument("--tile-lib", required=True, help="the tile's Liberty view at TT")
    gate.add_argument("--cells", nargs="+", required=True, help="the cell models of the run")
    gate.add_argument("--libs", required=True)
    gate.add_argument("--signoff-tile", required=True)
    gate.add_argument("--signoff-top", required=True)
    gate.add_argument("--min-share", type=float, default=95.0)
    gate.add_argument("--units", type=int, default=8)
    gate.add_argument("--levels", nargs="+", choices=["tile", "block", "top cells"],
                      default=["tile", "block", "top cells"])
    gate.add_argument("--annotation-script", default="checks/vcd_annotation.tcl")
    gate.add_argument("--work", required=True)
    gate.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "rtl":
        return rtl_main(args)
    if args.command == "saif":
        return saif_main(args)
    return gate_main(args)


if __name__ == "__main__":
    sys.exit(main())

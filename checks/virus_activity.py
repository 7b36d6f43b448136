import argparse
import os
import pathlib
import sys

from common import CheckError, run_logged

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


def main():
    parser = argparse.ArgumentParser(description="activity of the power-virus dumps")
    parser.add_argument("--tile-vcd", required=True)
    parser.add_argument("--dut-vcd", required=True)
    parser.add_argument("--tile-instance", default="u_stage0")
    parser.add_argument("--rtl-lists", required=True, help="registers and tile ports of the rtl")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--require-netlists", action="store_true")
    parser.add_argument("--libs", default="")
    parser.add_argument("--annotation-script", default="checks/vcd_annotation.tcl")
    parser.add_argument("--work", default="build/virus/annotation")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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


if __name__ == "__main__":
    sys.exit(main())

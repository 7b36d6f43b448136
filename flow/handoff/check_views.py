import argparse
import hashlib
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
               "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}


class Fail(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# manifest

def read_manifest(folder):
    path = os.path.join(folder, "MANIFEST")
    if not os.path.exists(path):
        raise Fail(f"{path} does not exist")
    files = {}
    header = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "file":
                if len(fields) < 6:
                    raise Fail(f"MANIFEST line {number}: a file line needs name, sha256, bytes, sources and corner or mode")
                files[fields[1]] = {"sha256": fields[2], "bytes": fields[3], "sources": fields[4], "corner": fields[5]}
            elif fields[0] in ("block", "database", "commit", "written_at", "includes"):
                header.setdefault(fields[0], []).append(fields[1:])
            else:
                raise Fail(f"MANIFEST line {number}: unknown line '{line.strip()}'")
    for key in ("block", "database", "commit"):
        if key not in header:
            raise Fail(f"MANIFEST has no {key} line")
    return header, files


def check_manifest(folder, files, problems):
    for name, entry in sorted(files.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            problems.append(f"MANIFEST names {name}, which does not exist")
        elif sha256(path) != entry["sha256"]:
            problems.append(f"{name}: sha256 differs from the MANIFEST")
    for name in sorted(os.listdir(folder)):
        if name != "MANIFEST" and name not in files:
            problems.append(f"{name} is in the folder but not in the MANIFEST")


# LEF

def lef_pins(path, block):
    pins = {}
    supplies = set()
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif macro == block and fields[0] == "PIN" and pin is None:
                pin = fields[1]
                pins[pin] = None
            elif pin is not None and fields[0] == "DIRECTION":
                pins[pin] = fields[1].lower()
            elif pin is not None and fields[0] == "USE" and fields[1] in ("POWER", "GROUND"):
                supplies.add(pin)
            elif fields[0] == "END" and len(fields) > 1:
                if pin is not None and fields[1] == pin:
                    pin = None
                elif fields[1] == macro:
                    macro = None
    if not pins:
        raise Fail(f"{path}: no MACRO {block} with pins")
    for name, direction in pins.items():
        if direction is None:
            raise Fail(f"{path}: pin {name} has no DIRECTION")
    return pins, supplies


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|(\n)|([{}():;,])|([^\s{}():;,"]+))', re.S)


def liberty_tokens(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Fail(f"unparsed Liberty text at offset {position}")
            break
        position = match.end()
        comment, string, continuation, newline, punctuation, word = match.groups()
        if comment or continuation:
            continue
        if newline:
            tokens.append("\n")
        elif string is not None:
            tokens.append(("string", string[1:-1]))
        elif punctuation:
            tokens.append(punctuation)
        elif word:
            tokens.append(("word", word))
    return tokens


def value_of(token):
    return token[1] if isinstance(token, tuple) else token


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def parse_group_body(tokens, index, group):
    while True:
        while index < len(tokens) and tokens[index] == "\n":
            index += 1
        if index >= len(tokens):
            raise Fail(f"Liberty group {group.kind} is not closed")
        token = tokens[index]
        if token == "}":
            return index + 1
        if not isinstance(token, tuple):
            raise Fail(f"unexpected '{token}' in Liberty group {group.kind}")
        name = token[1]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            index += 2
            values = []
            while index < len(tokens) and tokens[index] not in (";", "\n", "}"):
                values.append(value_of(tokens[index]))
                index += 1
            if index < len(tokens) and tokens[index] in (";", "\n"):
                index += 1
            group.attributes[name] = " ".join(values)
        elif following == "(":
            index += 2
            arguments = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] not in (",", "\n"):
                    arguments.append(value_of(tokens[index]))
                index += 1
            index += 1
            while index < len(tokens) and tokens[index] == "\n":
                index += 1
            if index < len(tokens) and tokens[index] == "{":
                child = Group(name, arguments)
                index = parse_group_body(tokens, index + 1, child)
                group.groups.append(child)
            else:
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                group.attributes.setdefault(name, arguments)
        else:
            raise Fail(f"unparsed Liberty statement at '{name}'")


def parse_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    index = 0
    while index < len(tokens) and tokens[index] == "\n":
        index += 1
    if index + 1 >= len(tokens) or value_of(tokens[index]) != "library" or tokens[index + 1] != "(":
        raise Fail(f"{path}: does not begin with a library group")
    root = Group("root", [])
    end = parse_group_body(tokens + ["}"], index, root)
    if end != len(tokens) + 1:
        raise Fail(f"{path}: text after the library group")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def bus_bits(library, bus):
    type_name = bus.attributes.get("bus_type")
    for group in library.groups:
        if group.kind == "type" and group.names and group.names[0] == type_name:
            low, high = sorted((int(group.attributes["bit_from"]), int(group.attributes["bit_to"])))
            return [f"{bus.names[0]}[{bit}]" for bit in range(low, high + 1)]
    raise Fail(f"bus {bus.names[0]} has no type {type_name}")


def liberty_pins(path, block):
    library = parse_liberty(path)
    cells = [group for group in library.groups if group.kind == "cell" and group.names == [block]]
    if len(cells) != 1:
        raise Fail(f"{path}: {len(cells)} cells named {block}")
    cell = cells[0]
    pins = {}

    def add(name, direction, attributes, timings):
        if name in pins:
            raise Fail(f"{path}: pin {name} appears twice")
        if not direction:
            raise Fail(f"{path}: pin {name} has no direction")
        arcs = [(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
                for timing in timings]
        pins[name] = {"direction": direction, "clock": attributes.get("clock") == "true", "arcs": arcs}

    for group in cell.groups:
        if group.kind == "pin":
            timings = [child for child in group.groups if child.kind == "timing"]
            for name in group.names:
                add(name, group.attributes.get("direction"), group.attributes, timings)
        elif group.kind == "bus":
            bus_timings = [child for child in group.groups if child.kind == "timing"]
            members = [child for child in group.groups if child.kind == "pin"]
            if members:
                for member in members:
                    timings = bus_timings + [child for child in member.groups if child.kind == "timing"]
                    direction = member.attributes.get("direction", group.attributes.get("direction"))
                    for name in member.names:
                        add(name, direction, member.attributes, timings)
            else:
                for name in bus_bits(library, group):
                    add(name, group.attributes.get("direction"), group.attributes, bus_timings)
    if not pins:
        raise Fail(f"{path}: cell {block} has no pins")
    return pins


# netlist

def netlist_ports(path, block):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(block) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Fail(f"{path}: no module {block}")
    body = match.group(1)
    header_end = body.index(";")
    listed = {name.strip().lstrip("\\") for name in body[:header_end].strip().lstrip("(").rstrip(")").split(",")}
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
    for direction, high, low, name in declaration.findall(body):
        name = name.lstrip("\\")
        if name not in listed:
            raise Fail(f"{path}: {name} is declared but not in the module's port list")
        if high:
            low_bit, high_bit = sorted((int(low), int(high)))
            for bit in range(low_bit, high_bit + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports} | set(ports)
    missing = sorted(listed - declared)
    if missing:
        raise Fail(f"{path}: ports without a declaration: {', '.join(missing[:5])}")
    return ports


# ports as the functional constraints time them

def timed_ports(path):
    classes = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or fields[2] not in ("clock", "timed", "untimed", "supply"):
                raise Fail(f"{path}: unparsed line '{line.strip()}'")
            classes[fields[0]] = (fields[1], fields[2])
    if not any(kind == "clock" for _, kind in classes.values()):
        raise Fail(f"{path}: no clock port")
    return classes


def compare(reference_name, reference, other_name, other, problems, limit=10):
    only_reference = sorted(set(reference) - set(other))
    only_other = sorted(set(other) - set(reference))
    for name in only_reference[:limit]:
        problems.append(f"{name} is in {reference_name} but not in {other_name}")
    for name in only_other[:limit]:
        problems.append(f"{name} is in {other_name} but not in {reference_name}")
    for extra in (only_reference, only_other):
        if len(extra) > limit:
            problems.append(f"... and {len(extra) - limit} more such pins")
    differing = [name for name in sorted(set(reference) & set(other)) if reference[name] != other[name]]
    for name in differing[:limit]:
        problems.append(f"{name} is {reference[name]} in {reference_name} but {other[name]} in {other_name}")
    if len(differing) > limit:
        problems.append(f"... and {len(differing) - limit} more pins of another direction")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--block", required=True)
    parser.add_argument("--ports", required=True, help="port classes from the functional constraints")
    args = parser.parse_args()

    problems = []
    try:
        header, files = read_manifest(args.folder)
        if header["block"][0][0] != args.block:
            problems.append(f"the MANIFEST is for {header['block'][0][0]}, not {args.block}")
        check_manifest(args.folder, files, problems)

        block = args.block
        expected = [f"{block}.gds", f"{block}.lef", f"{block}.v", f"{block}.spef",
                    f"{block}_func.sdc", f"{block}_shift.sdc"] + [f"{block}_{corner}.lib" for corner in CORNERS]
        for name in expected:
            if name not in files:
                problems.append(f"the MANIFEST lists no {name}")
        for corner in CORNERS:
            name = f"{block}_{corner}.lib"
            if name in files and files[name]["corner"] != corner:
                problems.append(f"{name} is listed for corner {files[name]['corner']}")
        if problems:
            raise Fail("the views are incomplete")

        folder = args.folder
        lef, supplies = lef_pins(os.path.join(folder, f"{block}.lef"), block)
        lef_signals = {name: direction for name, direction in lef.items() if name not in supplies}
        netlist = netlist_ports(os.path.join(folder, f"{block}.v"), block)
        netlist_signals = {name: direction for name, direction in netlist.items() if name not in supplies}
        compare("the LEF", lef_signals, "the netlist", netlist_signals, problems)

        classes = timed_ports(args.ports)
        port_directions = {name: direction for name, (direction, kind) in classes.items() if kind != "supply"}
        compare("the LEF", lef_signals, "the port list", port_directions, problems)

        arc_count = {}
        for corner in CORNERS:
            name = f"{block}_{corner}.lib"
            liberty = liberty_pins(os.path.join(folder, name), block)
            compare("the LEF", lef_signals, name,
                    {pin: entry["direction"] for pin, entry in liberty.items() if pin not in supplies}, problems)
            for supply in sorted(supplies - set(liberty)):
                problems.append(f"supply pin {supply} is in the LEF but not in {name}")
            clocks = {pin for pin, entry in liberty.items() if entry["clock"]}
            missing_arcs = []
            for port, (direction, kind) in sorted(classes.items()):
                entry = liberty.get(port)
                if entry is None or kind in ("untimed", "supply"):
                    continue
                if kind == "clock":
                    if port not in clocks:
                        problems.append(f"{name}: clock port {port} is not a clock pin")
                    continue
                arcs = entry["arcs"]
                if direction == "input":
                    checked = [arc for arc in arcs if arc[1] in CHECK_TYPES and arc[0] in clocks]
                    if not checked:
                        missing_arcs.append(f"{port} (input, no check against a clock pin)")
                elif direction == "output":
                    if not arcs:
                        missing_arcs.append(f"{port} (output, no arc)")
            for item in missing_arcs[:10]:
                problems.append(f"{name}: timed in func but without an arc: {item}")
            if len(missing_arcs) > 10:
                problems.append(f"{name}: ... and {len(missing_arcs) - 10} more timed ports without an arc")
            arc_count[corner] = sum(len(entry["arcs"]) for entry in liberty.values())
    except (Fail, OSError, ValueError, KeyError) as error:
        problems.append(str(error))

    for problem in problems:
        print(f"HANDOFF-CHECK: {problem}")
    if problems:
        print(f"HANDOFF-CHECK FAIL: {args.block}, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    timed = sum(1 for _, kind in classes.values() if kind == "timed")
    clocks = sorted(name for name, (_, kind) in classes.items() if kind == "clock")
    print(f"HANDOFF-CHECK PASS: {args.block}, {len(files)} files match the MANIFEST; LEF, netlist and "
          f"{len(CORNERS)} Liberty views agree on {len(lef_signals)} signal pins and {len(supplies)} supply pins; "
          f"clock pins {' '.join(clocks)}; {timed} ports timed in func, each with an arc "
          f"({', '.join(f'{corner} {count} arcs' for corner, count in arc_count.items())})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

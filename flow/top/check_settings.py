import argparse
import importlib.util
import re
import sys
import tomllib

EDGES = {"west": "W", "east": "E", "north": "N", "south": "S"}


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{what} '{text}' is not a number") from None


def level(name, what):
    match = re.fullmatch(r"M(\d+)", name.strip())
    if not match:
        raise ValueError(f"{what} '{name}' is not a metal layer")
    return int(match.group(1))


def ports(path, design):
    """Every bit of the module's ports, as the database names them (name or name[i])."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {design} in {path}")
    header = [name.strip() for name in module.group(1).split(",") if name.strip()]
    ranges = {}
    for _, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                         module.group(2), re.M):
        for name in names.split(","):
            ranges[name.strip()] = (int(msb), int(lsb)) if msb else None
    missing = [name for name in header if name not in ranges]
    if missing:
        raise ValueError(f"{len(missing)} ports without a direction, such as {missing[0]}")
    bits = []
    for name in header:
        if ranges[name] is None:
            bits.append(name)
        else:
            msb, lsb = ranges[name]
            bits += [f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]
    return bits


def stripe_layers(path):
    """The layer of every add_pdn_stripe command of a Tcl file."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    layers = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "add_pdn_stripe":
            continue
        if "-layer" not in words[:-1]:
            raise ValueError(f"add_pdn_stripe without a layer: {line.strip()}")
        layers.append(words[words.index("-layer") + 1])
    if not layers:
        raise ValueError(f"no add_pdn_stripe in {path}")
    return layers


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, fault, figure):
        if fault:
            self.failed += 1
            print(f"FAIL {name}: {fault}")
        else:
            print(f"pass {name} {figure}")

    def run(self, name, check):
        """Report a check that returns (fault, figure); one that cannot run fails."""
        try:
            fault, figure = check()
        except (Exception, SystemExit) as error:
            fault, figure = f"cannot check: {type(error).__name__} {error}", ""
        self.report(name, fault, figure)


def check_channel(args):
    width = number(args.channel, "TOP_CHANNEL_UM")
    most = number(args.max_channel, "the widest channel")
    fault = None if 0 <= width <= most else f"channel {width} um, not 0 to {most} um"
    return fault, f"{width} um, at most {most} um"


def check_spine(args):
    height = number(args.spine, "TOP_SPINE_UM")
    low, high = (number(value, "the spine range") for value in args.spine_range)
    fault = None if low <= height <= high else f"spine {height} um, not {low} to {high} um"
    return fault, f"{height} um, within {low} to {high} um"


def check_keepout(args):
    keepout = number(args.keepout, "TOP_KEEPOUT_UM")
    least = number(args.min_keepout, "the least keep-out")
    fault = None if keepout >= least else f"keep-out {keepout} um, under {least} um"
    return fault, f"{keepout} um, at least {least} um"


def check_pins(args):
    names = ports(args.netlist, args.design)
    if not names:
        return f"no ports in {args.netlist}", ""
    place_pins = load("place_pins", args.place_pins)
    floorplan = load("check_floorplan", args.check_floorplan)
    counts = {}
    wrong = []
    for name in names:
        given = EDGES.get(place_pins.port_side(name), "none")
        wanted = floorplan.wanted_side(name)
        if wanted == "?" or given != wanted:
            wrong.append(f"{name} to {given}, the check wants {wanted}")
        counts[given] = counts.get(given, 0) + 1
    if wrong:
        return f"{len(wrong)} of {len(names)} ports off their side, such as {wrong[0]}", ""
    return None, f"{len(names)} ports, " + " ".join(f"{side} {counts[side]}" for side in "WENS" if side in counts)


def check_signal_layers(args):
    with open(args.limits, "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    top = routing["top_layer"]
    low, high = level(args.min_layer, "TOP_MIN_LAYER"), level(args.max_layer, "TOP_MAX_LAYER")
    faults = []
    if high != level(top, "routing.top_layer"):
        faults.append(f"TOP_MAX_LAYER {args.max_layer}, the limits' top_layer {top}")
    # M1 is the pin layer of the cells
    if not 2 <= low < high:
        faults.append(f"TOP_MIN_LAYER {args.min_layer}, not from M2 to under {args.max_layer}")
    return ", ".join(faults), f"{args.min_layer} to {args.max_layer}, top_layer {top}"


def check_supply_layers(args):
    with open(args.limits, "rb") as handle:
        top = tomllib.load(handle)["routing"]["top_supply_layer"]
    stripes = stripe_layers(args.pdn)
    highest = max(stripes, key=lambda name: level(name, "stripe layer"))
    faults = []
    if level(highest, "stripe layer") != level(top, "routing.top_supply_layer"):
        faults.append(f"stripes up to {highest}, the limits' top_supply_layer {top}")
    if level(args.max_supply_layer, "the check's supply layer") != level(top, "routing.top_supply_layer"):
        faults.append(f"the check's supply layer {args.max_supply_layer}, the limits' {top}")
    return ", ".join(faults), f"stripes up to {highest}, top_supply_layer {top}, check {args.max_supply_layer}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="mau_top")
    parser.add_argument("--place-pins", default="flow/top/place_pins.py")
    parser.add_argument("--check-floorplan", default="flow/top/check_floorplan.py")
    parser.add_argument("--limits", default="signoff/mau_top.limits.toml")
    parser.add_argument("--pdn", default="flow/top/pdn.tcl")
    # settings as make gives them, parsed here so that a bad one fails its own check
    parser.add_argument("--channel", required=True, help="TOP_CHANNEL_UM")
    parser.add_argument("--max-channel", required=True, help="widest channel of the floorplan check, um")
    parser.add_argument("--spine", required=True, help="TOP_SPINE_UM")
    parser.add_argument("--spine-range", nargs=2, required=True, help="spine height range of the floorplan check, um")
    parser.add_argument("--keepout", required=True, help="TOP_KEEPOUT_UM")
    parser.add_argument("--min-keepout", required=True, help="least keep-out of the floorplan check, um")
    parser.add_argument("--min-layer", required=True, help="TOP_MIN_LAYER")
    parser.add_argument("--max-layer", required=True, help="TOP_MAX_LAYER")
    parser.add_argument("--max-supply-layer", required=True, help="top supply layer of the floorplan check")
    args = parser.parse_args()

    checks = Checks()
    checks.run("channel", lambda: check_channel(args))
    checks.run("spine", lambda: check_spine(args))
    checks.run("keepout", lambda: check_keepout(args))
    checks.run("pins", lambda: check_pins(args))
    checks.run("signal layers", lambda: check_signal_layers(args))
    checks.run("supply layers", lambda: check_supply_layers(args))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())

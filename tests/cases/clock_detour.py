import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(
        description="a netlist with a chain of buffers put in front of one instance's clock pin")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", help="instance name; default: the first cell of --cell")
    parser.add_argument("--cell", default="SDFH", help="cell name prefix, when no instance is named")
    parser.add_argument("--pin", default="CLK")
    parser.add_argument("--buffers", type=int, default=8)
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.instance:
        head = re.compile(r"^\s+(\S+) " + re.escape(escaped(args.instance)) + r" ?\(", re.M)
    else:
        head = re.compile(r"^\s+(" + re.escape(args.cell) + r"\S*) (\\\S+ |\S+) ?\(", re.M)
    found = head.search(text)
    if not found:
        print(f"no instance {args.instance or args.cell + '*'} in {args.netlist}")
        return 1
    end = text.index(");", found.end())
    statement = text[found.start():end]
    pin = re.search(r"\." + re.escape(args.pin) + r"\(([^()]+)\)", statement)
    if not pin:
        print(f"no pin {args.pin} on {found.group(0).strip()}")
        return 1

    source = pin.group(1)
    nets = [f"clock_detour_{k}" for k in range(args.buffers)]
    statement = statement[:pin.start(1)] + nets[-1] + statement[pin.end(1):]
    added = "".join(f" wire {net};\n" for net in nets)
    for k, net in enumerate(nets):
        driver = source if k == 0 else nets[k - 1]
        added += f" {args.buffer} clock_detour_buffer_{k} (.A({driver}), .Y({net}));\n"
    module_end = text.index("endmodule", end)
    text = text[:found.start()] + statement + text[end:module_end] + added + text[module_end:]
    open(args.out, "w").write(text)
    name = found.group(2).strip().lstrip("\\") if not args.instance else args.instance
    print(f"{args.buffers} x {args.buffer} before {name}/{args.pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

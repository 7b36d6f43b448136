import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="a SPEF file with some nets' parasitics left out")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--net", action="append", required=True, help="net name, as in the netlist; repeatable")
    args = parser.parse_args()

    names = {}
    section = None
    dropping = False
    dropped = {net: 0 for net in args.net}
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            head = line.split(maxsplit=1)[0] if line.strip() else ""
            if head.startswith("*") and not re.fullmatch(r"\*\d+", head):
                section = head
            if section == "*NAME_MAP" and re.fullmatch(r"\*\d+", head):
                names[head] = plain(line.split()[1])
            if head == "*D_NET":
                reference = line.split()[1]
                name = plain(names.get(reference, reference))
                if name in dropped:
                    dropping = True
                    dropped[name] += 1
            if dropping:
                if head == "*END":
                    dropping = False
                continue
            out.write(line)

    if dropping:
        print(f"{args.spef}: the last net has no *END")
        return 1
    for net, count in dropped.items():
        if count != 1:
            print(f"{args.spef}: {count} nets named {net}")
            return 1
    print(f"{args.out}: {args.spef} without {', '.join(args.net)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

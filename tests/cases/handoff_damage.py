import argparse
import hashlib
import os
import re
import sys

# The folder is a hard-linked copy of the views, so every file is written
# anew and replaced, never changed in place.


def replace(path, text):
    with open(path + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(path + ".tmp", path)


def group_span(text, start):
    """End of the brace group whose opening brace follows start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("error: unbalanced braces")


def pin_span(text, pin):
    match = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text, re.M)
    if not match:
        sys.exit(f"error: no pin {pin}")
    return match.start(), group_span(text, match.start())


def update_manifest(folder, name):
    path = os.path.join(folder, name)
    with open(path, "rb") as handle:
        data = handle.read()
    manifest = os.path.join(folder, "MANIFEST")
    lines = []
    with open(manifest) as handle:
        for line in handle:
            fields = line.split(" ")
            if fields[0] == "file" and fields[1] == name:
                fields[2] = hashlib.sha256(data).hexdigest()
                fields[3] = str(len(data))
                line = " ".join(fields)
            lines.append(line)
    replace(manifest, "".join(lines))


def first_timed(ports, direction):
    with open(ports) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[1] == direction and fields[2] == "timed" and "[" in fields[0]:
                return fields[0]
    sys.exit(f"error: no timed {direction} bus bit in {ports}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--block", required=True)
    parser.add_argument("--damage", choices=("drop_pin", "drop_arcs", "stale_file"), required=True)
    parser.add_argument("--ports", required=True)
    args = parser.parse_args()

    if args.damage == "drop_pin":
        name = f"{args.block}_tt.lib"
        pin = first_timed(args.ports, "input")
        path = os.path.join(args.folder, name)
        text = open(path).read()
        start, end = pin_span(text, pin)
        replace(path, text[:start] + text[end:])
        update_manifest(args.folder, name)
        print(f"dropped pin {pin} from {name}")
        print(f"expect {pin} is in the LEF but not in {name}")

    elif args.damage == "drop_arcs":
        name = f"{args.block}_ff.lib"
        pin = first_timed(args.ports, "output")
        path = os.path.join(args.folder, name)
        text = open(path).read()
        start, end = pin_span(text, pin)
        body = text[start:end]
        count = 0
        while True:
            match = re.search(r"^\s*timing\s*\(\s*\)\s*\{", body, re.M)
            if not match:
                break
            body = body[:match.start()] + body[group_span(body, match.start()):]
            count += 1
        if count == 0:
            sys.exit(f"error: {pin} has no arc in {name}")
        replace(path, text[:start] + body + text[end:])
        update_manifest(args.folder, name)
        print(f"dropped {count} arcs of {pin} from {name}")
        print(f"expect {name}: timed in func but without an arc: {pin} (output, no arc)")

    else:
        name = f"{args.block}.v"
        path = os.path.join(args.folder, name)
        text = open(path).read()
        replace(path, text.replace("endmodule", "  // edited after the manifest\nendmodule", 1))
        print(f"changed {name} behind the MANIFEST")
        print(f"expect {name}: sha256 differs from the MANIFEST")
    return 0


if __name__ == "__main__":
    sys.exit(main())

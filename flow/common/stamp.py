#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--settings", default="", help="make variables that the stage reads")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    digest.update(args.settings.encode())
    for path in args.inputs:
        digest.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"

    # an unchanged stamp keeps its date, so make redoes nothing after it
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == text:
                return 0
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(text)
    print(f"stamp {args.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

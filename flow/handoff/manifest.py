import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"error: git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("manifest")
    parser.add_argument("--block", required=True)
    parser.add_argument("--commit", default="", help="commit whose flow wrote the database")
    parser.add_argument("--commit-variable", required=True, help="make variable that gives the commit")
    parser.add_argument("--database", nargs="+", required=True, help="source database files")
    parser.add_argument("--scripts", nargs="*", default=[], help="files whose local changes the manifest names")
    parser.add_argument("--include", nargs="*", default=[], help="other manifests the views rely on")
    parser.add_argument("--view", nargs=4, action="append", required=True,
                        metavar=("FILE", "SOURCES", "CORNER_OR_MODE", "NOTE"),
                        help="file in the manifest's folder; sources joined by commas; '-' for no note")
    args = parser.parse_args()

    # A view without its database's commit cannot be traced, so the commit
    # must be given and must be one of this repository's.
    if not args.commit:
        sys.exit(f"error: give {args.commit_variable}, the commit whose flow wrote {args.database[0]}")
    commit = git("rev-parse", "--verify", "--short", f"{args.commit}^{{commit}}")
    head = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--", *args.scripts).splitlines() if args.scripts else []

    folder = os.path.dirname(args.manifest) or "."

    # Files of the hand-off itself are named from the MANIFEST's folder, so
    # that the same views written into another folder give the same MANIFEST.
    root = os.path.dirname(os.path.abspath(folder))

    def named(path):
        full = os.path.abspath(path)
        if os.path.commonpath([full, root]) == root:
            return os.path.relpath(full, os.path.abspath(folder))
        return path

    lines = [f"block {args.block}"]
    for path in args.database:
        lines.append(f"database {path} sha256 {sha256(path)}")
    lines.append(f"commit {commit}")
    note = f" with local changes to {', '.join(line[3:] for line in changed)}" if changed else ""
    lines.append(f"written_at {head}{note}")
    for path in args.include:
        lines.append(f"includes {named(path)} sha256 {sha256(path)}")
    lines.append("# file sha256 bytes sources corner_or_mode note")
    for name, sources, corner, note in args.view:
        path = os.path.join(folder, name)
        for source in sources.split(","):
            if not os.path.exists(source):
                sys.exit(f"error: {name}: source {source} does not exist")
        sources = ",".join(named(source) for source in sources.split(","))
        lines.append(f"file {name} {sha256(path)} {os.path.getsize(path)} {sources} {corner} {note}".rstrip())
    text = "\n".join(lines) + "\n"

    # an unchanged manifest keeps its date
    if os.path.exists(args.manifest):
        with open(args.manifest) as handle:
            if handle.read() == text:
                return 0
    with open(args.manifest + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(args.manifest + ".tmp", args.manifest)
    print(f"wrote {args.manifest}: {len(args.view)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())

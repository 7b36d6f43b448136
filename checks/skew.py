import argparse
import pathlib
import sys


class CheckError(Exception):
    pass


def read_arrivals(path):
    if not path.is_file():
        raise CheckError(f"missing {path}: the flat session wrote no clock arrivals, see its session.log")
    groups = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                group, pin, latency = fields
                groups.setdefault(group, []).append((float(latency), pin))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not groups:
        raise CheckError(f"{path} is empty")
    return groups


def spread(arrivals):
    early, late = min(arrivals), max(arrivals)
    return late[0] - early[0], early, late


def judge(label, arrivals, limit):
    skew, early, late = spread(arrivals)
    verdict = "over" if skew > limit else "within"
    print(f"  {label:10s} {skew:6.1f} ps, {verdict} {limit:.0f}, over {len(arrivals)} registers: "
          f"{late[1]} {late[0]:.1f} ps, {early[1]} {early[0]:.1f} ps")
    return skew <= limit


def main():
    parser = argparse.ArgumentParser(description="clock skew from the flat timing sessions' register arrivals")
    parser.add_argument("sessions", nargs="+", help="folders of flat sessions, each with arrivals.tsv")
    parser.add_argument("--tiles", nargs="+", default=[f"u_stage{k}" for k in range(8)])
    parser.add_argument("--tile-limit", type=float, default=80.0, help="ps between registers of one tile copy")
    parser.add_argument("--block-limit", type=float, default=100.0, help="ps between any registers on clk")
    args = parser.parse_args()

    passed = True
    for session in args.sessions:
        session = pathlib.Path(session)
        print(f"{session.name}:")
        try:
            groups = read_arrivals(session / "arrivals.tsv")
            missing = [tile for tile in args.tiles if tile not in groups]
            if missing:
                raise CheckError(f"no registers of {', '.join(missing)} in {session / 'arrivals.tsv'}")
            for tile in args.tiles:
                passed &= judge(tile, groups[tile], args.tile_limit)
            passed &= judge("block", [arrival for group in groups.values() for arrival in group], args.block_limit)
        except (CheckError, OSError) as error:
            print(f"  fail: cannot run: {error}")
            passed = False

    print(f"SKEW {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

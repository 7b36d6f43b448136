"""Detailed route passes of the tile's grid repair, each in a new OpenROAD
process (route_pass.tcl), each with its own database, log and marker report.

A pass that leaves markers hands its database, the marked nets unrouted, to
the next pass, up to --rounds more passes; a marker left then fails. A pass
stopped on a pin without access (DRT-1231) is run again in a new process with
that pin's net unrouted, up to --restarts times in all. Any other ending of a
pass, or a last line that this script does not read, fails."""
import argparse
import os
import re
import shutil
import subprocess
import sys

RESULT = re.compile(r"^route result: (clean|markers (\d+) nets (\d+)|no access (\S+) net (\S+))$")


class RouteError(Exception):
    pass


def run_pass(args, in_db, name):
    out_db = os.path.join(args.work, f"{name}.odb")
    log = os.path.join(args.logs, f"8_1_route_{name}.log")
    report = os.path.join(args.reports, f"8_1_route_{name}_drc.rpt")
    env = dict(os.environ, IN_DB=in_db, OUT_DB=out_db, DRC_REPORT=report)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", args.script]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    results = []
    with open(log) as stream:
        for line in stream:
            if line.startswith("route result:"):
                match = RESULT.match(line.rstrip("\n"))
                if not match:
                    raise RouteError(f"{name}: unread result line {line.strip()!r} in {log}")
                results.append(match)
    if status != 0:
        raise RouteError(f"{name}: OpenROAD ended with status {status}, see {log}")
    if not results or not os.path.exists(out_db):
        raise RouteError(f"{name}: no result line or no database, see {log}")
    return out_db, results, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("in_db")
    parser.add_argument("out_db")
    parser.add_argument("--script", required=True)
    parser.add_argument("--work", required=True, help="folder of the passes' databases")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--rounds", type=int, default=2)
    parser.add_argument("--restarts", type=int, default=3)
    args = parser.parse_args()
    for folder in (args.work, args.logs, args.reports):
        os.makedirs(folder, exist_ok=True)

    db = args.in_db
    round_number = 1
    restarts = 0
    name = "pass1"
    while True:
        db, results, log = run_pass(args, db, name)
        first = results[0]
        if first.group(1) == "clean":
            if len(results) != 1:
                raise RouteError(f"{name}: more than one result line, see {log}")
            print(f"{name}: router markers 0")
            break
        if first.group(2) is not None:
            if len(results) != 1:
                raise RouteError(f"{name}: more than one result line, see {log}")
            count, cleared = int(first.group(2)), int(first.group(3))
            print(f"{name}: router markers {count}, {cleared} nets named lose their wires")
            if round_number > args.rounds:
                raise RouteError(f"{count} router markers left after {round_number} passes, "
                                 f"see {args.reports}/8_1_route_{name}_drc.rpt")
            if cleared == 0:
                raise RouteError(f"{count} router markers on nets without wires to reroute, see {log}")
            round_number += 1
            name = f"pass{round_number}"
            continue
        for match in results:
            if match.group(4) is None:
                raise RouteError(f"{name}: mixed result lines, see {log}")
            print(f"{name}: stopped on DRT-1231, pin {match.group(4)} without access, net {match.group(5)} unrouted")
        restarts += 1
        if restarts > args.restarts:
            raise RouteError(f"{restarts} stops on pins without access, see {log}")
        name = f"pass{round_number}_restart{restarts}"
    shutil.copyfile(db, args.out_db)
    print(f"router markers after pass {round_number}: 0")


if __name__ == "__main__":
    try:
        main()
    except RouteError as error:
        sys.exit(f"ROUTE FAIL: {error}")

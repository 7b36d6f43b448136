"""Slack of the repaired tile against the closed tile's, by mode, corner and check."""
import argparse
import sys


def read(path):
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 6 or fields[2] != "setup_ps" or fields[4] != "hold_ps":
                sys.exit(f"TIMING FAIL: {path}:{number}: unread line {line.strip()!r}")
            figures[(fields[0], fields[1], "setup")] = float(fields[3])
            figures[(fields[0], fields[1], "hold")] = float(fields[5])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance-ps", type=float, required=True, help="loss that needs no repair")
    parser.add_argument("--decision", help="file for 'repair' or 'keep'")
    parser.add_argument("--repair-on", choices=("negative", "loss"), default="loss",
                        help="decide 'repair' on a negative slack only, or also on a loss over the tolerance")
    parser.add_argument("--pad-hold", action="store_true",
                        help="with --repair-on negative, decide 'pad' when no slack is negative and a hold "
                             "slack lost more than the tolerance")
    parser.add_argument("--fail", action="store_true", help="fail on a negative slack or a loss over the tolerance")
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    losses = []
    loss_keys = []
    negative = []
    print(f"{'mode':6} {'corner':6} {'check':6} {'before ps':>10} {'after ps':>10}")
    for mode in args.modes:
        for corner in args.corners:
            for check in ("setup", "hold"):
                key = (mode, corner, check)
                if key not in before or key not in after:
                    sys.exit(f"TIMING FAIL: no {check} slack of {mode} at {corner}")
                print(f"{mode:6} {corner:6} {check:6} {before[key]:10.1f} {after[key]:10.1f}")
                if after[key] < 0:
                    negative.append(key)
                if after[key] < 0 or after[key] < before[key] - args.tolerance_ps:
                    losses.append(f"{mode} {corner} {check} {before[key]:.1f} to {after[key]:.1f} ps")
                    loss_keys.append(key)
    hold_losses = [key for key in loss_keys if key[2] == "hold"]
    if negative if args.repair_on == "negative" else losses:
        decision = "repair"
    elif args.pad_hold and args.repair_on == "negative" and hold_losses:
        decision = "pad"
    else:
        decision = "keep"
    if args.decision:
        with open(args.decision, "w") as stream:
            stream.write(decision + "\n")
    for loss in losses:
        print(f"loss: {loss}")
    if args.fail and losses:
        sys.exit(f"TIMING FAIL: {len(losses)} slacks negative or more than {args.tolerance_ps} ps below the closed tile's")
    if not losses:
        print(f"timing: within {args.tolerance_ps} ps of the closed tile, none negative")
    elif decision == "repair":
        print("timing: repair needed")
    elif decision == "pad":
        print(f"timing: {len(hold_losses)} hold slacks more than {args.tolerance_ps} ps below the closed tile's, "
              "none negative: hold padding (--pad-hold)")
    else:
        print(f"timing: {len(losses)} slacks more than {args.tolerance_ps} ps below the closed tile's, none negative: "
              "no repair (--repair-on negative)")

if __name__ == "__main__":
    main()

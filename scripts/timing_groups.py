#!/usr/bin/env python3
"""Compare the worst setup and hold of each endpoint group between two layouts."""
import argparse
import re
import sys

LINE = re.compile(r"^group (\S+) (\S+) (\S+) setup_ps (\S+) hold_ps (\S+)$")


def read(paths):
    groups = {}
    for path in paths:
        found = 0
        with open(path) as log:
            for line in log:
                if not line.startswith("group "):
                    continue
                match = LINE.match(line.strip())
                if not match:
                    sys.exit(f"timing groups: unparsed line in {path}: {line.strip()}")
                mode, corner, name, setup, hold = match.groups()
                groups[(name, mode, corner)] = (setup, hold)
                found += 1
        if not found:
            sys.exit(f"timing groups: no group in {path}")
    return groups


def delta(before, after):
    if before == "-" or after == "-":
        return "-"
    return f"{float(after) - float(before):+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        sys.exit(f"timing groups: groups differ between the layouts: {missing[:5]}")

    name_before, name_after = args.names
    print(f"{'group':16} {'mode':12} {'corner':6} {'setup ' + name_before:>18} {'setup ' + name_after:>14} {'change':>7}"
          f" {'hold ' + name_before:>17} {'hold ' + name_after:>13} {'change':>7}")
    for key in sorted(before, key=lambda k: (k[1], k[2], k[0])):
        name, mode, corner = key
        setup_before, hold_before = before[key]
        setup_after, hold_after = after[key]
        print(f"{name.replace(':', ' '):16} {mode:12} {corner:6} {setup_before:>18} {setup_after:>14}"
              f" {delta(setup_before, setup_after):>7} {hold_before:>17} {hold_after:>13} {delta(hold_before, hold_after):>7}")

    losses = [(float(after[k][0]) - float(before[k][0]), k) for k in before if "-" not in (before[k][0], after[k][0])]
    worst_loss, key = min(losses)
    print(f"largest setup change: {worst_loss:+.1f} ps at {key[0].replace(':', ' ')} ({key[1]}, {key[2]})")
    losses = [(float(after[k][1]) - float(before[k][1]), k) for k in before if "-" not in (before[k][1], after[k][1])]
    worst_loss, key = min(losses)
    print(f"largest hold change: {worst_loss:+.1f} ps at {key[0].replace(':', ' ')} ({key[1]}, {key[2]})")


if __name__ == "__main__":
    main()

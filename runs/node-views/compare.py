#!/usr/bin/env python3
"""Compare two pin-slack files of pin_slacks.tcl (record node-views-1).

For each partition pin in both, the difference of the worst slacks (second
minus first), over all pins and by where the second file's path starts: a port
of the top, a register of the top, or another partition. Prints the counts,
medians and ranges, and the pins with the largest differences. Exits 1 on an
unreadable line or when no pin is common.
"""
import re
import statistics
import sys


def load(path):
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                pin, slack, start = words[0], float(words[1]), words[2]
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
            if pin not in worst or slack < worst[pin][0]:
                worst[pin] = (slack, start)
    return worst


def start_kind(start):
    if "/" not in start:
        return "port"
    if re.match(r"(u_tile\d|u_switch)/", start):
        return "partition"
    return "top register"


def summary(label, differences):
    return (f"{label}: {len(differences)} pins, median {statistics.median(differences):+.1f} ps, "
            f"from {min(differences):+.1f} to {max(differences):+.1f} ps")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: compare.py FIRST SECOND [SHOWN]")
    first, second = load(sys.argv[1]), load(sys.argv[2])
    shown = int(sys.argv[3]) if len(sys.argv) == 4 else 3
    rows = sorted((second[pin][0] - first[pin][0], pin, first[pin][0], second[pin][0],
                   start_kind(second[pin][1])) for pin in first if pin in second)
    if not rows:
        sys.exit("no pin in both files")
    print(f"pins {len(first)} and {len(second)}; worst slack "
          f"{min(v[0] for v in first.values()):+.1f} and {min(v[0] for v in second.values()):+.1f} ps")
    print(summary("all", [row[0] for row in rows]))
    for kind in ("top register", "port", "partition"):
        differences = [row[0] for row in rows if row[4] == kind]
        if differences:
            print("  " + summary(f"from a {kind}", differences))
    listed = rows if len(rows) <= 2 * shown else rows[:shown] + rows[-shown:]
    for difference, pin, a, b, kind in listed:
        print(f"  {difference:+6.1f}  {pin}  {a:+.1f} -> {b:+.1f}  (from a {kind})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Share of SLVT cells in a final netlist, by level and over the whole hierarchy."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist  # noqa: E402

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
# Fill, tap and decap cells carry no logic and are not counted
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def own_counts(module):
    counts = {"R": 0, "L": 0, "SL": 0}
    others = []
    for master, _ in module.instances.values():
        match = KIT_CELL.match(master)
        if match:
            if not PHYSICAL_ONLY.match(match.group(1)):
                counts[match.group(2)] += 1
        else:
            others.append(master)
    return counts, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--macro", action="append", default=[], help="a hard macro, counted in no share")
    parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()

    for path in args.netlist:
        if not os.path.isfile(path):
            sys.exit("slvt: missing netlist %s" % path)
    try:
        modules = verilog_netlist.read_files(args.netlist)
    except verilog_netlist.NetlistError as error:
        sys.exit("slvt: %s" % error)
    if args.top not in modules:
        sys.exit("slvt: no module %s" % args.top)

    failures = []
    totals = {"R": 0, "L": 0, "SL": 0}
    rows = []

    def visit(name, copies):
        counts, others = own_counts(modules[name])
        rows.append((name, copies, counts))
        for vt in totals:
            totals[vt] += copies * counts[vt]
        for master in others:
            if master in modules:
                visit(master, copies)
            elif master not in args.macro:
                failures.append("%s: %s is neither a kit cell, a given netlist nor a listed macro" % (name, master))

    visit(args.top, 1)

    print("%-12s %6s %8s %8s %8s %8s" % ("level", "copies", "RVT", "LVT", "SLVT", "SLVT %"))
    seen = set()
    for name, copies, counts in rows:
        if name in seen:
            continue
        seen.add(name)
        number = sum(1 for row in rows if row[0] == name)
        cells = sum(counts.values())
        share = 100.0 * counts["SL"] / cells if cells else 0.0
        print("%-12s %6d %8d %8d %8d %8.2f" % (name, number, counts["R"], counts["L"], counts["SL"], share))
        if cells == 0:
            failures.append("%s has no kit cells" % name)
        elif share > args.max_pct:
            failures.append("%s: SLVT share %.2f%% over %.1f%%" % (name, share, args.max_pct))
    cells = sum(totals.values())
    share = 100.0 * totals["SL"] / cells if cells else 0.0
    print("%-12s %6s %8d %8d %8d %8.2f" % ("whole", "", totals["R"], totals["L"], totals["SL"], share))
    if share > args.max_pct:
        failures.append("whole %s: SLVT share %.2f%% over %.1f%%" % (args.top, share, args.max_pct))

    for failure in dict.fromkeys(failures):
        print("slvt: FAIL: %s" % failure)
    if not failures:
        print("slvt: pass, at most %.1f%% SLVT" % args.max_pct)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

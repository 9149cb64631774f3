#!/usr/bin/env python3
"""Sign-off port entries of a 1.15 GHz grade partition, from its constraints.

Reads the pin groups of constraints/LEVEL.ports.sdc and the budgets of
constraints/LEVEL.budgets.sdc and writes one [[timing.port]] entry a group and
mode, in ns: the earliest arrival as the constraints set it, and the latest as
the share of each mode's period, rounded down to 0.1 ps so that the constraints
are never looser. With --check TOML it compares the entries between the marker
lines of that configuration and fails on any difference.
"""

import argparse
import math
import re
import sys
from pathlib import Path

PERIODS = {"func": 869.0, "shift": 10000.0}
BEGIN = "# Port budgets, written by scripts/grade_ports.py from the constraints"
END = "# End of the written port budgets"


def groups_of(ports_sdc):
    text = Path(ports_sdc).read_text()
    block = re.search(r"foreach \{group direction ports\} \{\n(.*?)\n\} \{", text, re.S)
    if not block:
        sys.exit(f"grade ports: FAIL, no group list in {ports_sdc}")
    groups = []
    for line in block.group(1).splitlines():
        match = re.match(r"^\s+(\w+)\s+(input|output)\s+\{([^}]*)\}\s*$", line)
        if not match:
            sys.exit(f"grade ports: FAIL, unread line in {ports_sdc}: {line}")
        groups.append((match.group(1), match.group(2), match.group(3).split()))
    return groups


def budgets_of(budgets_sdc):
    budgets = {}
    for line in Path(budgets_sdc).read_text().splitlines():
        match = re.match(r"^\s+(\w+)\s+\{(-?\d+(?:\.\d+)?) (\d+(?:\.\d+)?)\}\s*$", line)
        if match:
            budgets[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return budgets


def entries(level):
    groups = groups_of(f"constraints/{level}.ports.sdc")
    budgets = budgets_of(f"constraints/{level}.budgets.sdc")
    lines = [BEGIN]
    for name, direction, ports in groups:
        if name not in budgets:
            sys.exit(f"grade ports: FAIL, group {name} has no budget")
        earliest, share = budgets[name]
        key = "input_ns" if direction == "input" else "output_ns"
        for mode, period in PERIODS.items():
            latest = math.floor(share * period * 10) / 10
            names = ", ".join(f'"{port}"' for port in ports)
            lines += ["", "[[timing.port]]", f"name = [{names}]", f'modes = ["{mode}"]',
                      f"{key} = [{earliest / 1000:.4f}, {latest / 1000:.4f}]"]
    unused = set(budgets) - {name for name, _, _ in groups}
    if unused:
        sys.exit(f"grade ports: FAIL, budgets without a group: {', '.join(sorted(unused))}")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="mrn_tile_1150 or mrn_switch_1150")
    parser.add_argument("--check", help="sign-off configuration to compare")
    args = parser.parse_args()
    written = entries(args.level)
    if not args.check:
        sys.stdout.write(written)
        return
    text = Path(args.check).read_text()
    start, stop = text.find(BEGIN), text.find(END)
    if start < 0 or stop < 0:
        sys.exit(f"grade ports {args.level}: FAIL, no written port budgets in {args.check}")
    if text[start:stop + len(END) + 1] != written:
        sys.exit(f"grade ports {args.level}: FAIL, {args.check} differs from its constraints")
    print(f"grade ports {args.level}: PASS")


if __name__ == "__main__":
    main()

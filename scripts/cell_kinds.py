#!/usr/bin/env python3
# Placed cells of a partition by kind, read from the COMPONENTS of its DEF

import argparse
import re
import sys

# First match wins: (kind, instance name, master). None matches anything.
# Names are those that synthesis and the layout steps give their cells.
RULES = [
    ("fill and tap", None, r"(FILLER|TAPCELL|DECAP)"),
    ("macros", None, r"fakeregfile_"),
    ("partitions", r"u_(tile\d|switch)$", r"mrn_(tile|switch)$"),
    ("flops", None, r"(SDF|DFF|DHL|ASYNC_DFF)"),
    ("clock tree", None, r"ICG"),
    ("clock tree", r"(clkbuf_|clkload|sram_clock_buffer_|sram_clock_padding_|clock_)", r"(BUF|INV|CKINV)"),
    ("hold and delay", r"hold\d+$", r"(BUF|INV|HB)"),
    ("port buffers", r"(input\d+|output\d+|scan_out_buffer_\d+|port_buffer_\S+)$", r"(BUF|HB)"),
    ("repeaters", r"(wire\d+|bank_\d+_\d+)$", r"(BUF|INV|CKINV|HB)"),
    ("repair buffers", r"(rebuffer|load_slew|max_cap|max_length|split|fanout)\d+$", r"(BUF|INV|CKINV|HB)"),
    ("tie cells", None, r"TIE(HI|LO)"),
    ("logic", r"(_\d+_|remap\d+|clone\d+)$", None),
]

KINDS = ["logic", "flops", "clock tree", "hold and delay", "repair buffers", "port buffers",
         "repeaters", "tie cells", "macros", "partitions"]

COMPILED = [(kind, re.compile(name) if name else None, re.compile(master) if master else None)
            for kind, name, master in RULES]


def kind_of(name, master):
    for kind, name_rule, master_rule in COMPILED:
        if name_rule and not name_rule.match(name):
            continue
        if master_rule and not master_rule.match(master):
            continue
        return kind
    return None


def read_components(path):
    """(name, master) of every component, checked against the section's own count."""
    cells = []
    declared = None
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                found = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                inside = False
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"{path}: unreadable component line: {' '.join(words)[:80]}")
            cells.append((words[1], words[2]))
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if inside:
        raise ValueError(f"{path}: COMPONENTS section has no end")
    if len(cells) != declared:
        raise ValueError(f"{path}: {len(cells)} components read, {declared} declared")
    return cells


def count_kinds(path):
    counts = {kind: 0 for kind in KINDS + ["fill and tap"]}
    unknown = []
    for name, master in read_components(path):
        kind = kind_of(name, master)
        if kind is None:
            unknown.append(f"{name} ({master})")
        else:
            counts[kind] += 1
    return counts, unknown


def main():
    parser = argparse.ArgumentParser(description="Placed cells by kind")
    parser.add_argument("defs", nargs="+", help="placed or final DEF, one column each")
    parser.add_argument("--label", action="append", default=[], help="column heading, in order")
    args = parser.parse_args()
    labels = args.label + args.defs[len(args.label):]

    columns = []
    failed = False
    for path in args.defs:
        try:
            counts, unknown = count_kinds(path)
        except (OSError, ValueError) as error:
            print(f"cell kinds: FAIL, {error}")
            return 1
        if unknown:
            print(f"cell kinds: FAIL, {len(unknown)} cells of {path} fit no kind, such as:")
            for cell in unknown[:10]:
                print(f"  {cell}")
            failed = True
        columns.append(counts)
    if failed:
        return 1

    width = max(12, *(len(label) for label in labels))
    print(f"{'kind':<16}" + "".join(f"{label:>{width + 2}}" for label in labels))
    for kind in KINDS:
        print(f"{kind:<16}" + "".join(f"{counts[kind]:>{width + 2},}" for counts in columns))
    totals = [sum(counts[kind] for kind in KINDS) for counts in columns]
    print(f"{'placed cells':<16}" + "".join(f"{total:>{width + 2},}" for total in totals))
    print(f"{'fill and tap':<16}" + "".join(f"{counts['fill and tap']:>{width + 2},}" for counts in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())

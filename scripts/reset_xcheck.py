#!/usr/bin/env python3
"""Prepares the four-state reset simulation of a final netlist."""

import argparse
import os
import re
import sys

CELL = re.compile(r"^(\s*)([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)(\s)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


class PrepareError(Exception):
    pass


def copy_netlists(netlists, out_dir, rename=None):
    """Copies with every Vt on the RVT models, which alone the kit gives, and no physical-only cells."""
    header = re.compile(r"^(\s*module\s+)%s\b" % re.escape(rename)) if rename else None
    copies = []
    renamed = 0
    for number, path in enumerate(netlists):
        copy = os.path.join(out_dir, "netlist%d.v" % number)
        cells = 0
        with open(path) as source, open(copy, "w") as target:
            skipping = False
            for line in source:
                if skipping:
                    skipping = not line.rstrip().endswith(";")
                    continue
                match = CELL.match(line)
                if match and PHYSICAL_ONLY.match(match.group(2)):
                    skipping = not line.rstrip().endswith(";")
                    continue
                if match:
                    cells += 1
                    line = CELL.sub(r"\1\2_ASAP7_75t_R\4", line)
                elif header and header.match(line):
                    line = header.sub(r"\g<1>%s_final" % rename, line)
                    renamed += 1
                target.write(line)
        if cells == 0:
            raise PrepareError("%s holds no cell of the kit" % path)
        copies.append(copy)
    if rename and renamed != 1:
        raise PrepareError("module %s is defined %d times in %s" % (rename, renamed, " ".join(netlists)))
    with open(os.path.join(out_dir, "netlists.f"), "w") as handle:
        handle.write("\n".join(copies) + "\n")


def read_ports(netlists, top):
    """Ports of module top, in declaration order: name -> (direction, width)."""
    for path in netlists:
        ports = {}
        inside = False
        with open(path) as handle:
            for line in handle:
                if not inside:
                    inside = re.match(r"^\s*module\s+%s\b" % re.escape(top), line) is not None
                    continue
                if re.match(r"^\s*endmodule\b", line):
                    break
                match = DECLARATION.match(line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                    ports[name] = (direction, width)
        if inside:
            if not ports:
                raise PrepareError("module %s in %s declares no ports" % (top, path))
            return ports
    raise PrepareError("no module %s in %s" % (top, " ".join(netlists)))


def write_wrapper(top, ports, clocks, resets, controls, out_dir):
    """A wrapper with one clock, one reset and the control outputs on one bus; other inputs are held low."""
    for name in clocks + resets:
        if ports.get(name, ("",))[0] != "input":
            raise PrepareError("%s has no input %s" % (top, name))
    for name in controls:
        if ports.get(name, ("",))[0] != "output":
            raise PrepareError("%s has no output %s" % (top, name))

    connections = []
    names = []
    low = 0
    for name, (direction, width) in ports.items():
        if name in clocks:
            connections.append("    .%s(clk)" % name)
        elif name in resets:
            connections.append("    .%s(rst_n)" % name)
        elif name in controls:
            connections.append("    .%s(control[%d:%d])" % (name, low + width - 1, low))
            names.append("%d %d %s" % (low, low + width - 1, name))
            low += width
        elif direction == "input":
            connections.append("    .%s('0)" % name)
        else:
            connections.append("    .%s()" % name)

    lines = ["module xcheck_dut (", "  input clk,", "  input rst_n,",
             "  output [%d:0] control" % (low - 1), ");", "", "  %s dut (" % top,
             ",\n".join(connections), "  );", "", "endmodule", ""]
    with open(os.path.join(out_dir, "xcheck_dut.sv"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(out_dir, "control.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    return low


def write_shell(top, ports, tied, out_dir):
    """Module top around the renamed netlist, with the tied outputs held low instead of the netlist's."""
    for name in tied:
        if ports.get(name, ("",))[0] != "output":
            raise PrepareError("%s has no output %s" % (top, name))
    declarations = []
    connections = []
    for name, (direction, width) in ports.items():
        bus = "[%d:0] " % (width - 1) if width > 1 else ""
        declarations.append("  %s %s%s" % (direction, bus, name))
        connections.append("    .%s(%s)" % (name, "" if name in tied else name))
    lines = ["module %s (" % top, ",\n".join(declarations), ");", ""]
    lines += ["  assign %s = '0;" % name for name in tied]
    lines += ["", "  %s_final dut (" % top, ",\n".join(connections), "  );", "", "endmodule", ""]
    with open(os.path.join(out_dir, "shell.sv"), "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", help="write a wrapper for this module")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], help="active-low reset input")
    parser.add_argument("--control", action="append", default=[], help="output that must be known after reset")
    parser.add_argument("--shell", help="rename this module of the netlist and write a shell of its name around it")
    parser.add_argument("--tie", action="append", default=[], help="output of the shell held low")
    args = parser.parse_args()

    try:
        for path in args.netlist:
            if not os.path.isfile(path):
                raise PrepareError("missing netlist %s" % path)
        os.makedirs(args.out, exist_ok=True)
        copy_netlists(args.netlist, args.out, args.shell)
        if args.shell:
            write_shell(args.shell, read_ports(args.netlist, args.shell), args.tie, args.out)
            print("%s: shell with %s held low" % (args.shell, " ".join(args.tie) or "no output"))
        if args.top:
            if not args.clock or not args.reset or not args.control:
                raise PrepareError("a wrapper needs --clock, --reset and --control")
            ports = read_ports(args.netlist, args.top)
            width = write_wrapper(args.top, ports, args.clock, args.reset, args.control, args.out)
            print("%s: %d control bits on %d outputs" % (args.top, width, len(args.control)))
    except (PrepareError, OSError) as error:
        sys.exit("reset xcheck: FAIL: %s" % error)


if __name__ == "__main__":
    main()

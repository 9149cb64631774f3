#!/usr/bin/env python3
"""Traces the scan chains of a final netlist and prepares their shift simulation."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist  # noqa: E402

# Cells that carry a chain bit unchanged or inverted, input A to output Y
BUFFERS = re.compile(r"(BUF|HB\d)")
INVERTERS = re.compile(r"(INV|CKINV)")
SCAN_FLOP = re.compile(r"SDF")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class ChainError(Exception):
    pass


class Level:
    """Connectivity of one module: the loads of each net, after the assigns are merged."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self._join(left, right)
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    net = self.root(bit)
                    pin_bit = self._pin_name(master, pin, len(bits), index)
                    if self._is_output(master, pin):
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def _join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.parent[left] = right

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def _pin_name(self, master, pin, width, index):
        if master in self.modules and self.modules[master].ports[pin][1] is not None:
            return self.modules[master].port_bits(pin)[index]
        return pin if width == 1 else "%s[%d]" % (pin, width - 1 - index)

    def _is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports[pin][0] == "output"
        if master.startswith("fakeregfile"):
            return pin == "rdata_out"
        return pin in OUTPUT_PINS

    def pin_net(self, instance, pin_bit):
        master, pins = self.module.instances[instance]
        match = re.match(r"(.*)\[(\d+)\]$", pin_bit)
        if pin_bit in pins:
            bits = pins[pin_bit]
            if len(bits) != 1:
                raise ChainError("%s: pin %s has %d bits" % (instance, pin_bit, len(bits)))
            return self.root(bits[0])
        if match and match.group(1) in pins:
            name = match.group(1)
            order = self.modules[master].port_bits(name) if master in self.modules else None
            bits = pins[name]
            index = order.index(pin_bit) if order else len(bits) - 1 - int(match.group(2))
            return self.root(bits[index])
        return None

    def next_stops(self, net):
        """Chain elements reached from net through buffers and inverters, with the inversion on the way."""
        found = []
        frontier = [(self.root(net), 0)]
        visited = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.scan_out_ports:
                if self.root(port) == net:
                    found.append(("out", port, inverted))
            for instance, pin in self.loads.get(net, []):
                master = self.module.instances[instance][0]
                if master in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("partition", (instance, pin), inverted))
                    continue
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        frontier.append((output, inverted ^ bool(INVERTERS.match(master))))
        return found


def trace(level, start_port, chains_of):
    """Follows one chain from a scan input to a scan output: flops, polarity and partitions passed."""
    length = 0
    inverted = 0
    passed = []
    seen = set()
    net = level.root(start_port)
    while True:
        stops = level.next_stops(net)
        if len(stops) != 1:
            where = ", ".join("%s %s" % (kind, item) for kind, item, _ in stops) or "nothing"
            raise ChainError("chain from %s: after %d flops the net %s reaches %s" % (start_port, length, net, where))
        kind, item, flips = stops[0]
        inverted ^= flips
        if kind == "out":
            return length, inverted, item, passed
        if kind == "flop":
            if item in seen:
                raise ChainError("chain from %s loops at %s" % (start_port, item))
            seen.add(item)
            length += 1
            output = "QN" if "QN" in level.module.instances[item][1] else "Q"
            inverted ^= output == "QN"
            net = level.pin_net(item, output)
            if net is None:
                raise ChainError("chain from %s: flop %s drives no net" % (start_port, item))
            continue
        instance, pin = item
        master = level.module.instances[instance][0]
        inner_length, inner_inverted, inner_end, _ = chains_of(master)[pin]
        if inner_end != pin.replace("scan_in", "scan_out"):
            raise ChainError("%s: chain %s ends at %s" % (instance, pin, inner_end))
        length += inner_length
        inverted ^= inner_inverted
        passed.append(instance)
        net = level.pin_net(instance, inner_end)
        if net is None:
            raise ChainError("%s: %s is not connected" % (instance, inner_end))


def chains_of_module(name, modules, cache):
    if name in cache:
        return cache[name]
    module = modules[name]
    level = Level(module, modules)
    level.scan_out_ports = module.port_bits("scan_out")
    result = {}
    for port in module.port_bits("scan_in"):
        result[port] = trace(level, port, lambda master: chains_of_module(master, modules, cache))
    cache[name] = result
    return result


def count_flops(name, modules):
    total = 0
    for master, _ in modules[name].instances.values():
        if master in modules:
            total += count_flops(master, modules)
        elif SCAN_FLOP.match(master):
            total += 1
    return total


def write_simulation_inputs(top, modules, chains, clocks, out_dir, netlists):
    """Wrapper with only clocks and scan pins, the chain table, and netlist copies with every Vt on the RVT models."""
    module = modules[top]
    width = len(module.port_bits("scan_in"))
    lines = ["module scan_dut (", "  input clk,", "  input scan_en,",
             "  input [%d:0] scan_in," % (width - 1), "  output [%d:0] scan_out" % (width - 1), ");", ""]
    lines.append("  %s dut (" % top)
    connections = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        if port in clocks:
            connections.append("    .%s(clk)" % port)
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append("    .%s(%s)" % (port, port))
        elif direction == "input":
            connections.append("    .%s('0)" % port)
        else:
            connections.append("    .%s()" % port)
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(os.path.join(out_dir, "scan_dut.sv"), "w") as handle:
        handle.write("\n".join(lines))

    with open(os.path.join(out_dir, "lengths.hex"), "w") as lengths, \
            open(os.path.join(out_dir, "inverted.hex"), "w") as inverted:
        for index in range(width):
            length, flips, _, _ = chains["scan_in[%d]" % index]
            lengths.write("%x\n" % length)
            inverted.write("%x\n" % flips)

    cell = re.compile(r"^(\s*)([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)(\s)")
    copies = []
    for number, path in enumerate(netlists):
        copy = os.path.join(out_dir, "netlist%d.v" % number)
        with open(path) as source, open(copy, "w") as target:
            skipping = False
            for line in source:
                if skipping:
                    skipping = not line.rstrip().endswith(";")
                    continue
                match = cell.match(line)
                if match and PHYSICAL_ONLY.match(match.group(2)):
                    skipping = not line.rstrip().endswith(";")
                    continue
                if match:
                    line = cell.sub(r"\1\2_ASAP7_75t_R\4", line)
                target.write(line)
        copies.append(copy)
    with open(os.path.join(out_dir, "netlists.f"), "w") as handle:
        handle.write("\n".join(copies) + "\n")
    return width


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--chains", type=int, required=True, help="scan inputs expected on the top")
    parser.add_argument("--own-chains", type=int, default=None, help="chains that stay inside the top")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.netlist:
        if not os.path.isfile(path):
            sys.exit("scan: missing netlist %s" % path)
    try:
        modules = verilog_netlist.read_files(args.netlist)
    except verilog_netlist.NetlistError as error:
        sys.exit("scan: %s" % error)
    if args.top not in modules:
        sys.exit("scan: no module %s in %s" % (args.top, " ".join(args.netlist)))
    for clock in args.clock:
        if clock not in modules[args.top].ports:
            sys.exit("scan: %s has no clock port %s" % (args.top, clock))

    # Partitions instantiated without a netlist would be empty boxes
    for name, module in modules.items():
        for instance, (master, _) in module.instances.items():
            if master.startswith("mrn_") and master not in modules:
                sys.exit("scan: %s instantiates %s, whose netlist was not given" % (instance, master))

    try:
        chains = chains_of_module(args.top, modules, {})
    except ChainError as error:
        sys.exit("scan: broken chain: %s" % error)

    failures = []
    if len(chains) != args.chains:
        failures.append("%d scan inputs, %d expected" % (len(chains), args.chains))
    own = 0
    chained = 0
    print("%-12s %-13s %7s %9s  %s" % ("chain", "ends at", "flops", "inverted", "partitions passed"))
    for port in modules[args.top].port_bits("scan_in")[::-1]:
        length, flips, end, passed = chains[port]
        chained += length
        print("%-12s %-13s %7d %9s  %s" % (port, end, length, "yes" if flips else "no", " ".join(passed) or "-"))
        if end != port.replace("scan_in", "scan_out"):
            failures.append("%s ends at %s" % (port, end))
        if length == 0:
            failures.append("%s holds no flop" % port)
        own += not passed
    if args.own_chains is not None and own != args.own_chains:
        failures.append("%d chains stay inside %s, %d expected" % (own, args.top, args.own_chains))
    total = count_flops(args.top, modules)
    print("scan flops: %d, on chains: %d" % (total, chained))
    if chained != total:
        failures.append("%d scan flops are on no chain" % (total - chained))

    os.makedirs(args.out, exist_ok=True)
    write_simulation_inputs(args.top, modules, chains, set(args.clock), args.out, args.netlist)
    for failure in failures:
        print("scan: FAIL: %s" % failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Per-net figures of a SPEF file: total, ground and coupling capacitance, total
resistance and the largest Elmore delay from the driver to a load (couplings
taken as grounded, as the timer takes them). Writes one line a net."""
import sys
from collections import defaultdict


def nets(path):
    names = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*PORTS") and " " in line.strip():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = {"name": names.get(key, key), "total": float(total), "ground": 0.0, "coupling": 0.0,
                       "caps": defaultdict(float), "res": [], "driver": None, "loads": []}
                section = None
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                yield net, names
                net = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                parts = line.split()
                node, direction = parts[1], parts[2]
                # an input port drives its net, an output pin of a cell drives its own
                drives = (direction == "I") if parts[0] == "*P" else (direction == "O")
                if drives and net["driver"] is None:
                    net["driver"] = node
                else:
                    net["loads"].append(node)
            elif section == "cap":
                parts = line.split()
                if len(parts) == 3:
                    net["ground"] += float(parts[2])
                    net["caps"][parts[1]] += float(parts[2])
                elif len(parts) == 4:
                    value = float(parts[3])
                    net["coupling"] += value
                    # the node of this net takes the coupling as ground
                    net["caps"][parts[1]] += value
                    net["caps"][parts[2]] += value
            elif section == "res":
                parts = line.split()
                if len(parts) == 4:
                    net["res"].append((parts[1], parts[2], float(parts[3])))


def elmore(net):
    if net["driver"] is None or not net["res"]:
        return 0.0
    graph = defaultdict(list)
    for a, b, r in net["res"]:
        graph[a].append((b, r))
        graph[b].append((a, r))
    root = net["driver"]
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for nxt, r in graph[node]:
            if nxt not in parent:
                parent[nxt] = (node, r)
                order.append(nxt)
    down = defaultdict(float)
    for node in reversed(order):
        down[node] += net["caps"].get(node, 0.0)
        up = parent[node][0]
        if up is not None:
            down[up] += down[node]
    delay = {root: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        delay[node] = delay[up] + r * down[node]
    loads = [n for n in net["loads"] if n in delay]
    return max((delay[n] for n in loads), default=0.0)


def main():
    out = open(sys.argv[2], "w")
    for net, names in nets(sys.argv[1]):
        # capacitance in fF, resistance in ohm, delay in ps (ohm * pF = ns)
        out.write("%s %.4f %.4f %.4f %.2f %.3f %d\n" % (
            net["name"], net["total"] * 1e3, net["ground"] * 1e3, net["coupling"] * 1e3,
            sum(r for _, _, r in net["res"]), elmore(net), len(net["res"])))


main()

#!/usr/bin/env python3
"""Net-by-net ratios of two spef_nets.py outputs (second over first), by net size."""
import sys


def load(path):
    return {line.split()[0]: [float(x) for x in line.split()[1:]] for line in open(path)}


def spread(values):
    values = sorted(values)
    n = len(values)
    return f"median {values[n // 2]:.3f}, 5% {values[n // 20]:.3f}, 95% {values[-1 - n // 20]:.3f}"


def main():
    first, second = load(sys.argv[1]), load(sys.argv[2])
    common = [net for net in first if net in second]
    print(f"{len(common)} nets in both")
    for label, low, high in [("under 2 fF", 0, 2), ("2 to 10 fF", 2, 10), ("10 fF and over", 10, 1e9)]:
        nets = [n for n in common if low <= second[n][0] < high]
        with_delay = [n for n in nets if first[n][4] > 0.05 and second[n][4] > 0.05]
        print(f"{label}: {len(nets)} nets")
        print(f"  total C   {spread([second[n][0] / first[n][0] for n in nets if first[n][0] > 0])}")
        print(f"  R         {spread([second[n][3] / first[n][3] for n in nets if first[n][3] > 0])}")
        if with_delay:
            print(f"  Elmore    {spread([second[n][4] / first[n][4] for n in with_delay])}")
            diffs = sorted(second[n][4] - first[n][4] for n in with_delay)
            print(f"  Elmore difference {diffs[0]:+.1f} to {diffs[-1]:+.1f} ps")
    ground = sum(first[n][1] for n in common), sum(second[n][1] for n in common)
    coupling = sum(first[n][2] for n in common), sum(second[n][2] for n in common)
    print(f"sums: ground {ground[0]:.0f} / {ground[1]:.0f} fF, coupling {coupling[0]:.0f} / {coupling[1]:.0f} fF")
    worst = sorted(common, key=lambda n: second[n][4] - first[n][4])[-5:]
    for net in reversed(worst):
        a, b = first[net], second[net]
        print(f"  {net}: C {a[0]:.1f} / {b[0]:.1f} fF, R {a[3]:.0f} / {b[3]:.0f} ohm, "
              f"Elmore {a[4]:.1f} / {b[4]:.1f} ps, {int(a[5])} / {int(b[5])} resistors")


main()

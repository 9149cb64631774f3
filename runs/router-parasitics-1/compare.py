#!/usr/bin/env python3
"""Endpoint slacks of two sessions side by side: the 20 worst of each kind in either."""
import sys

KINDS = [("max", "slow", "setup SS"), ("min", "fast", "hold FF"), ("min", "slow", "hold SS"),
         ("max", "pin", "setup at partition input pins"), ("min", "pin", "hold at partition input pins")]


def read(path):
    ends = {}
    for line in open(path):
        check, corner, pin, slack, start = line.split()
        ends.setdefault((check, corner), {})[pin] = (float(slack), start)
    return ends


def main():
    first, second = read(sys.argv[1]), read(sys.argv[2])
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 20
    for check, corner, label in KINDS:
        a, b = first.get((check, corner), {}), second.get((check, corner), {})
        if not a or not b:
            continue
        floor_a, floor_b = max(s for s, _ in a.values()), max(s for s, _ in b.values())
        worst = sorted(a, key=lambda p: a[p][0])[:count]
        worst += [p for p in sorted(b, key=lambda p: b[p][0])[:count] if p not in worst]
        rows, diffs = [], []
        for pin in worst:
            sa = a[pin][0] if pin in a else None
            sb = b[pin][0] if pin in b else None
            start = (a.get(pin) or b.get(pin))[1]
            if sa is not None and sb is not None:
                diffs.append(sb - sa)
            fa = f"{sa:8.1f}" if sa is not None else f">{floor_a:7.1f}"
            fb = f"{sb:8.1f}" if sb is not None else f">{floor_b:7.1f}"
            fd = f"{sb - sa:+7.1f}" if sa is not None and sb is not None else "      -"
            rows.append((min(x for x in (sa, sb) if x is not None), f"  {pin:48s} {fa} {fb} {fd}  {start}"))
        print(f"{label}: worst {min(s for s, _ in a.values()):.1f} / {min(s for s, _ in b.values()):.1f} ps")
        if diffs:
            diffs.sort()
            print(f"  second minus first over {len(diffs)} ends: median {diffs[len(diffs) // 2]:+.1f}, "
                  f"range {diffs[0]:+.1f} to {diffs[-1]:+.1f}")
        print(f"  {'endpoint':48s} {'first':>8s} {'second':>8s} {'diff':>7s}  startpoint")
        for _, row in sorted(rows):
            print(row)
        # Every endpoint in both lists
        common = [p for p in a if p in b]
        if common:
            all_diffs = sorted(b[p][0] - a[p][0] for p in common)
            print(f"  all {len(common)} ends in both lists: median {all_diffs[len(all_diffs) // 2]:+.1f}, "
                  f"range {all_diffs[0]:+.1f} to {all_diffs[-1]:+.1f}")
        print()


main()

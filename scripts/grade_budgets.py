#!/usr/bin/env python3
"""Port budgets of the 1.15 GHz grade's partitions, taken from a flat prototype.

Reads the pin-group lines that the flat timing check (scripts/flat_timing.tcl) writes
into its reports, MODE_CORNER.rpt of one top, and gives for each partition level and
budget group the worst figure over the level's places, both corners and both modes
(the latest figures in the functional mode only, since the shift mode's period scales
those budgets), with the budget that keeps a margin for the top:

  earliest input:  at most the earliest arrival less the hold margin, and no more than Rev A's
  latest input:    at least the latest arrival plus the setup margin, and no less than Rev A's share
  output, latest:  at least the time that the level takes plus the setup margin, and no less than Rev A's share
  output, hold:    at most minus the latest hold need less the hold margin, and no more than 0

A group whose figures are missing from any report fails the run.
"""

import argparse
import math
import re
import sys
from pathlib import Path

# Budget groups of each level: group -> (direction, port names, Rev A's earliest ps, Rev A's share)
GROUPS = {
    "tile": {
        "upstream_valid": ("input", ["up_valid"], 28, 0.60),
        "upstream_in": ("input", ["up_flit"], 28, 0.60),
        "upstream_out": ("output", ["up_credit", "up_ack_valid", "up_ack_tag"], 0, 0.60),
        "acks_in": ("input", ["ack_valid", "ack_tag"], 28, 0.60),
        "branch_out": ("output", ["br_valid", "br_flit"], 0, 0.60),
        "error_out": ("output", ["err"], 0, 0.60),
        "branch_in": ("input", ["br_credit"], 28, 0.60),
        "tile_config": ("input", ["tile_id"], 28, 0.60),
        "config_in": ("input", ["rst_n", "range_lo", "range_hi"], 28, 0.60),
        "switch_out": ("output", ["tq_valid", "tq_targets", "sw_flit", "fifo_credit"], 0, 0.50),
        "grant_in": ("input", ["grant"], 28, 0.30),
        "crossbar_in": ("input", ["xb_valid", "xb_flit"], 28, 0.50),
        "scan_in": ("input", ["scan_in"], 28, 0.50),
        "scan_out": ("output", ["scan_out"], 0, 0.50),
    },
    "switch": {
        "tiles_in": ("input", ["tq_valid", "tq_targets", "fifo_credit"], 28, 0.40),
        "flits_in": ("input", ["in0_flit", "in1_flit", "in2_flit", "in3_flit"], 17, 0.40),
        "grant_out": ("output", ["grant"], 0, 0.50),
        "tiles_out": ("output", ["out0_valid", "out0_flit", "out1_valid", "out1_flit", "out2_valid",
                                 "out2_flit", "out3_valid", "out3_flit", "err_credit"], 0, 0.50),
        "reset_in": ("input", ["rst_n"], 28, 0.60),
        "scan_in": ("input", ["scan_in"], 0, 0.50),
        "scan_out": ("output", ["scan_out"], 0, 0.50),
    },
}
# tile ports tied or constant in every place (tile_id) have no figure
OPTIONAL = {("tile", "tile_id")}
LINE = re.compile(r"^    (u_\w+)\s+(input|output)_(min|max)\s+(\S+)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+) \((-?[\d.]+)\)$")


def level_of(instance):
    if instance.startswith("u_tile"):
        return "tile"
    if instance == "u_switch":
        return "switch"
    raise SystemExit(f"grade budgets: unknown partition instance {instance}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the flat timing check's reports of one top")
    parser.add_argument("--period", type=float, required=True, help="functional core period, ps")
    parser.add_argument("--hold-margin", type=float, default=6.0)
    parser.add_argument("--setup-margin", type=float, default=10.0)
    args = parser.parse_args()

    # figures[(level, port group, side, bound)] = list of (figure, instance, pin, mode, corner)
    figures = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = Path(args.reports) / f"{mode}_{corner}.rpt"
            if not path.exists():
                sys.exit(f"grade budgets: FAIL, no {path}")
            count = 0
            for line in path.read_text().splitlines():
                match = LINE.match(line)
                if not match:
                    continue
                instance, side, bound, group, _, _, _, _, pin, value = match.groups()
                if bound == "max" and mode == "shift":
                    continue
                key = (level_of(instance), group, side, bound)
                figures.setdefault(key, []).append((float(value), instance, pin, mode, corner))
                count += 1
            if count == 0:
                sys.exit(f"grade budgets: FAIL, no pin-group lines in {path}")

    failures = []
    print(f"{'level':6} {'group':12} {'bound':11} {'worst':>8}  {'where':40} {'budget':>8}")
    for level, groups in GROUPS.items():
        for name, (direction, ports, rev_a_min, rev_a_share) in groups.items():
            for bound in ("min", "max"):
                found = []
                for port in ports:
                    key = (level, port, direction, bound)
                    if key not in figures:
                        if (level, port) not in OPTIONAL:
                            failures.append(f"{level} {port} {direction}_{bound}: no figure")
                        continue
                    found += figures[key]
                if not found:
                    continue
                if direction == "input" and bound == "min":
                    worst = min(found)
                    budget = min(rev_a_min, math.floor(worst[0] - args.hold_margin))
                elif direction == "output" and bound == "min":
                    worst = max(found)
                    budget = min(0, math.floor(-worst[0] - args.hold_margin))
                else:
                    worst = max(found)
                    need = (worst[0] + args.setup_margin) / args.period
                    budget = max(rev_a_share, math.ceil(need * 100) / 100)
                where = f"{worst[1]}/{worst[2]} {worst[3]} {worst[4]}"
                shown = f"{budget:.2f}" if bound == "max" else f"{budget}"
                print(f"{level:6} {name:12} {direction[:3] + '_' + bound:11} {worst[0]:8.1f}  {where:40} {shown:>8}")
    if failures:
        print("grade budgets: FAIL, " + ", ".join(failures))
        sys.exit(1)
    print("grade budgets: PASS")


if __name__ == "__main__":
    main()

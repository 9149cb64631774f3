#!/usr/bin/env python3
"""Power by kind and IR drop of each level from sign-off reports, and each level with its SRAMs at 2.0 mW each."""
import argparse
import json
import pathlib
import sys

KINDS = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
         "macro_power_mw", "leakage_power_mw", "ir_drop_pct"]
SRAM_MW = 2.0
SRAMS_PER_TILE = 9
TILES = 4
# Each top, with its switch and tile levels
TOPS = {"mrn_node": ("mrn_switch", "mrn_tile"), "mrn_node_revb": ("mrn_switch_revb", "mrn_tile"),
        "mrn_node_revb_id": ("mrn_switch_revb", "mrn_tile"), "mrn_node_1150": ("mrn_switch_1150", "mrn_tile_1150")}


def figures(folder, level):
    path = pathlib.Path(folder) / level / "report.json"
    if not path.is_file():
        sys.exit(f"power table: no {path}")
    found = json.loads(path.read_text()).get("figures", {})
    missing = [kind for kind in KINDS if kind not in found]
    if missing:
        sys.exit(f"power table: {path} has no {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder holding one folder a level")
    args = parser.parse_args()

    print(f"{'level':16} {'total':>8} {'clock':>8} {'seq':>8} {'comb':>8} {'macros':>8} {'leakage':>8} {'IR %':>8} {'SRAMs at 2 mW':>14}")
    shown = {}
    for top, (switch_level, tile_level) in TOPS.items():
        if tile_level not in shown:
            tile = figures(args.folder, tile_level)
            # The tile's macros are its nine SRAMs: their Liberty energy and leakage give way to 2.0 mW each
            shown[tile_level] = tile["power_mw"] - tile["macro_power_mw"] + SRAMS_PER_TILE * SRAM_MW
            print(f"{tile_level:16} " + " ".join(f"{tile[k]:8.2f}" for k in KINDS) + f" {shown[tile_level]:14.2f}")
        switch = figures(args.folder, switch_level)
        node = figures(args.folder, top)
        # A top counts each partition at its own run's power as a macro
        counted = node["power_mw"] - node["macro_power_mw"] + TILES * shown[tile_level] + switch["power_mw"]
        if switch_level not in shown:
            print(f"{switch_level:16} " + " ".join(f"{switch[k]:8.2f}" for k in KINDS) + f" {switch['power_mw']:14.2f}")
            shown[switch_level] = switch["power_mw"]
        print(f"{top:16} " + " ".join(f"{node[k]:8.2f}" for k in KINDS) + f" {counted:14.2f}")

if __name__ == "__main__":
    main()

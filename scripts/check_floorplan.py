#!/usr/bin/env python3
"""Hold a placed or final DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# Targets from the requirements (Targets, Floorplan)
UTILIZATION_TARGET = {"mrn_tile": 53.0, "mrn_switch": 48.0, "mrn_switch_revb": 52.0}
# The 1.15 GHz grade keeps Rev A's floorplan targets
GRADE_OF = {"mrn_tile_1150": "mrn_tile", "mrn_switch_1150": "mrn_switch", "mrn_node_1150": "mrn_node"}
UTILIZATION_GROWTH = 12.0
TOP_LAYER = {"mrn_tile": "M6", "mrn_switch": "M6", "mrn_node": "M7",
             "mrn_switch_revb": "M6", "mrn_node_revb": "M7"}
SCAN_CHAINS = {"mrn_tile": 4, "mrn_switch": 4, "mrn_node": 24,
               "mrn_switch_revb": 4, "mrn_node_revb": 24}
TOPS = {"mrn_node": "A", "mrn_node_revb": "B"}
# Rev B's switch takes an outline 8% smaller in area than Rev A's
OUTLINE_SHARE = {"mrn_switch_revb": 0.92}
OWN_CHAINS = 4
# West and east pins stay in the southern 85% of the edge. Rev A keeps the tighter
# line of its own floorplan, 80% of its height.
SIDE_PIN_SHARE = {"A": 0.80, "B": 0.85}
PLAIN_CHANNEL_MAX = 12.0
# The narrowest link region is 74 rows, enough for one 577-bit link. Partitions are
# placed on the row grid, so a placed channel may come out up to a row narrower.
LINK_CHANNEL_MIN = 19.98
ROW_HEIGHT = 0.27
MACRO_CHANNEL_MIN = 4.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Failure(Exception):
    pass


def read_settings(path):
    """Source the Tcl settings and return the variables that the check needs."""
    script = r"""
source [lindex $argv 0]
foreach name {revision pin_groups pin_layers floorplan pdn scan} {
  if {[array exists $name]} {
    foreach key [lsort [array names $name]] {
      puts "${name}($key)\t[string map {\n \x01} [set ${name}($key)]]"
    }
  } elseif {[info exists $name]} {
    puts "$name\t[string map {\n \x01} [set $name]]"
  }
}
"""
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=script,
                            capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise Failure(f"settings: {path} could not be read: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        key, value = line.split("\t", 1)
        values[key] = value.replace("\x01", "\n")
    return values


def tcl_list(text):
    """Split a Tcl list with the interpreter, for nested braces."""
    script = "foreach item [lindex $argv 0] { puts [string length $item]:$item }"
    result = subprocess.run(["tclsh", "/dev/stdin", text], input=script,
                            capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise Failure(f"settings: not a list: {text[:60]}")
    items = []
    rest = result.stdout
    while rest:
        length, rest = rest.split(":", 1)
        items.append(rest[:int(length)])
        rest = rest[int(length) + 1:]
    return items


def tcl_expr(text, die_w, die_h):
    script = "set die_w [lindex $argv 1]; set die_h [lindex $argv 2]; puts [expr [lindex $argv 0]]"
    result = subprocess.run(["tclsh", "/dev/stdin", text, str(die_w), str(die_h)], input=script,
                            capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise Failure(f"settings: bad expression {text}")
    return float(result.stdout)


def read_lef_sizes(paths):
    sizes, classes, pins = {}, {}, {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pins[name] = {}
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and name not in classes:
                classes[name] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                pins[name][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, classes, pins


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units)
            for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure("def: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = entry.split()[1].replace("\\", "")
            components[name] = (entry.split()[2], None, None, None)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Failure("def: no PINS section")
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Failure("def: no NETS section")
    wire_layers = set()
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", entry))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "wire_layers": wire_layers}


def area_of(design, sizes, classes, failures, placed):
    """Cell area without taps and fill, and the macros as placed."""
    cell_area, macros = 0.0, []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            failures.append(f"lef: no size for {master}")
            continue
        if x is None and placed:
            failures.append(f"placement: {name} is not placed")
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        cell_area += w * h
        if classes.get(master) == "BLOCK" and x is not None:
            macros.append((name, master, x, y, x + w, y + h, orient))
    return cell_area, macros


def channels(macros):
    """Gaps between facing macros with no third macro between them, as (gap, first, second)."""
    found = []
    for a in macros:
        for b in macros:
            for along, across in ((2, 3), (3, 2)):
                gap = b[along] - a[along + 2]
                if gap < -1e-6:
                    continue
                low = max(a[across], b[across])
                high = min(a[across + 2], b[across + 2])
                if high - low <= 1e-6:
                    continue
                between = any(c is not a and c is not b and c[along] < b[along] - 1e-6 and c[along + 2] > a[along + 2] + 1e-6
                              and c[across] < high - 1e-6 and c[across + 2] > low + 1e-6 for c in macros)
                if not between:
                    found.append((gap, a[0], b[0]))
    return found


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def check(args):
    failures, notes = [], []
    level = GRADE_OF.get(args.level, args.level)
    settings = read_settings(args.settings)
    is_top = level in TOPS
    revision = settings.get("revision", "A")
    if is_top and revision != TOPS[level]:
        raise Failure(f"settings: {args.settings} build Rev {revision}, {level} is Rev {TOPS[level]}")
    known = {}
    if args.known:
        for line in Path(args.known).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, reason = line.split(None, 1)
                known[key] = reason.strip()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    lefs = [platform / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
    lefs += [platform / "fakeregfile_128x64.lef"] + [Path(p) for p in args.lef]
    for lef in lefs:
        if not lef.exists():
            raise Failure(f"lef: {lef} is missing")
    sizes, classes, lef_pins = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    die_lx, die_ly, die_ux, die_uy = design["die"]
    die_w, die_h = die_ux - die_lx, die_uy - die_ly
    space = float(settings.get("floorplan(core_space)", "0"))
    core = (die_lx + space, die_ly + space, die_ux - space, die_uy - space)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    notes.append(f"die {die_w:.3f} x {die_h:.3f} um, core {core[2]-core[0]:.3f} x {core[3]-core[1]:.3f} um")

    # Outline against the Rev A level
    if level in OUTLINE_SHARE:
        if not args.reference_def:
            raise Failure(f"outline: {level} needs the Rev A layout (--reference-def)")
        ref_lx, ref_ly, ref_ux, ref_uy = read_def(args.reference_def)["die"]
        share = die_w * die_h / ((ref_ux - ref_lx) * (ref_uy - ref_ly))
        notes.append(f"outline {100.0 * (1.0 - share):.2f}% smaller in area than {args.reference_def}")
        if share > OUTLINE_SHARE[level]:
            failures.append(f"outline: {die_w * die_h:.1f} um2 is {100.0 * share:.2f}% of the Rev A outline, "
                            f"at most {100.0 * OUTLINE_SHARE[level]:.0f}%")

    # Utilization
    cell_area, macros = area_of(design, sizes, classes, failures, placed=True)
    utilization = 100.0 * cell_area / core_area
    if level in UTILIZATION_TARGET:
        target = UTILIZATION_TARGET[level]
        start = utilization
        if args.start_def:
            # A final layout holds clock, repair and hold cells, so the starting
            # utilization is read from the floorplan.
            start_area, _ = area_of(read_def(args.start_def), sizes, classes, failures, placed=False)
            start = 100.0 * start_area / core_area
            notes.append(f"utilization {utilization:.1f}% final, {start:.1f}% at the start "
                         f"against a target of {target:.0f}%")
        else:
            notes.append(f"utilization {utilization:.1f}% against a starting target of {target:.0f}%")
        key = f"{level}:utilization"
        if start < target - 1.0:
            if key in known:
                notes.append(f"known miss {key}: {known[key]}")
            else:
                failures.append(f"utilization: {start:.1f}% is under the {target:.0f}% target")
        if not args.start_def and utilization > target + UTILIZATION_GROWTH:
            failures.append(f"utilization: {utilization:.1f}% leaves no room over the {target:.0f}% start")

    # Macros and keep-outs
    allowed = tcl_list(settings.get("floorplan(macro_orients)", "R0 MY MX R180"))
    halo = float(settings.get("floorplan(macro_halo)", "0"))
    for name, master, lx, ly, ux, uy, orient in macros:
        if DEF_ORIENT.get(orient) not in allowed:
            failures.append(f"macros: {name} is {DEF_ORIENT.get(orient)}, allowed {' '.join(allowed)}")
        if lx < core[0] - 1e-6 or ly < core[1] - 1e-6 or ux > core[2] + 1e-6 or uy > core[3] + 1e-6:
            failures.append(f"macros: {name} leaves the core")
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if a[2] < b[4] - 1e-6 and b[2] < a[4] - 1e-6 and a[3] < b[5] - 1e-6 and b[3] < a[5] - 1e-6:
                failures.append(f"macros: {a[0]} overlaps {b[0]}")
    if macros and halo > 0:
        intruders = 0
        for name, (master, x, y, orient) in design["components"].items():
            if classes.get(master) == "BLOCK" or x is None or master.startswith("TAPCELL"):
                continue
            w, h = sizes[master]
            for _, _, lx, ly, ux, uy, _ in macros:
                if x < ux + halo - 1e-6 and x + w > lx - halo + 1e-6 and y < uy + halo - 1e-6 and y + h > ly - halo + 1e-6:
                    intruders += 1
                    break
        if intruders:
            failures.append(f"keep-outs: {intruders} cells inside the {halo} um macro halo")
        notes.append(f"{len(macros)} macros, halo {halo} um")

    # Channels between facing macros
    gaps = channels(macros)
    for gap, first, second in gaps:
        if is_top:
            if PLAIN_CHANNEL_MAX + 1e-3 < gap < LINK_CHANNEL_MIN - ROW_HEIGHT:
                failures.append(f"channels: {gap:.3f} um between {first} and {second} is neither plain nor a link region")
        elif 1e-3 < gap < MACRO_CHANNEL_MIN:
            failures.append(f"channels: {gap:.3f} um between {first} and {second} is too narrow for pin access")
    if gaps:
        notes.append(f"macro channels {', '.join(f'{g:.3f}' for g in sorted({round(g[0], 3) for g in gaps}))} um")

    # Pins by edge and window
    groups = tcl_list(settings.get("pin_groups", ""))
    if not groups:
        failures.append("pins: the settings give no pin groups")
    script_ports = {}
    for group in groups:
        edge, start, end, ports = tcl_list(group)
        start, end = tcl_expr(start, die_w, die_h), tcl_expr(end, die_w, die_h)
        low, high = min(start, end) - 0.05, max(start, end) + 0.05
        names = []
        for item in tcl_list(ports):
            for pattern in tcl_list(item):
                if pattern.endswith("[*]"):
                    base = pattern[:-3]
                    found = [p for p in design["pins"] if re.fullmatch(re.escape(base) + r"\[\d+\]", p)]
                else:
                    found = [pattern] if pattern in design["pins"] else []
                if not found:
                    failures.append(f"pins: {pattern} matches no port")
                names += found
        misplaced = 0
        for name in names:
            pin = design["pins"][name]
            script_ports[name] = edge
            if pin["x"] is None:
                failures.append(f"pins: {name} is not placed")
                continue
            on_edge = {"left": abs(pin["x"] - die_lx) < 0.5, "right": abs(pin["x"] - die_ux) < 0.5,
                       "bottom": abs(pin["y"] - die_ly) < 0.5, "top": abs(pin["y"] - die_uy) < 0.5}[edge]
            along = pin["y"] if edge in ("left", "right") else pin["x"]
            if not on_edge or not low <= along <= high:
                misplaced += 1
        if misplaced:
            failures.append(f"pins: {misplaced} of {len(names)} pins off the {edge} edge from {start:.2f} to {end:.2f} um")
        else:
            notes.append(f"pins: {len(names)} on the {edge} edge from {start:.2f} to {end:.2f} um")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in script_ports:
            failures.append(f"pins: {name} belongs to no group")
    if is_top:
        limit = die_ly + SIDE_PIN_SHARE[revision] * die_h
        high_pins = [n for n, p in design["pins"].items() if p["y"] is not None and p["use"] == "SIGNAL"
                     and (abs(p["x"] - die_lx) < 0.5 or abs(p["x"] - die_ux) < 0.5) and p["y"] > limit]
        if high_pins:
            failures.append(f"pins: {len(high_pins)} west or east pins above {limit:.1f} um, first {high_pins[0]}")

    # Routing layers
    top = TOP_LAYER[level]
    if settings.get("floorplan(max_layer)") != top:
        failures.append(f"layers: the flow routes to {settings.get('floorplan(max_layer)')}, the plan to {top}")
    for name, pin in design["pins"].items():
        if pin["layer"] and layer_index(pin["layer"]) > layer_index(top):
            failures.append(f"layers: pin {name} on {pin['layer']} above {top}")
    above = [layer for layer in design["wire_layers"] if layer_index(layer) > layer_index(top)]
    if above:
        failures.append(f"layers: signal wires on {', '.join(sorted(above))} above {top}")
    if not is_top and settings.get("pdn(pin_layer)") != "M6":
        failures.append("layers: the partition's supply pins are not on M6")

    # Scan chains, traced from each scan_in through QN to SI, across buffers and inverters
    net_of, terms_of = {}, design["nets"]
    for net, terms in terms_of.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    components = design["components"]

    def next_stage(net):
        """Scan inputs and scan-out ports that a net reaches through buffers and inverters."""
        reached, frontier = [], [net]
        for _ in range(16):
            following = []
            for current in frontier:
                for inst, pin in terms_of.get(current, []):
                    if inst == "PIN":
                        if re.fullmatch(r"scan_out\[\d+\]", pin):
                            reached.append(("PIN", pin))
                        continue
                    master = components.get(inst, ("",))[0]
                    if pin == "SI":
                        reached.append((inst, pin))
                    elif classes.get(master) == "BLOCK" and re.fullmatch(r"scan_in\[\d+\]", pin):
                        reached.append((inst, pin))
                    elif pin == "A" and master.startswith(("BUF", "INV", "HB")):
                        output = net_of.get((inst, "Y"))
                        if output:
                            following.append(output)
            if not following:
                break
            frontier = following
        return reached

    scan_flops = {name for name, (master, *_rest) in components.items() if master.startswith("SDF")}
    chains, seen = 0, set()
    for port in sorted(p for p in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", p)):
        net = net_of.get(("PIN", port))
        length, blocks, end = 0, 0, None
        while net:
            reached = next_stage(net)
            flops = [term for term in reached if term[1] == "SI" or term[1].startswith("scan_in")]
            outputs = [term for term in reached if term[0] == "PIN"]
            if len(flops) > 1:
                failures.append(f"scan: net {net} feeds {len(flops)} scan inputs")
                break
            if outputs and not flops:
                end = outputs[0][1]
                break
            if not flops:
                break
            inst, pin = flops[0]
            if pin.startswith("scan_in"):
                # A hardened partition's own chain runs from this input to the output of the same index
                through = f"{inst}/{pin}"
                if through in seen:
                    failures.append(f"scan: {through} is in two chains")
                    break
                seen.add(through)
                blocks += 1
                net = net_of.get((inst, pin.replace("scan_in", "scan_out")))
                continue
            if inst in seen:
                failures.append(f"scan: {inst} is in two chains")
                break
            seen.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        if (length or blocks) and end:
            chains += 1
            through = f" and {blocks} partition chains" if blocks else ""
            notes.append(f"scan: {port} runs through {length} flops{through} to {end}")
        elif length or blocks:
            failures.append(f"scan: the chain from {port} ends after {length} flops without a scan output")
    missing = len(scan_flops - seen)
    if missing:
        failures.append(f"scan: {missing} scan flops are on no chain")
    if chains != SCAN_CHAINS[level]:
        failures.append(f"scan: {chains} chains, the plan has {SCAN_CHAINS[level]}")
    if settings.get("scan(chains)") != str(OWN_CHAINS):
        failures.append(f"scan: the settings ask for {settings.get('scan(chains)')} chains of the level's own")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(list(TOP_LAYER) + list(GRADE_OF)))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--known", help="known misses: one 'level:check reason' a line")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--start-def", help="the level's floorplan, for the starting utilization of a final DEF")
    parser.add_argument("--reference-def", help="the Rev A level's layout, for a Rev B outline")
    args = parser.parse_args()
    try:
        for path in [args.def_file, args.settings] + ([args.known] if args.known else []) + \
                ([args.start_def] if args.start_def else []) + ([args.reference_def] if args.reference_def else []):
            if not Path(path).is_file():
                raise Failure(f"missing file {path}")
        failures, notes = check(args)
    except Failure as error:
        print(f"check_floorplan: FAIL {error}")
        return 1
    except Exception as error:
        print(f"check_floorplan: FAIL {type(error).__name__}: {error}")
        return 1
    for note in notes:
        print(f"  {note}")
    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"check_floorplan {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Holds Rev B's layouts to Rev A's: the tile cell, its abstract and the block's pins."""

import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

# Pin shape corners under each DEF orientation, from an offset (dx, dy)
ORIENT = {
    "N": lambda dx, dy: (dx, dy), "S": lambda dx, dy: (-dx, -dy),
    "W": lambda dx, dy: (-dy, dx), "E": lambda dx, dy: (dy, -dx),
    "FN": lambda dx, dy: (-dx, dy), "FS": lambda dx, dy: (dx, -dy),
    "FW": lambda dx, dy: (dy, dx), "FE": lambda dx, dy: (-dy, -dx),
}


class TieError(Exception):
    pass


def read_pins(path):
    """Die area and signal pins of a DEF: name -> sorted list of (layer, (lx, ly, ux, uy)) in DEF units."""
    units, die, text = None, None, []
    with open(path) as handle:
        inside = False
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = tuple(int(value) for value in re.findall(r"-?\d+", line))
                elif re.match(r"^PINS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise TieError("%s: no complete PINS section" % path)
    if units is None or die is None or len(die) != 4:
        raise TieError("%s: no UNITS or rectangular DIEAREA" % path)

    pins = {}
    for entry in "".join(text).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            raise TieError("%s: unreadable pin entry %s" % (path, entry.strip()[:60]))
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        for port in re.split(r"\+\s+PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place or not layers or place.group(3) not in ORIENT:
                raise TieError("%s: pin %s has no placed shape" % (path, name.group(1)))
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in layers:
                lx, ly, ux, uy = (int(value) for value in corners)
                ax, ay = ORIENT[orient](lx, ly)
                bx, by = ORIENT[orient](ux, uy)
                shapes.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        pins[name.group(1).replace("\\", "")] = sorted(shapes)
    if not pins:
        raise TieError("%s: no signal pins" % path)
    return units, die, pins


def side_of(shapes, die):
    """Die edge that the pin's shapes touch."""
    lx, ly, ux, uy = die
    sides = set()
    for _, (plx, ply, pux, puy) in shapes:
        if plx <= lx:
            sides.add("west")
        if pux >= ux:
            sides.add("east")
        if ply <= ly:
            sides.add("south")
        if puy >= uy:
            sides.add("north")
    return sides.pop() if len(sides) == 1 else None


def shown(shapes, micron):
    return ", ".join("%s (%s)" % (layer, " ".join("%.3f" % (value / micron) for value in rect)) for layer, rect in shapes)


def check_pins(def_a, def_b):
    failures, notes = [], []
    units_a, die_a, pins_a = read_pins(def_a)
    units_b, die_b, pins_b = read_pins(def_b)
    if units_a != units_b:
        raise TieError("DEF units differ: %d and %d" % (units_a, units_b))
    micron = float(units_a)
    notes.append("die A %.3f x %.3f um, die B %.3f x %.3f um" % (
        (die_a[2] - die_a[0]) / micron, (die_a[3] - die_a[1]) / micron,
        (die_b[2] - die_b[0]) / micron, (die_b[3] - die_b[1]) / micron))

    for name in sorted(set(pins_a) ^ set(pins_b)):
        failures.append("pin %s is in %s only" % (name, "Rev A" if name in pins_a else "Rev B"))

    sides = {}
    for name in sorted(set(pins_a) & set(pins_b)):
        side_a, side_b = side_of(pins_a[name], die_a), side_of(pins_b[name], die_b)
        if side_a is None or side_b is None:
            failures.append("pin %s touches no single die edge (Rev A %s, Rev B %s)" % (name, side_a, side_b))
            continue
        if side_a != side_b:
            failures.append("pin %s is on the %s edge in Rev A and the %s edge in Rev B" % (name, side_a, side_b))
            continue
        sides.setdefault(side_a, []).append(name)

    # West, south and east pins keep their Rev A shapes
    for side in ("west", "south", "east"):
        moved = [name for name in sides.get(side, []) if pins_a[name] != pins_b[name]]
        for name in moved[:10]:
            failures.append("%s pin %s moved: Rev A %s, Rev B %s" % (
                side, name, shown(pins_a[name], micron), shown(pins_b[name], micron)))
        if len(moved) > 10:
            failures.append("%d more %s pins moved" % (len(moved) - 10, side))
        notes.append("%s: %d pins, %d at their Rev A place" % (side, len(sides.get(side, [])),
                                                              len(sides.get(side, [])) - len(moved)))

    # North pins follow the new edge in the Rev A order
    north = sides.get("north", [])
    if not north:
        failures.append("no north pins")

    def along(pins, name):
        return min(rect[0] for _, rect in pins[name]), name

    order_a = [name for _, name in sorted(along(pins_a, name) for name in north)]
    order_b = [name for _, name in sorted(along(pins_b, name) for name in north)]
    if order_a != order_b:
        first = next(index for index, (a, b) in enumerate(zip(order_a, order_b)) if a != b)
        failures.append("north pin order differs from place %d: Rev A %s, Rev B %s" % (first, order_a[first], order_b[first]))
    off_edge = [name for name in north if max(rect[3] for _, rect in pins_b[name]) != die_b[3]]
    if off_edge:
        failures.append("%d north pins off the Rev B north edge, first %s" % (len(off_edge), off_edge[0]))
    shifted = sum(1 for name in north if along(pins_a, name)[0] != along(pins_b, name)[0])
    notes.append("north: %d pins in the Rev A order, %d moved along the edge" % (len(north), shifted))
    return failures, notes


def check_abstract(lef, stamps):
    """Each top's record of its view inputs names the LEF's present content."""
    failures, notes = [], []
    digest = hashlib.sha256(Path(lef).read_bytes()).hexdigest()
    name = Path(lef).name
    for stamp in stamps:
        recorded = [line.split()[0] for line in Path(stamp).read_text().splitlines()
                    if len(line.split()) == 2 and Path(line.split()[1]).name == name]
        if len(recorded) != 1:
            raise TieError("%s names %s %d times" % (stamp, name, len(recorded)))
        if recorded[0] != digest:
            failures.append("%s records %s as %s..., the file is now %s..." % (stamp, name, recorded[0][:12], digest[:12]))
    notes.append("abstract %s %s... read by %d tops" % (name, digest[:12], len(stamps)))
    return failures, notes


def check_cell(gds_a, gds_b, cell_name):
    """XOR of the cell's flattened shapes, layer by layer."""
    import klayout.db as db

    failures, notes = [], []
    start = time.time()
    layouts = []
    for path in (gds_a, gds_b):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(cell_name):
            raise TieError("%s has no cell %s" % (path, cell_name))
        layouts.append(layout)
    cells = [layout.cell(cell_name) for layout in layouts]
    if cells[0].dbbox() != cells[1].dbbox():
        failures.append("%s spans %s in Rev A and %s in Rev B" % (cell_name, cells[0].dbbox(), cells[1].dbbox()))

    keys = set()
    for layout in layouts:
        keys.update((info.layer, info.datatype) for info in layout.layer_infos())
    filled = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout, cell in zip(layouts, cells):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        filled += not regions[0].is_empty()
        if not difference.is_empty():
            failures.append("%s differs on %d/%d: %d polygons of XOR, first at %s" % (
                cell_name, layer, datatype, difference.count(), difference.bbox().to_dtype(layouts[0].dbu)))
    if filled == 0:
        failures.append("%s holds no shapes" % cell_name)
    notes.append("%s: XOR over %d layers, %d of them drawn, %.0f s" % (cell_name, len(keys), filled, time.time() - start))
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def-a", required=True, help="Rev A top's final DEF")
    parser.add_argument("--def-b", required=True, help="Rev B top's final DEF")
    parser.add_argument("--gds-a", required=True)
    parser.add_argument("--gds-b", required=True)
    parser.add_argument("--cell", default="mrn_tile")
    parser.add_argument("--lef", required=True, help="the tile's abstract")
    parser.add_argument("--stamp", action="append", required=True, help="a top's record of its view inputs")
    args = parser.parse_args()

    failures, notes = [], []
    try:
        for path in [args.def_a, args.def_b, args.gds_a, args.gds_b, args.lef] + args.stamp:
            if not Path(path).is_file():
                raise TieError("missing file %s" % path)
        for check, inputs in ((check_pins, (args.def_a, args.def_b)),
                              (check_abstract, (args.lef, args.stamp)),
                              (check_cell, (args.gds_a, args.gds_b, args.cell))):
            found, said = check(*inputs)
            failures += found
            notes += said
    except Exception as error:
        print("revision tie: FAIL %s: %s" % (type(error).__name__, error))
        return 1
    for note in notes:
        print("  %s" % note)
    for failure in failures:
        print("  FAIL %s" % failure)
    print("revision tie: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Pin placement table of a level from its DEF: name, edge, layer, x and y in um."""

import argparse
import csv
import re
import sys

EDGE_ORDER = ("west", "south", "east", "north")
SUPPLY_USES = ("POWER", "GROUND")


class PinError(Exception):
    pass


def statements(lines):
    """Statements of the PINS section, each as its list of tokens."""
    tokens = []
    for line in lines:
        if line.startswith("END PINS"):
            if tokens:
                raise PinError("PINS section ends inside a pin")
            return
        for token in line.split():
            tokens.append(token)
            if token == ";":
                yield tokens
                tokens = []
    raise PinError("no END PINS")


def transform(rect, origin, orient):
    """A pin shape in die coordinates, from its offsets, origin and orientation."""
    (x1, y1), (x2, y2) = rect
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        raise PinError(f"orientation {orient}")
    corners = [turns[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def points(tokens, start):
    """Points written as ( x y ) from start, with * for a repeated value."""
    found = []
    index = start
    last = (0, 0)
    while index + 3 < len(tokens) and tokens[index] == "(":
        x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
        y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
        if tokens[index + 3] != ")":
            raise PinError("malformed point")
        last = (x, y)
        found.append(last)
        index += 4
    return found, index


def parse_pin(tokens):
    """Name, use and the placed shapes (layer, box in DEF units) of one pin."""
    if tokens[0] != "-":
        raise PinError(f"unexpected {' '.join(tokens[:4])}")
    name = tokens[1]
    use = "SIGNAL"
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "+" and following == "USE":
            use = tokens[index + 2]
            index += 3
        elif token == "+" and following == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
            index += 2
        elif token == "+" and following in ("LAYER", "POLYGON"):
            layer = tokens[index + 2]
            index += 3
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(tokens, index)
            if len(corners) < 2:
                raise PinError(f"{name}: shape without corners")
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            ports[-1]["shapes"].append((layer, ((min(xs), min(ys)), (max(xs), max(ys)))))
        elif token == "+" and following in ("FIXED", "PLACED", "COVER"):
            corners, index = points(tokens, index + 2)
            if len(corners) != 1:
                raise PinError(f"{name}: placement without a point")
            ports[-1]["place"] = (corners[0], tokens[index])
            index += 1
        elif token == "+" and following == "VIA":
            raise PinError(f"{name}: a via shape, which needs the LEF to size")
        else:
            index += 1

    shapes = []
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise PinError(f"{name}: shape without placement")
        for layer, rect in port["shapes"]:
            origin, orient = port["place"]
            shapes.append((layer, transform(rect, origin, orient)))
    return name, use, shapes


def edge_of(box, die):
    """The one die edge that a shape touches."""
    x1, y1, x2, y2 = box
    touched = [edge for edge, hit in (
        ("west", x1 <= die[0]),
        ("south", y1 <= die[1]),
        ("east", x2 >= die[2]),
        ("north", y2 >= die[3]),
    ) if hit]
    if len(touched) != 1:
        return None
    return touched[0]


def read_def(path):
    units = None
    die = None
    count = None
    rows = []
    supplies = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners, _ = points(line.split(), 1)
                if len(corners) != 2:
                    raise PinError("die area is not a rectangle")
                die = (*corners[0], *corners[1])
            elif line.startswith("PINS "):
                count = int(line.split()[1])
                if units is None or die is None:
                    raise PinError("PINS before UNITS or DIEAREA")
                for tokens in statements(handle):
                    name, use, shapes = parse_pin(tokens)
                    if use in SUPPLY_USES:
                        supplies.append(name)
                        continue
                    if not shapes:
                        raise PinError(f"{name}: not placed")
                    edges = {edge_of(box, die) for _, box in shapes}
                    if len(edges) != 1 or None in edges:
                        raise PinError(f"{name}: not on one edge of the die")
                    layers = sorted({layer for layer, _ in shapes})
                    x1 = min(box[0] for _, box in shapes)
                    y1 = min(box[1] for _, box in shapes)
                    x2 = max(box[2] for _, box in shapes)
                    y2 = max(box[3] for _, box in shapes)
                    rows.append({
                        "name": name,
                        "edge": edges.pop(),
                        "layer": " ".join(layers),
                        "x": (x1 + x2) / 2 / units,
                        "y": (y1 + y2) / 2 / units,
                    })
                break
    if count is None:
        raise PinError("no PINS section")
    if len(rows) + len(supplies) != count:
        raise PinError(f"PINS gives {count} pins, {len(rows) + len(supplies)} read")
    return rows, supplies


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows, supplies = read_def(args.def_file)
    except (PinError, ValueError, IndexError) as error:
        print(f"pin_table: {args.def_file}: {error}", file=sys.stderr)
        return 1

    # Along each edge from the south-west corner
    def key(row):
        along = row["y"] if row["edge"] in ("west", "east") else row["x"]
        return EDGE_ORDER.index(row["edge"]), along, natural(row["name"])

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "edge", "layer", "x_um", "y_um"])
        for row in sorted(rows, key=key):
            writer.writerow([row["name"], row["edge"], row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}"])

    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGE_ORDER}
    print(f"pin_table: {len(rows)} signal pins ({', '.join(f'{edge} {n}' for edge, n in counts.items())}); "
          f"supply pins {', '.join(supplies) or 'none'} are area pins, left to the LEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Pin order of a block from its DEF, one row a signal pin, as CSV."""
import argparse
import csv
import re
import sys

EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3}


def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        sys.exit(f"{path}: die area is not a rectangle")
                    die = numbers
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                current = {"name": words[1], "direction": None, "use": "SIGNAL",
                           "layers": [], "places": []}
                pins.append(current)
            if current is None:
                continue
            if "DIRECTION" in words:
                current["direction"] = words[words.index("DIRECTION") + 1]
            if "USE" in words:
                current["use"] = words[words.index("USE") + 1]
            shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if shape:
                current["layers"].append((shape.group(1), *map(int, shape.groups()[1:])))
            place = re.search(r"(?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                current["places"].append((int(place.group(1)), int(place.group(2)), place.group(3)))
    if units is None or die is None or not in_pins:
        sys.exit(f"{path}: no units, die area or PINS section")
    return units, die, pins


def centre(pin):
    # One port of one shape a signal pin; a pin placed otherwise stops the script
    if len(pin["layers"]) != 1 or len(pin["places"]) != 1:
        sys.exit(f"pin {pin['name']}: {len(pin['layers'])} shapes and {len(pin['places'])} places, not one of each")
    layer, x0, y0, x1, y1 = pin["layers"][0]
    x, y, orient = pin["places"][0]
    if orient not in ("N", "FN", "S", "FS"):
        sys.exit(f"pin {pin['name']}: orientation {orient} is not read")
    middle_x = (x0 + x1) / 2
    middle_y = (y0 + y1) / 2
    if orient in ("S", "FN"):
        middle_x = -middle_x
    if orient in ("S", "FS"):
        middle_y = -middle_y
    return layer, x + middle_x, y + middle_y


def edge_of(x, y, die):
    x_min, y_min, x_max, y_max = die
    gaps = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, x, y = centre(pin)
        rows.append([pin["name"], pin["direction"].lower(), edge_of(x, y, die), layer, x / units, y / units])
    if not rows:
        sys.exit(f"{args.def_file}: no signal pin")

    # Order along each edge: west to east on the south and north edges, south
    # to north on the west and east edges
    rows.sort(key=lambda row: (EDGE_ORDER[row[2]], row[4] if row[2] in ("south", "north") else row[5], row[0]))
    with open(args.csv_file, "w", newline="") as csv_file:
        writer = csv.writer(csv_file)
        writer.writerow(["pin", "direction", "edge", "order", "layer", "x_um", "y_um"])
        counts = {}
        for name, direction, edge, layer, x, y in rows:
            counts[edge] = counts.get(edge, 0) + 1
            writer.writerow([name, direction, edge, counts[edge], layer, f"{x:.4f}", f"{y:.4f}"])
    summary = ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in EDGE_ORDER)
    print(f"PINS {args.csv_file}: {len(rows)} signal pins ({summary})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Pins of the ECO revision against the base's, from pairs of pin-order CSVs."""
import csv
import re
import sys
from collections import defaultdict


def read(path):
    with open(path, newline="") as csv_file:
        return {row["pin"]: row for row in csv.DictReader(csv_file)}


def bus_summary(names):
    # cmd_data[0] .. cmd_data[127] reads as cmd_data[0:127]
    buses = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name] = None
    parts = []
    for bus in sorted(buses):
        bits = buses[bus]
        if bits is None:
            parts.append(bus)
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
            parts.append(f"{bus}[{min(bits)}:{max(bits)}]" if len(bits) > 1 else f"{bus}[{bits[0]}]")
        else:
            parts.append(f"{bus}[{len(bits)} bits]")
    return " ".join(parts)


def compare(base_path, eco_path):
    base = read(base_path)
    eco = read(eco_path)
    level = re.sub(r"_pins\.csv$", "", base_path.rsplit("/", 1)[-1])
    lines = []
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    moved = defaultdict(list)
    shifted = []
    changed_layer = []
    for name in sorted(set(base) & set(eco)):
        old, new = base[name], eco[name]
        if old["edge"] != new["edge"]:
            moved[(old["edge"], new["edge"])].append(name)
        elif (old["x_um"], old["y_um"]) != (new["x_um"], new["y_um"]):
            shifted.append(name)
        if old["layer"] != new["layer"]:
            changed_layer.append(name)
    lines.append(f"{level}: {len(base)} pins in the base, {len(eco)} in the ECO, "
                 f"{sum(len(names) for names in moved.values())} moved edge, "
                 f"{len(shifted)} moved along their edge, {len(changed_layer)} changed layer, "
                 f"{len(added)} added, {len(removed)} removed")
    for (old, new), names in sorted(moved.items()):
        lines.append(f"  {old} to {new}: {len(names)} pins: {bus_summary(names)}")
    if shifted:
        lines.append(f"  along the edge: {bus_summary(shifted)}")
    if added:
        lines.append(f"  added: {bus_summary(added)}")
    if removed:
        lines.append(f"  removed: {bus_summary(removed)}")
    return lines


def main():
    paths = sys.argv[1:]
    if not paths or len(paths) % 2:
        sys.exit("usage: pin_changes.py BASE_CSV ECO_CSV [BASE_CSV ECO_CSV ...]")
    for base_path, eco_path in zip(paths[::2], paths[1::2]):
        print("\n".join(compare(base_path, eco_path)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"END {name}")
    if start < 0 or end < 0:
        sys.exit(f"CLOCK CELLS FAIL no {name} section in {path}")
    return text[start:end]


def read_def(path):
    text = open(path).read()
    places = {}
    for entry in section(text, "COMPONENTS", path).split(";")[1:]:
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if head and place:
            places[head.group(1)] = (head.group(2), int(place.group(2)), int(place.group(3)), place.group(4))
    nets = {}
    for entry in section(text, "NETS", path).split(";")[1:]:
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or "USE CLOCK" not in entry:
            continue
        nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    if not places or not nets:
        sys.exit(f"CLOCK CELLS FAIL no components or clock nets in {path}")
    return places, nets


# Sinks are register and partition clock pins; every other instance on a
# clock net belongs to the tree.
def is_sink(places, inst, pin):
    master = places.get(inst, ("",))[0]
    return inst == "PIN" or (pin == "CLK" and not master.startswith("ICG")) or master.startswith(("qrx_pipe", "fake"))


def tree(path):
    places, nets = read_def(path)
    cells = {}
    links = {}
    sinks = {}
    for net, pins in nets.items():
        tree_pins = sorted((inst, pin) for inst, pin in pins if not is_sink(places, inst, pin))
        for inst, _ in tree_pins:
            if inst not in places:
                sys.exit(f"CLOCK CELLS FAIL {inst} on clock net {net} has no place in {path}")
            cells[inst] = places[inst]
        links[net] = tree_pins
        sinks[net] = sorted(inst for inst, pin in pins if is_sink(places, inst, pin))
    return cells, links, sinks


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--level", required=True)
args = parser.parse_args()

base_cells, base_links, base_sinks = tree(args.base)
eco_cells, eco_links, eco_sinks = tree(args.eco)
faults = []
for name in sorted(set(base_cells) | set(eco_cells)):
    if base_cells.get(name) != eco_cells.get(name):
        faults.append(f"cell {name}: {base_cells.get(name)} in the base, {eco_cells.get(name)} in the ECO")
for net in sorted(set(base_links) | set(eco_links)):
    if base_links.get(net) != eco_links.get(net):
        faults.append(f"net {net}: tree pins differ")
moved = [net for net in base_sinks if net in eco_sinks and base_sinks[net] != eco_sinks[net]]
masters = sorted({cell[0] for cell in base_cells.values()})
for fault in faults[:20]:
    print(f"  {fault}")
verdict = "FAIL" if faults else "PASS"
print(f"CLOCK CELLS {verdict} {args.level}: {len(base_cells)} tree cells in the base, {len(eco_cells)} in the ECO, "
      f"{len(faults)} differing in master, place or tree nets; {len(base_links)} and {len(eco_links)} clock nets; "
      f"{len(moved)} nets with other register sinks ({', '.join(moved[:12])}{' ...' if len(moved) > 12 else ''}); "
      f"masters {' '.join(masters)}")
sys.exit(1 if faults else 0)

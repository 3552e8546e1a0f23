#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"ECO CHANGES FAIL no COMPONENTS section in {path}")
    cells = {}
    for entry in text[start:end].split(";")[1:]:
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not head or not place:
            sys.exit(f"ECO CHANGES FAIL unread component in {path}: {entry.strip()[:80]}")
        cells[head.group(1)] = (head.group(2), place.group(2), place.group(3), place.group(4))
    if not cells:
        sys.exit(f"ECO CHANGES FAIL no component in {path}")
    return cells


def logic(cells):
    return {name: cell for name, cell in cells.items() if not cell[0].startswith(PHYSICAL)}


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--limit-pct", type=float, required=True, help="added and moved cells, in percent of the base's")
parser.add_argument("--level", required=True)
args = parser.parse_args()

base = logic(components(args.base))
eco = logic(components(args.eco))
added = [name for name in eco if name not in base]
removed = [name for name in base if name not in eco]
kept = [name for name in eco if name in base]
moved = [name for name in kept if eco[name][1:] != base[name][1:]]
resized = [name for name in kept if eco[name][0] != base[name][0]]
share = 100.0 * (len(added) + len(moved)) / len(base)
verdict = "PASS" if share <= args.limit_pct else "FAIL"
print(f"ECO CHANGES {verdict} {args.level}: {len(base)} base cells, {len(added)} added, {len(moved)} moved "
      f"({share:.2f}% of the base, at most {args.limit_pct}%), {len(removed)} removed, {len(resized)} resized")
sys.exit(0 if verdict == "PASS" else 1)

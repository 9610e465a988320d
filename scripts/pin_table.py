#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_table.py  Signal pins of a DEF by port group and edge
# ------------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"pin_table: FAIL {message}")
    sys.exit(1)


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            fail(f"pin {name.group(1)} has no layer or place")
        pins.append((name.group(1).replace("\\", ""), layer.group(1),
                     int(place.group(1)) / scale, int(place.group(2)) / scale))
    return box, pins


def edge(box, x, y):
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    box, pins = read_pins(args.def_file)
    if not pins:
        fail(f"{args.def_file} has no signal pin")
    groups = defaultdict(list)
    for name, layer, x, y in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        side = edge(box, x, y)
        along = y if side in ("west", "east") else x
        groups[(side, base, layer)].append(along)

    rows = []
    for (side, base, layer), places in groups.items():
        rows.append((side, min(places), base, layer, len(places), max(places)))
    order = {"west": 0, "east": 1, "north": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))

    print(f"Die {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, {len(pins)} signal pins. "
          "Places run along the edge: y on the west and east edges, x on the north and south edges.")
    print()
    header = ("Edge", "Port", "Layer", "Pins", "From (um)", "To (um)")
    widths = [5, 16, 6, 4, 9, 9]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{text:<{width}}" for text, width in zip(header, widths)))
    print(rule)
    for side, first, base, layer, count, last in rows:
        cells = (side, f"``{base}``", layer, str(count), f"{first:.2f}", f"{last:.2f}")
        print("  ".join(f"{text:<{width}}" if index < 3 else f"{text:>{width}}"
                        for index, (text, width) in enumerate(zip(cells, widths))))
    print(rule)


if __name__ == "__main__":
    main()

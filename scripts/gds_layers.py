#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_layers.py  Layers on which two GDS files differ
# ------------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_names(path):
    names = {}
    if path:
        text = Path(path).read_text()
        for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
            names.setdefault(source, name)
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"gds_layers: FAIL {path} has no cell {top_name}")
    return layout, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--names", help="KLayout layer properties with the kit's layer names")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = layer_names(args.names)
    base, base_top = read(args.base, args.top)
    eco, eco_top = read(args.eco, args.top)

    # Both layouts are compared in one deep store, so that the cells they
    # share are compared once and not flattened
    store = db.DeepShapeStore()
    store.threads = args.threads
    keys = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()})
    rows = []
    for layer, datatype in keys:
        regions = []
        for layout, top in ((base, base_top), (eco, eco_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        count = difference.count()
        name = names.get(f"{layer}/{datatype}", "")
        rows.append((f"{layer}/{datatype}", name, count, area))
        print(f"{layer}/{datatype} {name}: {count} polygons, {area:.3f} um2 differ", flush=True)

    differ = [row for row in rows if row[2]]
    width = max([len(row[1]) for row in rows] + [5])
    lines = [f"{'layer':<8} {'name':<{width}} {'polygons':>9} {'area_um2':>12}"]
    for source, name, count, area in rows:
        lines.append(f"{source:<8} {name:<{width}} {count:>9} {area:>12.3f}")
    lines.append("")
    lines.append("differ: " + (" ".join(f"{row[0]}({row[1]})" for row in differ) if differ else "none"))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"gds_layers: {len(differ)} of {len(rows)} layers differ, table {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

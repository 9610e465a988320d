#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# tap_feed.py  Feed points of the IR run against the six taps
# ------------------------------------------------------------------------------
import argparse
import os
import sys
import tomllib

from layout_files import CheckError, core_box, read_def, read_lef

FRACTIONS = (1 / 6, 1 / 2, 5 / 6)


def read_sources(path, seen=None):
    seen = seen or set()
    if path in seen:
        return {}
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read configuration {path}: {error}")
    sources = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        sources.update(read_sources(include, seen))
    sources.update(config.get("power", {}).get("sources", {}))
    return sources


def pin_points(layout, net):
    # The run feeds a net over its block pins on their highest layer
    ports = [port for pin in layout["pins"].values() if pin["net"] == net for port in pin["ports"]]
    if not ports:
        return []
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top = max((port["layer"] for port in ports), key=lambda layer: order.index(layer) if layer in order else -1)
    return [[top, (port["box"][0] + port["box"][2]) / 2, (port["box"][1] + port["box"][3]) / 2, port["box"]]
            for port in ports if port["layer"] == top]


def trunk_under(layout, net, layer, x, y, core):
    height = core[3] - core[1]
    for wire in layout["special"].get(net, []):
        (x0, y0), (x1, y1) = wire["from"], wire["to"]
        if wire["layer"] != layer or x0 != x1:
            continue
        if abs(x - x0) <= wire["width"] / 2 and min(y0, y1) <= y <= max(y0, y1) and abs(y1 - y0) >= 0.95 * height:
            return wire
    return None


def check_net(layout, net, points, core, args):
    faults = []
    die = layout["die"]
    width = core[2] - core[0]
    print(f"{net}: {len(points)} feed points")
    print(f"  {'layer':<10} {'x um':>8} {'y um':>8}  {'edge':<6} {'x / W':>6}  trunk")
    places = []
    for layer, x, y, *_ in points:
        edge = "north" if y >= die[3] - args.edge else "south" if y <= die[1] + args.edge else "inside"
        share = (x - core[0]) / width
        trunk = trunk_under(layout, net, layer, x, y, core)
        print(f"  {layer:<10} {x:>8.2f} {y:>8.2f}  {edge:<6} {share:>6.3f}  "
              f"{'%.2f um wide, full height' % trunk['width'] if trunk else 'none'}")
        if layer != args.layer:
            faults.append(f"{net} point ({x:.1f}, {y:.1f}) is on {layer}, not {args.layer}")
        if not trunk:
            faults.append(f"{net} point ({x:.1f}, {y:.1f}) is on no full-height {args.layer} trunk of {net}")
        nearest = min(range(3), key=lambda index: abs(share - FRACTIONS[index]))
        if abs(share - FRACTIONS[nearest]) > args.tolerance:
            faults.append(f"{net} point ({x:.1f}, {y:.1f}) at {share:.3f} W is near none of W/6, W/2, 5W/6")
        places.append((edge, nearest))
    if len(points) != 6:
        faults.append(f"{net} has {len(points)} feed points, not 6")
    for edge in ("north", "south"):
        found = sorted(nearest for side, nearest in places if side == edge)
        if found != [0, 1, 2]:
            names = ", ".join(("W/6", "W/2", "5W/6")[index] for index in found) or "none"
            faults.append(f"{net} {edge} edge has feed points at {names}, not one each at W/6, W/2 and 5W/6")
    if any(side == "inside" for side, _ in places):
        faults.append(f"{net} has feed points away from the north and south edges")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check that each rail is fed at six taps on the north and south edges.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--net", action="append", default=None)
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--tolerance", type=float, default=0.02, help="of the core width")
    parser.add_argument("--edge", type=float, default=25.0, help="um from the die edge")
    args = parser.parse_args()
    nets = args.net or ["VDD", "VSS"]

    try:
        lef = read_lef(args.lef)
        layout = read_def(args.def_file, ("PINS", "SPECIALNETS"))
        core = core_box(layout, lef["sites"])
        sources = read_sources(args.config)
    except CheckError as error:
        print(f"tap_feed: FAIL {error}")
        return 1

    print(f"read   {args.def_file}: die {layout['die'][2]:.2f} x {layout['die'][3]:.2f} um, "
          f"core width {core[2] - core[0]:.2f} um")
    faults = []
    for net in nets:
        if net in sources:
            points = sources[net]
            print(f"read   {os.path.basename(args.config)} [power] sources.{net}")
        else:
            points = pin_points(layout, net)
            print(f"read   {net} block pins of the DEF: {os.path.basename(args.config)} has no [power] sources.{net}, "
                  "so the IR run feeds the net over its pins")
        try:
            points = [[str(point[0]), float(point[1]), float(point[2])] + point[3:] for point in points]
        except (TypeError, ValueError):
            print(f"tap_feed: FAIL {net} sources are not [layer, x, y] triples")
            return 1
        faults += check_net(layout, net, points, core, args)

    for fault in faults:
        print(f"tap_feed: FAIL {fault}")
    if faults:
        return 1
    print(f"tap_feed: PASS {', '.join(nets)} each fed at 6 {args.layer} taps on full-height trunks")
    return 0


if __name__ == "__main__":
    sys.exit(main())

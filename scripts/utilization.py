#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# utilization.py  Core utilization of the scan netlist and final layout
# ------------------------------------------------------------------------------
import argparse
import re
import sys

from layout_files import CheckError, core_box, read_def, read_lef

# Names that placement repair, the clock tree and hold repair give their cells.
# Synthesis names its cells _N_ or after their hierarchy.
REPAIR_NAME = re.compile(r"^(?:(?:rebuffer|split|hold|fanout|load_slew|max_cap|max_length|wire|remap|input|output"
                         r"|place|clkload|delaybuf)\d+|clkbuf_)")


def utilization(path, lef, placed):
    layout = read_def(path, ("COMPONENTS",))
    x0, y0, x1, y1 = core_box(layout, lef["sites"])
    core = (x1 - x0) * (y1 - y0)
    area = {"cells": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {"cells": 0, "macros": 0, "fill": 0}
    repair = []
    for name, component in layout["components"].items():
        master = lef["macros"].get(component["master"])
        if not master or not master["size"]:
            raise CheckError(f"{path}: no LEF size for {component['master']} ({name})")
        if placed and component["status"] == "UNPLACED":
            raise CheckError(f"{path}: {name} is not placed")
        kind = master["class"] or ""
        group = "macros" if kind.startswith("BLOCK") else "fill" if kind == "CORE SPACER" else "cells"
        area[group] += master["size"][0] * master["size"][1]
        counts[group] += 1
        if group == "cells" and REPAIR_NAME.match(name):
            repair.append(name)
    return {"core": core, "area": area, "counts": counts, "repair": sorted(repair),
            "utilization": (area["cells"] + area["macros"]) / core}


def main():
    parser = argparse.ArgumentParser(description="Utilization of the scan netlist and of the final layout.")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", required=True, help="DEF of the scan netlist before the clock tree and repair")
    parser.add_argument("--end", help="final DEF")
    parser.add_argument("--target", type=float, default=0.53)
    parser.add_argument("--tolerance", type=float, default=0.005)
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        results = [("start", args.start, utilization(args.start, lef, placed=False))]
        if args.end:
            results.append(("end", args.end, utilization(args.end, lef, placed=True)))
    except CheckError as error:
        print(f"utilization: FAIL {error}")
        return 1

    print(f"{'stage':<6} {'core um2':>12} {'cells um2':>12} {'cells':>7} {'macros um2':>12} {'fill um2':>10} {'util':>7}  file")
    for stage, path, result in results:
        area, counts = result["area"], result["counts"]
        print(f"{stage:<6} {result['core']:>12.0f} {area['cells']:>12.0f} {counts['cells']:>7} {area['macros']:>12.0f} "
              f"{area['fill']:>10.0f} {100 * result['utilization']:>6.2f}%  {path}")
    if not args.end:
        print("not read: no final DEF given, so the end utilization is not measured")

    # A start DEF with repair cells comes from a later stage than the one defined
    start = results[0][2]
    if start["repair"]:
        count = len(start["repair"])
        print(f"utilization: FAIL the start DEF holds {count} cell{'s' if count > 1 else ''} of repair or the clock "
              f"tree (such as {start['repair'][0]}), so it is not the scan netlist before repair")
        return 1
    figure = start["utilization"]
    if abs(figure - args.target) > args.tolerance:
        print(f"utilization: FAIL start {100 * figure:.2f}%, target {100 * args.target:.0f}% "
              f"+/- {100 * args.tolerance:.1f} point")
        return 1
    print(f"utilization: PASS start {100 * figure:.2f}% (target {100 * args.target:.0f}% "
          f"+/- {100 * args.tolerance:.1f} point)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

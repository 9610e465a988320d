#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# utilization.py  Core utilization of the placed and final layouts
# ------------------------------------------------------------------------------
import argparse
import sys

from layout_files import CheckError, core_box, read_def, read_lef


def utilization(path, lef):
    layout = read_def(path, ("COMPONENTS",))
    x0, y0, x1, y1 = core_box(layout, lef["sites"])
    core = (x1 - x0) * (y1 - y0)
    area = {"cells": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {"cells": 0, "macros": 0, "fill": 0}
    for name, component in layout["components"].items():
        master = lef["macros"].get(component["master"])
        if not master or not master["size"]:
            raise CheckError(f"{path}: no LEF size for {component['master']} ({name})")
        if component["status"] == "UNPLACED":
            raise CheckError(f"{path}: {name} is not placed")
        kind = master["class"] or ""
        group = "macros" if kind.startswith("BLOCK") else "fill" if kind == "CORE SPACER" else "cells"
        area[group] += master["size"][0] * master["size"][1]
        counts[group] += 1
    return {"core": core, "area": area, "counts": counts,
            "utilization": (area["cells"] + area["macros"]) / core}


def main():
    parser = argparse.ArgumentParser(description="Utilization at the start and at the end of the layout.")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", required=True, help="placed DEF")
    parser.add_argument("--end", help="final DEF")
    parser.add_argument("--target", type=float, default=0.53)
    parser.add_argument("--tolerance", type=float, default=0.03)
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        results = [("start", args.start, utilization(args.start, lef))]
        if args.end:
            results.append(("end", args.end, utilization(args.end, lef)))
    except CheckError as error:
        print(f"utilization: FAIL {error}")
        return 1

    print(f"{'stage':<6} {'core um2':>12} {'cells um2':>12} {'cells':>7} {'macros um2':>12} {'fill um2':>10} {'util':>7}  file")
    for stage, path, result in results:
        area, counts = result["area"], result["counts"]
        print(f"{stage:<6} {result['core']:>12.0f} {area['cells']:>12.0f} {counts['cells']:>7} {area['macros']:>12.0f} "
              f"{area['fill']:>10.0f} {100 * result['utilization']:>6.1f}%  {path}")
    if not args.end:
        print("not read: no final DEF given, so the end utilization is not measured")

    start = results[0][2]["utilization"]
    if abs(start - args.target) > args.tolerance:
        print(f"utilization: FAIL start {100 * start:.1f}%, target {100 * args.target:.0f}% "
              f"+/- {100 * args.tolerance:.0f} points")
        return 1
    print(f"utilization: PASS start {100 * start:.1f}% (target {100 * args.target:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

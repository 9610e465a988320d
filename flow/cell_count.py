#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_count.py  Cell counts of gate netlists
# ------------------------------------------------------------------------------
import argparse
import collections
import sys

from design import FlowError, read_netlist, read_settings


def main():
    parser = argparse.ArgumentParser(description="Cells of netlists, buffers, ties and macros apart")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--label", action="append", default=[])
    args = parser.parse_args()
    if args.label and len(args.label) != len(args.netlist):
        raise FlowError("give one --label for each --netlist")

    settings = read_settings(args.settings)
    labels = args.label or [""] * len(args.netlist)
    print(f"{'netlist':>8} {'cells':>8} {'buffers':>8} {'ties':>6} {'macros':>6} {'logic':>8} {'flops':>7}")
    for label, path in zip(labels, args.netlist):
        _, instances = read_netlist(path, settings["design"])
        kinds = collections.Counter()
        for name, master in instances:
            if master == settings["macro_master"]:
                kinds["macros"] += 1
            elif master.startswith("sg13g2_buf_"):
                kinds["buffers"] += 1
            elif master.startswith("sg13g2_tie"):
                kinds["ties"] += 1
            else:
                kinds["logic"] += 1
                if "dfrbp" in master:
                    kinds["flops"] += 1
        print(f"{label:>8} {len(instances):>8} {kinds['buffers']:>8} {kinds['ties']:>6} {kinds['macros']:>6} "
              f"{kinds['logic']:>8} {kinds['flops']:>7}")


if __name__ == "__main__":
    try:
        main()
    except FlowError as error:
        print(f"cell_count.py: {error}", file=sys.stderr)
        sys.exit(1)

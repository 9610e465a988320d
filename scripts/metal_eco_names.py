#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_eco_names.py  Moved registers under their spare's name
# ------------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--moved", required=True, help="lines 'moved CELL SPARE' of the metal stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    moves = [line.split()[1:] for line in Path(args.moved).read_text().splitlines() if line.startswith("moved ")]
    for cell, spare in moves:
        # An escaped name ends at the first space
        escaped = "\\" + cell + " " if re.search(r"[^\w$]", cell) else cell + " "
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(escaped) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match[1] + spare + " " + match[2], text)
        if count != 1:
            print(f"metal_eco_names: FAIL {cell} is an instance {count} times in {args.netlist}, not once")
            return 1
        if re.search(r"^\s*\w+\s+" + re.escape(spare) + r"\s*\(", text, re.M) is None:
            print(f"metal_eco_names: FAIL {spare} was not written")
            return 1
        print(f"metal_eco_names: {cell} is {spare}")
    Path(args.out).write_text(text)
    print(f"metal_eco_names: PASS {len(moves)} registers renamed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

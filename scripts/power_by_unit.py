#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_by_unit.py  Sign-off instance power summed by unit and kind
# ------------------------------------------------------------------------------
import argparse
import csv
import json
import re
import sys
from collections import defaultdict

# Cells that the layout adds at the top, by name
KINDS = [
    ("clock tree", r"^(clkbuf|clkload|collar_read_clock|macro_clock|gate_split|divider_delay)"),
    ("hold cells", r"^hold\d"),
    ("repair buffers", r"^(rebuffer|fanout|max_length|load_slew|max_cap|remap|split)"),
    ("port buffers", r"^(input|output)\d"),
    ("fill, decap and diodes", r"^(FILLER|DECAP|ANTENNA|TAP|PHY)"),
]

# Units whose instances repeat
UNITS = [
    ("lanes", r"^g_lane\[\d+\]\.u_lane$"),
    ("MBIST collars", r"^u_collar_[a-z]+_\d+$"),
    ("macros", r"^u_(cur|win|nv)_\d+$"),
]


def fail(message):
    print(f"power_by_unit: FAIL {message}")
    sys.exit(1)


def group(name):
    if "/" in name:
        unit = name.split("/")[0]
        for label, pattern in UNITS:
            if re.match(pattern, unit):
                return label
        return unit
    for label, pattern in KINDS:
        if re.match(pattern, name):
            return label
    return "logic without a unit name"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True,
                        help="sign-off's power/instances.tsv, or the layout timer's JSON report of instances")
    args = parser.parse_args()

    rows = []
    with open(args.instances) as source:
        if args.instances.endswith(".json"):
            for entry in json.load(source):
                rows.append((entry.get("name", "").replace("\\", ""), entry.get("total")))
        else:
            reader = csv.DictReader(source, delimiter="\t")
            if not reader.fieldnames or "total_w" not in reader.fieldnames:
                fail(f"{args.instances} has no total_w column")
            rows = [(row["instance"], row["total_w"]) for row in reader]

    totals = defaultdict(float)
    counts = defaultdict(int)
    for name, value in rows:
        try:
            power = float(value)
        except (TypeError, ValueError):
            fail(f"unreadable power of {name}")
        key = group(name)
        totals[key] += power
        counts[key] += 1
    if not totals:
        fail(f"{args.instances} has no instance")

    whole = sum(totals.values())
    print(f"Instance power from {args.instances}. Synthesis keeps a unit's name on its registers,")
    print("clock gates and macros only, so its combinational cells are counted together.")
    print()
    print(f"{'group':<28} {'cells':>8} {'mW':>9} {'share':>7}")
    for key in sorted(totals, key=lambda item: -totals[item]):
        print(f"{key:<28} {counts[key]:>8} {1000 * totals[key]:>9.2f} {100 * totals[key] / whole:>6.1f}%")
    print(f"{'total':<28} {sum(counts.values()):>8} {1000 * whole:>9.2f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_by_unit.py  Instance power summed by unit and kind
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
    ("spare cells", r"^spare_\d+_\d+_"),
]

# Units whose instances repeat
UNITS = [
    ("lanes", r"^g_lane\[\d+\]\.u_lane$"),
    ("MBIST collars", r"^u_collar_[a-z]+_\d+$"),
    ("macros", r"^u_(cur|win|nv)_\d+$"),
]

# Macro instances, which no group list names
MACRO = r"^u_(cur|win|nv)_\d+/u_macro$"
KIND_ORDER = ["sequential", "macro", "clock", "combinational"]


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


def read_instances(path):
    rows = []
    with open(path) as source:
        if path.endswith(".json"):
            # The timer escapes brackets and slashes in names, which JSON
            # does not allow, and no name holds a real backslash
            entries = json.loads(source.read().replace("\\", ""))
            rows = [(entry.get("name", ""), entry.get("total")) for entry in entries]
        else:
            reader = csv.DictReader(source, delimiter="\t")
            if not reader.fieldnames or "total_w" not in reader.fieldnames:
                fail(f"{path} has no total_w column")
            rows = [(row["instance"], row["total_w"]) for row in reader]
    powers = []
    for name, value in rows:
        try:
            powers.append((name, float(value)))
        except (TypeError, ValueError):
            fail(f"unreadable power of {name} in {path}")
    if not powers:
        fail(f"{path} has no instance")
    return powers


def read_groups(path):
    """Lines 'GROUP sequential NAME' and 'GROUP clock NAME', as sign-off's clock run prints them."""
    groups = {}
    with open(path) as source:
        for line in source:
            words = line.rstrip("\n").split(" ", 2)
            if len(words) == 3 and words[0] == "GROUP":
                groups[words[2]] = words[1]
    if not groups:
        fail(f"{path} has no GROUP line")
    return groups


def kind(name, groups):
    if re.match(MACRO, name):
        return "macro"
    return groups.get(name, "combinational")


def summed(powers, key):
    totals = defaultdict(float)
    counts = defaultdict(int)
    for name, power in powers:
        label = key(name)
        totals[label] += power
        counts[label] += 1
    return totals, counts


def table(title, totals, counts, order, reference=None, limit=20.0):
    whole = sum(totals.values())
    if reference is None:
        print(f"{title:<28} {'cells':>8} {'mW':>9} {'share':>7}")
        for key in order:
            print(f"{key:<28} {counts[key]:>8} {1000 * totals[key]:>9.2f} {100 * totals[key] / whole:>6.1f}%")
        print(f"{'total':<28} {sum(counts.values()):>8} {1000 * whole:>9.2f}")
        print()
        return

    other, other_counts = reference
    print(f"{title:<28} {'cells':>8} {'mW':>9} {'ref cells':>10} {'ref mW':>9} {'diff':>8}")
    for key in order:
        if other[key] > 0:
            change = 100 * (totals[key] - other[key]) / other[key]
            note = f"{change:>+7.1f}%" + ("*" if abs(change) > limit else "")
        else:
            note = f"{'new':>8}"
        print(f"{key:<28} {counts[key]:>8} {1000 * totals[key]:>9.2f} {other_counts[key]:>10} "
              f"{1000 * other[key]:>9.2f} {note}")
    rest = sum(other.values())
    print(f"{'total':<28} {sum(counts.values()):>8} {1000 * whole:>9.2f} {sum(other_counts.values()):>10} "
          f"{1000 * rest:>9.2f} {100 * (whole - rest) / rest:>+7.1f}%")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True,
                        help="sign-off's power/instances.tsv, or the timer's JSON report of instances")
    parser.add_argument("--groups",
                        help="GROUP lines naming the sequential and clock cells of --instances")
    parser.add_argument("--reference",
                        help="instance power to compare with, such as sign-off's instances.tsv of a release")
    parser.add_argument("--reference-groups",
                        help="GROUP lines of the reference, such as sign-off's power/clocks.log")
    parser.add_argument("--limit", type=float, default=20.0,
                        help="difference in percent beyond which a line is marked")
    args = parser.parse_args()
    if bool(args.groups) != bool(args.reference_groups) and args.reference:
        fail("--groups and --reference-groups go together")

    powers = read_instances(args.instances)
    other = read_instances(args.reference) if args.reference else None

    print(f"Instance power from {args.instances}. Synthesis keeps a unit's name on its registers,")
    print("clock gates and macros only, so its combinational cells are counted together.")
    if other:
        print(f"Reference: {args.reference}. Lines marked * differ by more than {args.limit:g}%.")
    print()

    if args.groups:
        groups = read_groups(args.groups)
        totals, counts = summed(powers, lambda name: kind(name, groups))
        reference = None
        if other:
            reference_groups = read_groups(args.reference_groups)
            reference = summed(other, lambda name: kind(name, reference_groups))
        table("kind", totals, counts, KIND_ORDER, reference, args.limit)

    totals, counts = summed(powers, group)
    reference = summed(other, group) if other else None
    keys = set(totals) | (set(reference[0]) if reference else set())
    largest = {key: max(totals[key], reference[0][key] if reference else 0.0) for key in keys}
    order = sorted(keys, key=lambda key: -largest[key])
    table("group", totals, counts, order, reference, args.limit)


if __name__ == "__main__":
    main()

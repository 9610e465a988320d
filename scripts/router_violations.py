#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# router_violations.py  Router DRC markers sorted by cause
# ------------------------------------------------------------------------------
import argparse
import collections
import re
import sys

SUPPLIES = ("VDD", "VSS")
NUMBER = r"\s*(-?[\d.]+)\s*"
TYPE_LINE = re.compile(r"violation type:\s*(.+?)\s*$")
SOURCES_LINE = re.compile(r"srcs:\s*(.*?)\s*$")
BOX_LINE = re.compile(rf"bbox\s*=\s*\({NUMBER},{NUMBER}\)\s*-\s*\({NUMBER},{NUMBER}\)\s*on Layer\s+(\S+)\s*$")

# A keep-out of the trunk ECO stands only while the trunks are routed, so a
# marker inside one concerns no drawn shape
CLASS_SUPPLY = "supply at keep-out"
CLASS_SIGNAL = "signal at keep-out"
CLASS_OTHER = "other"


class ReportError(Exception):
    pass


def read_report(path):
    markers = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")

    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = TYPE_LINE.search(line)
        if match:
            markers.append({"rule": match[1], "line": number})
            continue
        if not markers:
            raise ReportError(f"{path}:{number}: line before the first marker: {line.strip()}")
        marker = markers[-1]
        match = SOURCES_LINE.search(line)
        if match and "sources" not in marker:
            marker["sources"] = match[1].split()
            continue
        match = BOX_LINE.search(line)
        if match and "box" not in marker:
            try:
                marker["box"] = tuple(float(value) for value in match.groups()[:4])
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed box: {line.strip()}")
            marker["layer"] = match[5]
            continue
        raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")

    for marker in markers:
        if "sources" not in marker or "box" not in marker:
            raise ReportError(f"{path}:{marker['line']}: marker without sources or box")
    return markers


def read_keepouts(path):
    keepouts = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")

    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] == "net":
            continue
        if fields[0] != "keepout" or len(fields) != 6:
            raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")
        try:
            box = tuple(float(value) for value in fields[2:])
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")
        keepouts.append((fields[1], box))
    return keepouts


def inside(box, outer, slack=0.001):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def classify(marker, keepouts, supplies):
    # A macro's obstruction is reported as bare as a keep-out, so one that a
    # keep-out covers passes here. The saved database, checked without
    # keep-outs, must have no marker at all.
    sources = marker["sources"]
    nets = [source[len("net:"):] for source in sources if source.startswith("net:")]
    bare = [source for source in sources if source == "obstruction:"]
    holders = [number for number, (layer, box) in enumerate(keepouts)
               if layer == marker["layer"] and inside(marker["box"], box)]
    holders.sort(key=lambda number: area(keepouts[number][1]))
    if len(sources) != 2 or len(nets) != 1 or len(bare) != 1 or not holders:
        return CLASS_OTHER, holders
    if nets[0] in supplies:
        return CLASS_SUPPLY, holders
    return CLASS_SIGNAL, holders


def box_text(box):
    return "({:.3f}, {:.3f}) - ({:.3f}, {:.3f})".format(*box)


def main():
    parser = argparse.ArgumentParser(description="Sort the markers of a router DRC report by cause")
    parser.add_argument("--report", required=True, help="report of the router's DRC check")
    parser.add_argument("--keepouts", help="keep-out list of the trunk ECO round that the report was made with")
    parser.add_argument("--supply", action="append", help="supply net name (default VDD and VSS)")
    args = parser.parse_args()
    supplies = tuple(args.supply or SUPPLIES)

    try:
        markers = read_report(args.report)
        keepouts = read_keepouts(args.keepouts) if args.keepouts else []
    except ReportError as error:
        print(f"router_violations: FAIL {error}")
        return 1

    print(f"read   {args.report}: {len(markers)} markers")
    if args.keepouts:
        print(f"read   {args.keepouts}: {len(keepouts)} keep-outs")

    # Every marker
    counts = collections.Counter()
    per_keepout = collections.Counter()
    faults = []
    for marker in markers:
        name, holders = classify(marker, keepouts, supplies)
        counts[(name, marker["layer"])] += 1
        where = ""
        if holders:
            per_keepout[holders[0]] += 1
            layer, box = keepouts[holders[0]]
            where = f"  in keep-out {layer} {box_text(box)}"
        line = (f"{marker['rule']:<10} {marker['layer']:<9} {box_text(marker['box']):<44} "
                f"{' '.join(marker['sources']):<34} {name}{where}")
        print(f"marker {line}")
        if name == CLASS_OTHER:
            faults.append(line)

    # Counts by class and layer
    if markers:
        print(f"{'class':<22} {'layer':<9} {'markers':>7}")
        for (name, layer), count in sorted(counts.items()):
            print(f"{name:<22} {layer:<9} {count:>7}")
    if per_keepout:
        print(f"{'keep-out':<10} {'box':<44} {'markers':>7}")
        for number, count in sorted(per_keepout.items()):
            layer, box = keepouts[number]
            print(f"{layer:<10} {box_text(box):<44} {count:>7}")

    for fault in faults:
        print(f"router_violations: FAIL {fault}")
    if faults:
        print(f"router_violations: FAIL {len(faults)} of {len(markers)} markers are not against a keep-out "
              "of the trunk ECO")
        return 1
    if not markers:
        print("router_violations: PASS no markers")
        return 0
    supply = sum(count for (name, _), count in counts.items() if name == CLASS_SUPPLY)
    print(f"router_violations: PASS {len(markers)} markers, each against a keep-out of the trunk ECO, "
          f"{supply} on supply and {len(markers) - supply} on signal shapes")
    return 0

if __name__ == "__main__":
    sys.exit(main())

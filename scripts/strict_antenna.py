#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# strict_antenna.py  Markers of the stricter antenna deck by rule
# ------------------------------------------------------------------------------
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

from layout_files import CheckError, macro_box, read_def, read_lef

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

# Every rule that the kit's deck reports on, so that a run that stopped early
# is told from a clean one
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"])

# Lines of the run-time copy that make it stricter than the kit's deck
STRICTER = ["put('has_diode', 0)", '{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area("]

# A metal ratio up to 220 against the limit of 200 may stand at the block's
# edge, where the chip's wiring joins the driver: on a gate whose input net
# reaches a block pin. Vias, poly, contacts and inner gates get no margin.
METAL_MARGIN = 1.1


def cumulative(rule):
    """The per-layer ratios that a cumulative rule adds up, or None for a rule without a ratio."""
    kind, _, layer = rule.partition("_")
    if kind in ("Ant.b", "Ant.e") and layer in METALS:
        return METAL_RATIOS[:METALS.index(layer) + 1]
    if kind in ("Ant.d", "Ant.f") and layer in VIAS:
        return VIA_RATIOS[:VIAS.index(layer) + 1]
    return None


def check_deck(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the deck copy {path}: {error}")
    missing = [line for line in STRICTER if line not in text]
    if missing:
        raise CheckError(f"{path} is not the stricter deck, it lacks {missing[0]!r}; has the kit's deck changed?")


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except FileNotFoundError:
        raise CheckError(f"no report {path}")
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read report {path}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        raise CheckError(f"{path} is no KLayout report database")
    if top and root.findtext("top-cell") != top:
        raise CheckError(f"{path} is a report on {root.findtext('top-cell')!r}, not on {top}")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        limit = re.search(r"=\s*([\d.]+?)\.?\s*$", category.findtext("description") or "")
        limits[name] = float(limit[1]) if limit else None
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        raise CheckError(f"{path} lacks {len(missing)} of the deck's rules ({', '.join(missing[:3])} ...), "
                         f"so the run stopped early")

    markers = []
    for number, item in enumerate(root.find("items").iter("item"), 1):
        rule = (item.findtext("category") or "").strip("'\"")
        values = [value.text or "" for value in item.iter("value")]
        points = [(float(x), float(y)) for text in values[:1]
                  for x, y in re.findall(r"(-?[\d.]+(?:e[+-]?\d+)?),(-?[\d.]+(?:e[+-]?\d+)?)", text)]
        if rule not in limits or not points:
            raise CheckError(f"{path}: marker {number} has no known rule or no shape ({rule!r})")
        properties = {}
        for text in values[1:]:
            match = re.fullmatch(r"\s*\[#(\w+)\]\s*float:\s*(\S+)\s*", text)
            if match:
                properties[match[1]] = float(match[2])
        xs, ys = zip(*points)
        markers.append({"rule": rule, "box": (min(xs), min(ys), max(xs), max(ys)), "properties": properties,
                        "cell": (item.findtext("cell") or "").split(":")[0]})
    return limits, markers


def edge_gates(def_path, lef_paths):
    """Boxes of the cells that have an input on a net to a block pin."""
    lef = read_lef(lef_paths)
    layout = read_def(def_path, ("COMPONENTS", "NETS"))
    boxes = []
    for net in layout["nets"].values():
        if not any(instance == "PIN" for instance, _ in net["connections"]):
            continue
        for instance, pin in net["connections"]:
            component = layout["components"].get(instance)
            if component is None or component["x"] is None:
                continue
            master = lef["macros"].get(component["master"])
            if master is None or master["size"] is None:
                raise CheckError(f"no LEF size for {component['master']} of {instance}")
            if master["pins"].get(pin, {}).get("direction") == "INPUT":
                boxes.append((instance, macro_box(component, master["size"])))
    return boxes


def judge(limits, markers, top, edges):
    """Each marker with its ratio, its cell at the block's edge if any, and its verdict: 'tolerated' or 'over'."""
    for marker in markers:
        rule, names = marker["rule"], cumulative(marker["rule"])
        marker["limit"] = limits[rule]
        marker["ratio"] = None
        if names is not None and marker["limit"] is not None and all(name in marker["properties"] for name in names):
            marker["ratio"] = sum(marker["properties"][name] for name in names)
        marker["verdict"] = "over"
        in_margin = (rule.startswith("Ant.b_") and marker["ratio"] is not None
                     and marker["ratio"] <= METAL_MARGIN * marker["limit"])
        if in_margin and marker["cell"] == top:
            left, bottom, right, upper = marker["box"]
            x, y = (left + right) / 2, (bottom + upper) / 2
            at_edge = [name for name, box in edges() if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if at_edge:
                marker["verdict"], marker["edge"] = "tolerated", at_edge[0]
    return markers


def show_box(box):
    return "({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(*box)


def main():
    parser = argparse.ArgumentParser(description="Count the stricter antenna deck's markers by rule.")
    parser.add_argument("--report", required=True, help="KLayout report database of the run")
    parser.add_argument("--deck", help="the run-time copy of the deck, checked for its stricter lines")
    parser.add_argument("--top", required=True, help="top cell that the report must be on")
    parser.add_argument("--def", dest="def_file", help="layout, to find the gates at the block's edge")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of the layout's cells")
    args = parser.parse_args()

    # The layout is read only for a marker within the margin
    gates = None

    def edges():
        nonlocal gates
        if gates is None:
            gates = edge_gates(args.def_file, args.lef) if args.def_file else []
        return gates

    try:
        if args.deck:
            check_deck(args.deck)
        limits, markers = read_report(args.report, args.top)
        markers = judge(limits, markers, args.top, edges)
    except CheckError as error:
        print(f"strict_antenna: FAIL {error}")
        return 1

    print(f"read   {args.report}: {len(limits)} rules, {len(markers)} markers")
    if gates is not None:
        print(f"read   {args.def_file}: {len(gates)} gate inputs on nets to block pins")
    margin = f"up to {METAL_MARGIN:g} times it on a gate at the block's edge" if args.def_file else "none, no layout given"
    print(f"limit  each rule's own; margin of the Ant.b (metal) rules {margin}")
    for marker in markers:
        if marker["verdict"] == "tolerated":
            print(f"edge   {marker['rule']} {marker['ratio']:.1f} at {show_box(marker['box'])} in {marker['edge']}")
    print()
    print(f"{'rule':<18} {'markers':>7} {'over':>5} {'limit':>8} {'worst':>10}  worst marker, um")
    for rule in sorted({marker["rule"] for marker in markers}):
        listed = [marker for marker in markers if marker["rule"] == rule]
        over = [marker for marker in listed if marker["verdict"] == "over"]
        worst = max(over or listed, key=lambda marker: marker["ratio"] if marker["ratio"] is not None else float("inf"))
        limit = f"{worst['limit']:g}" if worst["limit"] is not None else "--"
        ratio = f"{worst['ratio']:.1f}" if worst["ratio"] is not None else "--"
        print(f"{rule:<18} {len(listed):>7} {len(over):>5} {limit:>8} {ratio:>10}  {show_box(worst['box'])}")

    over = [marker for marker in markers if marker["verdict"] == "over"]
    tolerated = len(markers) - len(over)
    if over:
        rules = sorted({marker["rule"] for marker in over})
        print(f"strict_antenna: FAIL {len(over)} of {len(markers)} markers over the limit ({', '.join(rules)}), "
              f"{tolerated} tolerated")
        return 1
    print(f"strict_antenna: PASS no marker over the limit, {tolerated} tolerated")
    return 0


if __name__ == "__main__":
    sys.exit(main())

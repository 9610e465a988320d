#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_eco_def.py  Changed nets spliced into the base DEF, and checked
# ------------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import CheckError, read_text

SECTION = r"^{name}\s+(\d+)\s*;\s*\n(.*?)^END {name}\s*\n"


# ------------------------------------------------------------------------------
# DEF text
# ------------------------------------------------------------------------------
def section(text, name, required=True):
    """Span of the section body, its count and its entries by name."""
    match = re.search(SECTION.format(name=name), text, re.S | re.M)
    if not match:
        if required:
            raise CheckError(f"DEF has no {name} section")
        return None
    entries = {}
    order = []
    body = match[2]
    for item in re.finditer(r"^\s*-\s+(\S+).*?;\s*$\n?", body, re.S | re.M):
        entries[item[1]] = item[0]
        order.append(item[1])
    if len(order) != int(match[1]):
        raise CheckError(f"{name} counts {match[1]} entries and holds {len(order)}")
    return {"match": match, "entries": entries, "order": order}


def routing(entry):
    """Wire pieces and vias of a regular net as (layer, length in DBU) and (layer, via)."""
    wires, vias = [], []
    wiring = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry, maxsplit=1)
    if len(wiring) < 2:
        return wires, vias
    for piece in re.split(r"\bNEW\b", wiring[1]):
        layer = re.match(r"\s*(\S+)", piece)
        if not layer:
            continue
        layer = layer[1]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
        x, y = None, None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                wires.append((layer, abs(nx - x) + abs(ny - y)))
            x, y = nx, ny
        # What is left after the points is a via, or a keyword and its value
        words = re.sub(r"\(\s*[^)]*\)", " ", piece.split(";")[0].split("+")[0]).split()[1:]
        skip = False
        for word in words:
            if skip:
                skip = False
            elif word in ("TAPERRULE", "MASK", "STYLE"):
                skip = True
            elif word not in ("RECT", "VIRTUAL", "TAPER") and not word.isdigit():
                vias.append((layer, word))
    return wires, vias


def via_layers(lef_paths, def_text):
    """Layers of every via that the LEFs and the DEF define."""
    layers = {}
    for path in lef_paths:
        text = read_text(path, "LEF")
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
            layers[match[1]] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match[2], re.M))
    vias = section(def_text, "VIAS", required=False)
    for name, entry in (vias["entries"].items() if vias else []):
        found = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        layers[name] = set(found.groups()) if found else set()
    return layers


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------
def splice(base_text, routed_text, changed):
    base_nets = section(base_text, "NETS")
    routed_nets = section(routed_text, "NETS")

    # Cells, pins and supplies are the base's, so the router's copy must agree
    for name in ("COMPONENTS", "PINS"):
        if section(base_text, name)["entries"] != section(routed_text, name)["entries"]:
            raise CheckError(f"the routed DEF's {name} differ from the base's")

    missing = [net for net in changed if net not in routed_nets["entries"] and net not in base_nets["entries"]]
    if missing:
        raise CheckError("changed nets in neither DEF: " + " ".join(missing[:10]))

    entries = []
    for name in base_nets["order"]:
        if name in changed:
            if name in routed_nets["entries"]:
                entries.append(routed_nets["entries"][name])
        else:
            entries.append(base_nets["entries"][name])
    for name in routed_nets["order"]:
        if name in changed and name not in base_nets["entries"]:
            entries.append(routed_nets["entries"][name])
    for entry in entries:
        if not entry.endswith("\n"):
            raise CheckError("a NETS entry does not end its line")

    match = base_nets["match"]
    text = base_text[:match.start()] + f"NETS {len(entries)} ;\n" + "".join(entries) + "END NETS\n" \
        + base_text[match.end():]

    # Vias that the router defined for the changed nets
    base_vias = section(text, "VIAS", required=False)
    routed_vias = section(routed_text, "VIAS", required=False)
    extra = []
    if routed_vias:
        known = base_vias["entries"] if base_vias else {}
        used = {via for name in changed if name in routed_nets["entries"]
                for layer, via in routing(routed_nets["entries"][name])[1]}
        extra = [routed_vias["entries"][via] for via in routed_vias["order"] if via in used and via not in known]
    if extra:
        if not base_vias:
            raise CheckError("the base DEF has no VIAS section for the router's vias")
        match = base_vias["match"]
        count = int(match[1]) + len(extra)
        text = text[:match.start()] + f"VIAS {count} ;\n" + match[2] + "".join(extra) + "END VIAS\n" + text[match.end():]
    return text


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def check(base_text, eco_text, changed, layers, vias_by_name):
    failures = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES"):
        base = section(base_text, name, required=name in ("COMPONENTS", "PINS"))
        eco = section(eco_text, name, required=name in ("COMPONENTS", "PINS"))
        if (base is None) != (eco is None):
            failures.append(f"{name}: section only in one DEF")
            continue
        if base is None:
            continue
        for entry in base["order"]:
            if entry not in eco["entries"]:
                failures.append(f"{name}: {plain(entry)} removed")
            elif base["entries"][entry] != eco["entries"][entry] and name != "VIAS":
                failures.append(f"{name}: {plain(entry)} changed")
            elif base["entries"][entry] != eco["entries"][entry]:
                failures.append(f"VIAS: {entry} redefined")
        for entry in eco["order"]:
            if entry not in base["entries"] and name != "VIAS":
                failures.append(f"{name}: {plain(entry)} added")

    # Die, rows, tracks and units
    def head(text):
        text = re.sub(SECTION.format(name="VIAS"), "", text[:text.index("\nCOMPONENTS ")], flags=re.S | re.M)
        return [line for line in text.split("\n") if not line.startswith("#")]
    if head(base_text) != head(eco_text):
        failures.append("header: die, rows, tracks or units differ")

    base_nets = section(base_text, "NETS")
    eco_nets = section(eco_text, "NETS")
    for name in base_nets["order"]:
        if name in changed:
            continue
        if name not in eco_nets["entries"]:
            failures.append(f"NETS: held net {plain(name)} removed")
        elif base_nets["entries"][name] != eco_nets["entries"][name]:
            failures.append(f"NETS: held net {plain(name)} changed")
    for name in eco_nets["order"]:
        if name not in base_nets["entries"] and name not in changed:
            failures.append(f"NETS: net {plain(name)} added and not listed")

    report = []
    for name in sorted(changed):
        if name not in eco_nets["entries"]:
            continue
        wires, vias = routing(eco_nets["entries"][name])
        off = {layer for layer, length in wires if layer not in layers}
        for via in sorted({via for layer, via in vias}):
            if via not in vias_by_name:
                failures.append(f"NETS: changed net {plain(name)} has the undefined via {via}")
            off |= vias_by_name.get(via, set()) - layers
        off = sorted(off)
        if off:
            failures.append(f"NETS: changed net {plain(name)} has wire on {' '.join(off)}")
        by_layer = defaultdict(int)
        for layer, length in wires:
            by_layer[layer] += length
        report.append((plain(name), by_layer, len(vias)))
    return failures, report


def write_report(path, report, scale):
    layers = sorted({layer for name, by_layer, vias in report for layer in by_layer})
    width = max([len(name) for name, by_layer, vias in report] + [3])
    lines = [f"{'net':<{width}}  " + "  ".join(f"{layer:>9}" for layer in layers) + "  total_um  vias"]
    for name, by_layer, vias in report:
        total = sum(by_layer.values()) / scale
        lines.append(f"{name:<{width}}  " + "  ".join(f"{by_layer.get(layer, 0) / scale:9.2f}" for layer in layers)
                     + f"  {total:8.2f}  {vias:4d}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("splice", "check"))
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", help="splice: the router's DEF")
    parser.add_argument("--eco", required=True, help="splice: DEF written; check: DEF judged")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--layer", action="append", default=[], help="check: layer that changed nets may use")
    parser.add_argument("--lef", action="append", default=[], help="check: LEF with the technology's vias")
    parser.add_argument("--report", help="check: wire length of the changed nets by layer")
    args = parser.parse_args()

    try:
        base_text = read_text(args.base, "DEF")
        changed = set(read_text(args.nets, "net list").split())
        if not changed:
            raise CheckError(f"{args.nets} lists no net")
        # The router's names keep their escapes, as the DEF does
        if args.mode == "splice":
            if not args.routed:
                raise CheckError("splice wants --routed")
            text = splice(base_text, read_text(args.routed, "DEF"), changed)
            Path(args.eco).write_text(text)
            print(f"metal_eco_def: wrote {args.eco} with {len(changed)} changed nets from {args.routed}")
            return 0
        if not args.layer:
            raise CheckError("check wants the layers that changed nets may use")
        eco_text = read_text(args.eco, "DEF")
        failures, report = check(base_text, eco_text, changed, set(args.layer), via_layers(args.lef, eco_text))
    except CheckError as error:
        print(f"metal_eco_def: FAIL {error}")
        return 1

    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", base_text, re.M)[1])
    if args.report:
        write_report(args.report, report, scale)
    total = sum(sum(by_layer.values()) for name, by_layer, vias in report) / scale
    print(f"metal_eco_def: {len(report)} changed nets, {total:.1f} um of wire")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"metal_eco_def: FAIL {len(failures)} differences outside the changed nets")
        return 1
    print("metal_eco_def: PASS cells, pins, supplies and every other net as in the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())

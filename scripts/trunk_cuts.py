#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# trunk_cuts.py  Two-cut vias on the trunks of a routed DEF
# ------------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys
import tempfile

import clock_ndr
from layout_files import CheckError, read_def, read_lef, read_text
from router_violations import ReportError, read_report

TOKEN = re.compile(r"\(|\)|[^\s()]+")


# ------------------------------------------------------------------------------
# Trunk routes in the DEF
# ------------------------------------------------------------------------------
def net_items(text):
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = text.find("\nEND NETS", start.end()) if start else -1
    if end < 0:
        raise CheckError("DEF has no NETS section")
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text[start.end():end], re.S | re.M):
        yield match[1].replace("\\", ""), start.end() + match.start(), start.end() + match.end()


def statements(item, net):
    # Each NEW starts a path: layer, taper, then points, vias and patches.
    # Token spans are kept, so that a via can be renamed in place.
    tokens = [(match[0], match.start()) for match in TOKEN.finditer(item)]
    words = [word for word, _ in tokens]
    if "ROUTED" not in words:
        return []
    index = words.index("ROUTED") + 1
    found = []
    while index < len(words) and words[index] not in (";", "+"):
        layer, index = words[index], index + 1
        taper = words[index] == "TAPER"
        index += taper
        items, point, start = [], None, None
        while index < len(words) and words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) != 2:
                    raise CheckError(f"net {net}: point ({' '.join(values)}) is not read")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if any(kind == "via" for kind, *_ in items):
                    raise CheckError(f"net {net}: wire after a via on {layer} is not read")
                point, start = (x, y), tokens[index][1]
                items.append(("point", x, y))
                index = close + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                items.append(("rect", *values))
                index += 7
            elif point is None:
                raise CheckError(f"net {net}: {word} before the first point")
            else:
                # A via alone on its path may move off the point, the span
                # from its point to its name being written anew
                alone = len(items) == 1 and items[0][0] == "point"
                items.append(("via", word, point, tokens[index][1], start if alone else None))
                index += 1
        found.append({"layer": layer, "taper": taper, "items": items})
        if index < len(words) and words[index] == "NEW":
            index += 1
    return found


def renamed(item, swaps):
    # swaps: character offset of a via name in the item, and its new name and
    # place. A moved via is written from the offset of its point.
    pieces, last = [], 0
    for offset in sorted(swaps):
        name, point, start = swaps[offset]
        end = offset + len(TOKEN.match(item, offset)[0])
        if point is None:
            pieces += [item[last:offset], name]
        else:
            pieces += [item[last:start], f"( {point[0]} {point[1]} ) {name}"]
        last = end
    return "".join(pieces) + item[last:]


# ------------------------------------------------------------------------------
# Choice of two-cut via
# ------------------------------------------------------------------------------
def pads(vias, name, point):
    return [(layer, (rect[0] + point[0], rect[1] + point[1], rect[2] + point[0], rect[3] + point[1]))
            for layer, rect in vias[name]]


def moved(point, offset):
    return (point[0] + offset[0], point[1] + offset[1])


def centre_offset(vias, name, grid):
    # Offset that puts the middle of the via's pads on the layer change, on
    # the manufacturing grid
    rects = [rect for _, rect in vias[name]]
    x = (min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2
    y = (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2
    return (-round(x / grid) * grid, -round(y / grid) * grid)


def overhang(rect, wires):
    # How far a pad reaches past the rule-width wires of its net that it touches
    reach = [max(wire[0] - rect[0], rect[2] - wire[2], wire[1] - rect[1], rect[3] - wire[3], 0)
             for wire in wires if clock_ndr.touches(rect, wire)]
    return min(reach, default=max(rect[2] - rect[0], rect[3] - rect[1]))


def ranked_vias(vias, cut_of, cut, point, wires, movable, grid):
    # A pad inside a rule-width wire of its net adds no metal, so vias whose
    # pads stay inside come first. Next come vias centred on the layer change,
    # whose pads reach least past the wires, for which the trunk rule's
    # spacing leaves room. A via is moved only where it is alone on its path.
    scored = []
    for name in vias:
        if not re.fullmatch(rf"{cut}_DC[12][BTLR]", name) or cut_of.get(name, (None, 0))[1] < 2:
            continue
        offsets = [(0, 0)] + ([centre_offset(vias, name, grid)] if movable else [])
        for offset in offsets:
            found = pads(vias, name, moved(point, offset))
            outside = sum(not any(clock_ndr.inside(rect, wire) for wire in wires.get(layer, ()))
                          for layer, rect in found)
            reach = max(overhang(rect, wires.get(layer, ())) for layer, rect in found)
            scored.append((outside > 0, reach, outside, name[len(cut) + 3] != "1", name, offset))
    return [(name, offset) for *_, name, offset in sorted(scored)]


def analyse(path, args, lef):
    layout = read_def(path, ("COMPONENTS", "PINS", "NETS", "NONDEFAULTRULES"))
    trunks, *_ = clock_ndr.classify(layout, lef, args.root)
    shapes, _, spaced, changes, _, _ = clock_ndr.drawn_wires(path, args.lef, lef, layout, trunks, args.layers.split())
    return trunks, shapes, spaced, changes


def failed_swaps(swaps, shapes, spaced, vias, reach):
    # A swapped via fails where one of its pads is too close to another
    # shape, or another trunk's shape is too close to one of its pads. It
    # also fails where a pad joins it to pin access that then reaches too far
    # past its pin.
    placed, at = {}, {}
    for key, (name, offset) in swaps.items():
        net, point, _ = key
        at.setdefault((net, moved(point, offset)), []).append(key)
        for layer, rect in pads(vias, name, moved(point, offset)):
            placed.setdefault((layer, rect), []).append(key)
    failed = set()
    for shape in shapes:
        if shape["kind"] == "via" and shape["role"] == "pin" and shape["reach"] > reach:
            failed.update(at.get((shape["net"], shape["link"]), ()))
    for _, number, neighbour, rect, *_ in spaced:
        shape = shapes[number]
        if shape["kind"] == "via":
            failed.update(at.get((shape["net"], shape["link"]), ()))
        failed.update(key for key in placed.get((shape["layer"], rect), ()) if neighbour.startswith(key[0] + " "))
    return failed


def write_def(text, items, routes, swaps, path):
    by_net = {}
    for (net, point, cut), (name, offset) in swaps.items():
        offset_in_item, start = routes[net][(point, cut)]
        place = None if offset == (0, 0) else moved(point, offset)
        by_net.setdefault(net, {})[offset_in_item] = (name, place, start)
    pieces, last = [], 0
    for net, start, end in items:
        if net in by_net:
            pieces += [text[last:start], renamed(text[start:end], by_net[net])]
            last = end
    pieces.append(text[last:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))


# ------------------------------------------------------------------------------
# Wire script
# ------------------------------------------------------------------------------
def tcl_statement(statement, swaps, net, cut_of):
    words = [statement["layer"], int(statement["taper"])]
    vias = [item for item in statement["items"] if item[0] == "via"]
    offset = (0, 0)
    if vias:
        _, offset = swaps.get((net, vias[0][2], cut_of[vias[0][1]][0]), (vias[0][1], (0, 0)))
    for item in statement["items"]:
        if item[0] == "via":
            words.append(f"{{via {swaps.get((net, item[2], cut_of[item[1]][0]), (item[1],))[0]}}}")
        elif item[0] == "point":
            words.append(f"{{point {item[1] + offset[0]} {item[2] + offset[1]}}}")
        else:
            words.append("{" + " ".join(str(value) for value in item) + "}")
    return "    {" + " ".join(str(word) for word in words) + "}"


def write_tcl(path, parsed, nets, swaps, cut_of):
    with open(path, "w") as handle:
        for net in sorted(nets):
            handle.write(f"rewire {{{net}}} {{\n")
            handle.write("\n".join(tcl_statement(statement, swaps, net, cut_of) for statement in parsed[net]))
            handle.write("\n}\n")


def main():
    parser = argparse.ArgumentParser(description="Two-cut vias at the trunks' single-cut layer changes.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--root", action="append", required=True)
    parser.add_argument("--layers", default="Metal1 Metal2 Metal3 Metal4 Metal5")
    parser.add_argument("--markers", help="router DRC report of the layout with the vias of --state")
    parser.add_argument("--state", required=True, help="JSON file of the vias chosen so far, read and written")
    parser.add_argument("--tcl", required=True, help="script that rewires the changed nets")
    parser.add_argument("--tries", type=int, default=5)
    parser.add_argument("--grid", type=float, default=0.005, help="manufacturing grid in um")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        text = read_text(args.def_file, "DEF")
        scale = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)[1])
        metals = {name for name, layer in lef["layers"].items() if layer["type"] == "ROUTING"}
        vias, _ = clock_ndr.read_lef_shapes(args.lef, metals, scale)
        cut_of = clock_ndr.via_cuts(args.lef, text, lef, scale)
        trunks, shapes, spaced, changes = analyse(args.def_file, args, lef)
        items = [item for item in net_items(text) if item[0] in trunks]
        parsed = {net: statements(text[start:end], net) for net, start, end in items}
        routes = {net: {(item[2], cut_of[item[1]][0]): (item[3], item[4]) for statement in found
                        for item in statement["items"] if item[0] == "via"} for net, found in parsed.items()}
        grid = round(args.grid * scale)
        wires = {}
        for shape in shapes:
            if shape["kind"] == "wire" and shape["role"] == "rule":
                wires.setdefault(shape["net"], {}).setdefault(shape["layer"], []).append(shape["rect"])

        # Layer changes of one single-cut via that need two
        wanted = [change for change in changes if not change["pin"] and change["cuts"] < change["needed"]
                  and (change["point"], change["cut"]) in routes[change["net"]]]
        choices = {(change["net"], change["point"], change["cut"]): ranked_vias(
                       vias, cut_of, change["cut"], change["point"], wires.get(change["net"], {}),
                       routes[change["net"]][(change["point"], change["cut"])][1] is not None, grid)
                   for change in wanted}
        print(f"trunk_cuts: {len(wanted)} single-cut layer changes away from pins, "
              f"{sum(bool(names) for names in choices.values())} with a two-cut via of the kit")

        # Router markers at a via of the last script take it back for good
        dropped = set()
        if os.path.exists(args.state):
            with open(args.state) as handle:
                dropped = {(net, tuple(point), cut) for net, point, cut in json.load(handle)["dropped"]}
        if args.markers:
            chosen = {}
            with open(args.state) as handle:
                chosen = {(net, tuple(point), cut): (name, tuple(offset))
                          for net, point, cut, name, offset in json.load(handle)["swaps"]}
            boxes = [tuple(round(value * scale) for value in marker["box"]) for marker in read_report(args.markers)]
            for key, (name, offset) in chosen.items():
                if any(clock_ndr.touches(rect, box) for _, rect in pads(vias, name, moved(key[1], offset))
                       for box in boxes):
                    dropped.add(key)
            print(f"trunk_cuts: {len(boxes)} router markers, {len(dropped)} vias kept at one cut")

        # Swap, judge the drawn rule on a copy and step on where a via fails
        position = {key: 0 for key, names in choices.items() if names and key not in dropped}
        scratch = tempfile.NamedTemporaryFile(suffix=".def", delete=False).name
        for attempt in range(args.tries):
            swaps = {key: choices[key][index] for key, index in position.items()}
            write_def(text, items, routes, swaps, scratch)
            _, shapes, spaced, _ = analyse(scratch, args, lef)
            failed = failed_swaps(swaps, shapes, spaced, vias, clock_ndr.PIN_REACH * scale)
            print(f"trunk_cuts: try {attempt + 1}: {len(swaps)} two-cut vias, {len(failed)} off the rule")
            if not failed:
                break
            for key in failed:
                position[key] += 1
                if position[key] >= len(choices[key]):
                    del position[key]
        else:
            for key in failed:
                position.pop(key, None)
        os.unlink(scratch)
        swaps = {key: choices[key][index] for key, index in position.items()}
    except (CheckError, ReportError) as error:
        print(f"trunk_cuts: FAIL {error}")
        return 1

    changed = {key[0] for key in swaps} | {key[0] for key in dropped}
    write_tcl(args.tcl, parsed, changed, swaps, cut_of)
    with open(args.state, "w") as handle:
        json.dump({"swaps": [[net, list(point), cut, name, list(offset)]
                             for (net, point, cut), (name, offset) in sorted(swaps.items())],
                   "dropped": [[net, list(point), cut] for net, point, cut in sorted(dropped)]}, handle)
    centred = sum(offset != (0, 0) for _, offset in swaps.values())
    print(f"trunk_cuts: {len(swaps)} of {len(wanted)} layer changes get two cuts, {centred} of them centred, "
          f"{len(changed)} nets rewired")
    return 0


if __name__ == "__main__":
    sys.exit(main())

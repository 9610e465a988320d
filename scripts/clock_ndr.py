#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_ndr.py  Double-width, double-spacing rule on clock trunks
# ------------------------------------------------------------------------------
import argparse
import math
import re
import sys
from collections import defaultdict

from layout_files import CheckError, def_items, def_section, macro_box, read_def, read_def_vias, read_lef, read_text

# Cells that pass a clock on, by master pattern: clock input pins and output
TREE_CELLS = (
    (re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$"), ("A",), None),
    (re.compile(r"sg13g2_s?lgcp_\d+$"), ("CLK",), "GCLK"),
    (re.compile(r"sg13g2_mux2_\d+$"), ("A0", "A1"), "X"),
)

FAULTS_SHOWN = 20

# Grid bucket edge in DEF units, and the reach of the clearance search in doubled spacings
BUCKET = 10000
REACH = 2


def tree_pins(master, pins):
    for pattern, inputs, output in TREE_CELLS:
        if pattern.match(master):
            if output is None:
                output = next((name for name in ("X", "Y") if name in pins), None)
            return inputs, output
    return (), None


def doubled_rules(rules, layers, signal_layers):
    good, notes = set(), []
    for name, rule in rules.items():
        short = [layer for layer in signal_layers if layer not in rule["layers"]]
        narrow = [layer for layer in signal_layers if layer in rule["layers"] and (
            rule["layers"][layer][0] < 2 * layers[layer]["width"] - 1e-6
            or (rule["layers"][layer][1] or 0) < 2 * layers[layer]["spacing"] - 1e-6)]
        if short or narrow:
            notes.append(f"rule {name} is not double width and spacing on {', '.join(short + narrow)}")
        else:
            good.add(name)
    return good, notes


def classify(layout, lef, roots):
    nets = layout["nets"]
    components = layout["components"]
    pin_net = {}
    for net, item in nets.items():
        for inst, pin in item["connections"]:
            pin_net[(inst, pin)] = net

    trunks, leaves, ports, mixed, seen = {}, {}, {}, set(), set()
    for root in roots:
        if "/" in root:
            inst, pin = root.rsplit("/", 1)
            start = pin_net.get((inst, pin))
        else:
            start = pin_net.get(("PIN", root))
        if not start:
            raise CheckError(f"clock root {root} is on no net of the DEF")
        queue = [start]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            onward, sinks = [], 0
            for inst, pin in nets[net]["connections"]:
                if inst == "PIN":
                    continue
                if inst not in components:
                    raise CheckError(f"net {net} names an unknown instance {inst}")
                master = components[inst]["master"]
                if master not in lef["macros"]:
                    raise CheckError(f"no LEF for {master}")
                inputs, output = tree_pins(master, lef["macros"][master]["pins"])
                if pin in inputs and output and (inst, output) in pin_net:
                    onward.append(pin_net[(inst, output)])
                elif lef["macros"][master]["pins"].get(pin, {}).get("direction") == "INPUT":
                    sinks += 1
            if onward:
                trunks[net] = root
            elif sinks:
                leaves[net] = root
            else:
                ports[net] = root
            if onward and sinks:
                mixed.add(net)
            queue.extend(onward)
    return trunks, leaves, ports, mixed


# ------------------------------------------------------------------------------
# Drawn shapes
# ------------------------------------------------------------------------------
# A shape is (layer, (x0, y0, x1, y1), kind, taper, width, via point) in DEF units
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0), "FW": (0, 1, 1, 0)}


def turned(rect, orientation):
    a, b, c, d = ORIENTATIONS[orientation]
    x0, y0, x1, y1 = rect
    xs = (a * x0 + b * y0, a * x1 + b * y1)
    ys = (c * x0 + d * y0, c * x1 + d * y1)
    return min(xs), min(ys), max(xs), max(ys)


def lef_rects(body, metals, scale, owner):
    shapes, layer = [], None
    for statement in re.finditer(r"\b(LAYER|RECT|POLYGON|VIA)\b([^;]*);", body):
        if statement[1] == "LAYER":
            layer = statement[2].split()[0]
        elif statement[1] == "VIA":
            raise CheckError(f"{owner} places a via, which is not read")
        elif layer in metals:
            if statement[1] == "POLYGON":
                raise CheckError(f"{owner} has a polygon on {layer}, which is not read")
            x0, y0, x1, y1 = (round(float(value) * scale) for value in statement[2].split()[-4:])
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return shapes


def read_lef_shapes(paths, metals, scale):
    vias, cells = {}, {}
    for path in paths:
        text = read_text(path, "LEF")
        head, _, library = text.partition("\nMACRO ")
        for match in re.finditer(r"^\s*VIA\s+([A-Za-z_]\S*)[^\n]*\n(.*?)^\s*END\s+\1\b", head, re.S | re.M | re.I):
            vias[match[1]] = lef_rects(match[2], metals, scale, f"via {match[1]}")
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", "MACRO " + library, re.S | re.M):
            name, body = match[1], match[2]
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
            if origin and (float(origin[1]) or float(origin[2])):
                raise CheckError(f"macro {name} has an origin off (0 0), which is not read")
            pins = {pin[1]: lef_rects(pin[2], metals, scale, f"pin {name}/{pin[1]}")
                    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M)}
            blocked = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
            cells[name] = {"pins": pins, "obs": lef_rects(blocked[1], metals, scale, f"{name} OBS") if blocked else []}
    return vias, cells


def read_design_vias(text, scale):
    vias = {}
    shifted = {re.match(r"-\s+(\S+)", item)[1] for item in def_items(def_section(text, "VIAS", required=False) or "")
               if re.search(r"\+\s+(OFFSET|RECT|POLYGON)\b", item)}
    for name, via in read_def_vias(text, scale).items():
        if name in shifted or not via.get("cuts"):
            continue
        x, y = via["origin"]
        vias[name] = [(layer, (round((x - width / 2) * scale), round((y - height / 2) * scale),
                               round((x + width / 2) * scale), round((y + height / 2) * scale)))
                      for layer, (width, height) in via["metal"].items()]
    return vias


def segment(start, end, width, extension):
    (x0, y0, ext0), (x1, y1, ext1) = start, end
    half = width / 2
    ext0 = extension if ext0 is None else ext0
    ext1 = extension if ext1 is None else ext1
    if y0 == y1:
        if x0 > x1:
            x0, x1, ext0, ext1 = x1, x0, ext1, ext0
        return (x0 - ext0, y0 - half, x1 + ext1, y0 + half)
    if x0 == x1:
        if y0 > y1:
            y0, y1, ext0, ext1 = y1, y0, ext1, ext0
        return (x0 - half, y0 - ext0, x0 + half, y1 + ext1)
    raise CheckError(f"diagonal wire from ({x0} {y0}) to ({x1} {y1}) is not read")


def route_point(tokens, index, previous):
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if tokens[index] != "(" or len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
        raise CheckError(f"unreadable point {' '.join(tokens[index:close + 1])}")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y, int(values[2]) if len(values) == 3 else None), close + 1


def wiring(tokens, index, net, widths, vias, special):
    shapes = []
    while True:
        layer = tokens[index]
        index += 1
        taper = False
        if special:
            width = int(tokens[index])
            index += 1
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                if tokens[index + 1] == "STYLE":
                    raise CheckError(f"net {net}: wire style is not read")
                index += 3
            # Special wires end at their points, as the layout database reads them
            extension = 0
        else:
            # A tapered wire is drawn at the default width
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] != "TAPER":
                    raise CheckError(f"net {net}: {tokens[index]} is not read")
                taper = True
                index += 1
            width = widths(net, layer, taper)
            extension = width / 2

        point, jump = None, False
        while tokens[index] not in ("NEW", "+", ";"):
            word = tokens[index]
            if word == "(":
                following, index = route_point(tokens, index, point)
                if point is not None and not jump:
                    shapes.append((layer, segment(point, following, width, extension), "wire", taper, width, None))
                point, jump = following, False
            elif word == "VIRTUAL":
                point, index = route_point(tokens, index + 1, point)
                jump = True
            elif word == "MASK":
                index += 2
            elif point is None:
                raise CheckError(f"net {net}: {word} before the first point")
            elif word == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise CheckError(f"net {net}: unreadable patch {' '.join(tokens[index:index + 7])}")
                x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:index + 6])
                patch = (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)
                shapes.append((layer, patch, "patch", taper, None, None))
                index += 7
            else:
                if word not in vias:
                    raise CheckError(f"net {net} uses via {word}, whose metal is not read")
                index += 1
                orientation = "N"
                if tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                steps = [(0, 0)]
                if special and tokens[index] == "DO":
                    columns, rows, step_x, step_y = (int(tokens[index + offset]) for offset in (1, 3, 5, 6))
                    steps = [(column * step_x, row * step_y) for column in range(columns) for row in range(rows)]
                    index += 7
                for via_layer, rect in vias[word]:
                    x0, y0, x1, y1 = turned(rect, orientation)
                    for step_x, step_y in steps:
                        x, y = point[0] + step_x, point[1] + step_y
                        shapes.append((via_layer, (x + x0, y + y0, x + x1, y + y1), "via", taper, None, (x, y)))
                onward = {via_layer for via_layer, _ in vias[word]} - {layer}
                if len(onward) != 1:
                    raise CheckError(f"net {net}: via {word} does not lead on from {layer}")
                layer = onward.pop()
        if tokens[index] != "NEW":
            return shapes, index
        index += 1


def section_items(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = text.find(f"\nEND {name}", match.end()) if match else -1
    if end < 0:
        raise CheckError(f"DEF has no {name} section")
    item = []
    for line in text[match.end():end].split("\n"):
        line = line.strip()
        if line:
            item.append(line)
            if line.endswith(";"):
                yield " ".join(item)
                item = []
    if item:
        raise CheckError(f"unterminated {name} item {' '.join(item)[:60]}")


def item_name(item):
    return item.split(None, 2)[1].replace("\\", "")


def item_shapes(item, widths, vias, special):
    tokens = item.replace("(", " ( ").replace(")", " ) ").split()
    name = item_name(item)
    index, depth = 2, 0
    while depth or tokens[index] not in ("+", ";"):
        depth += {"(": 1, ")": -1}.get(tokens[index], 0)
        index += 1

    shapes = []
    while tokens[index] == "+":
        keyword = tokens[index + 1]
        if keyword in ROUTING or (special and keyword == "SHIELD"):
            found, index = wiring(tokens, index + (3 if keyword == "SHIELD" else 2), name, widths, vias, special)
            shapes += found
        elif special and keyword == "RECT":
            x0, y0, x1, y1 = (int(tokens[index + offset]) for offset in (4, 5, 8, 9))
            patch = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            shapes.append((tokens[index + 2], patch, "patch", False, None, None))
            index += 11
        elif keyword in ("SUBNET", "POLYGON", "VPIN"):
            raise CheckError(f"net {name}: {keyword} is not read")
        else:
            index += 2
            while tokens[index] not in ("+", ";"):
                index += 1
    if tokens[index] != ";":
        raise CheckError(f"net {name}: unreadable from {' '.join(tokens[index:index + 6])}")
    return name, shapes


def cell_shapes(component, cell, size):
    x, y = component["placed"]
    orientation = component["orientation"]
    x0, y0, _, _ = turned((0, 0) + size, orientation)
    for pin, rects in cell["pins"].items():
        for layer, rect in rects:
            turn = turned(rect, orientation)
            yield pin, layer, (turn[0] - x0 + x, turn[1] - y0 + y, turn[2] - x0 + x, turn[3] - y0 + y)
    for layer, rect in cell["obs"]:
        turn = turned(rect, orientation)
        yield None, layer, (turn[0] - x0 + x, turn[1] - y0 + y, turn[2] - x0 + x, turn[3] - y0 + y)


# ------------------------------------------------------------------------------
# Drawn trunk wires
# ------------------------------------------------------------------------------
def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def gap(a, b):
    return math.hypot(max(b[0] - a[2], a[0] - b[2], 0), max(b[1] - a[3], a[1] - b[3], 0))


def buckets(rect, margin=0):
    for bx in range(int((rect[0] - margin) // BUCKET), int((rect[2] + margin) // BUCKET) + 1):
        for by in range(int((rect[1] - margin) // BUCKET), int((rect[3] + margin) // BUCKET) + 1):
            yield bx, by


def blocked_shapes(text):
    found = defaultdict(list)
    for section, owner in (("BLOCKAGES", "routing blockage"), ("FILLS", "metal fill")):
        for item in def_items(def_section(text, section, required=False) or ""):
            layer = re.match(r"-\s+LAYER\s+(\S+)", item)
            if not layer:
                continue
            if "POLYGON" in item:
                raise CheckError(f"a {owner} on {layer[1]} is a polygon, which is not read")
            for corners in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                x0, y0, x1, y1 = (int(value) for value in corners)
                found[owner].append((layer[1], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "rect"))
    return found


def trunk_roles(net, found, outlines, minimum):
    wires = [(layer, rect) for layer, rect, kind, taper, *_ in found if kind == "wire" and not taper]
    own = []
    for layer, rect, kind, taper, width, link in found:
        if layer not in minimum:
            raise CheckError(f"trunk net {net} has a {kind} on {layer}, which is not a signal layer")
        if kind == "wire" and not taper:
            role = "rule"
        elif any(layer == other and inside(rect, wire) for other, wire in wires):
            role = "covered"
        elif any(touches(rect, box) for box in outlines):
            role = "pin"
        else:
            role = "away"
        own.append({"net": net, "layer": layer, "rect": rect, "kind": kind, "role": role, "link": link,
                    "width": width or min(rect[2] - rect[0], rect[3] - rect[1]),
                    "clearance": math.inf, "neighbour": None, "near": None})

    # Pin access spreads through touching shapes and shared vias, never through a rule-width wire
    reached = [number for number, shape in enumerate(own) if shape["role"] == "pin"]
    seen = set(reached)
    while reached:
        start = own[reached.pop()]
        for number, shape in enumerate(own):
            if number not in seen and shape["role"] in ("away", "covered") and (
                    (shape["layer"] == start["layer"] and touches(shape["rect"], start["rect"]))
                    or (shape["link"] is not None and shape["link"] == start["link"])):
                seen.add(number)
                reached.append(number)
                if shape["role"] == "away":
                    shape["role"] = "pin"
    return own


def drawn_wires(path, lef_paths, lef, layout, trunks, signal):
    scale = layout["scale"]
    metals = {name for name, layer in lef["layers"].items() if layer["type"] == "ROUTING"}
    minimum = {layer: (round(lef["layers"][layer]["width"] * scale), round(lef["layers"][layer]["spacing"] * scale))
               for layer in signal}
    rules = layout["rules"]
    gaps = []

    def widths(net, layer, taper):
        rule = layout["nets"][net]["rule"]
        if not taper and rule in rules and layer in rules[rule]["layers"]:
            return round(rules[rule]["layers"][layer][0] * scale)
        if lef["layers"].get(layer, {}).get("width") is None:
            raise CheckError(f"net {net} is routed on {layer}, which has no LEF width")
        return round(lef["layers"][layer]["width"] * scale)

    text = read_text(path, "DEF")
    if re.search(r"\bWIREEXT\b", def_section(text, "NONDEFAULTRULES")):
        raise CheckError("a rule sets its own wire extension, which is not read")
    vias, cells = read_lef_shapes(lef_paths, metals, scale)
    vias.update(read_design_vias(text, scale))

    # Outlines of the cells and ports on each trunk net
    outlines = defaultdict(list)
    for net in trunks:
        for inst, pin in layout["nets"][net]["connections"]:
            if inst == "PIN":
                outlines[net] += [tuple(round(value * scale) for value in port["box"])
                                  for port in layout["pins"].get(pin, {}).get("ports", [])]
            else:
                component = layout["components"][inst]
                box = macro_box(component, lef["macros"][component["master"]]["size"])
                outlines[net].append(tuple(round(value * scale) for value in box))

    # Trunk shapes
    trunk_items, shapes = {}, []
    for item in section_items(text, "NETS"):
        if item_name(item) in trunks:
            net, found = item_shapes(item, widths, vias, False)
            trunk_items[net] = found
            shapes += trunk_roles(net, found, outlines[net], minimum)
    gaps += [f"trunk net {net} has no drawn wire" for net in trunks if not trunk_items.get(net)]

    grid = defaultdict(list)
    for number, shape in enumerate(shapes):
        for key in buckets(shape["rect"]):
            grid[(shape["layer"],) + key].append(number)

    # Neighbours: other nets' wires and vias, supply wires, ports, blockages, cell pins and obstructions
    close = []

    def visit(net, found):
        for layer, rect, kind, *_ in found:
            if layer not in minimum:
                continue
            reach = REACH * 2 * minimum[layer][1]
            seen = set()
            for key in buckets(rect, reach):
                for number in grid.get((layer,) + key, ()):
                    if number in seen or shapes[number]["net"] == net:
                        continue
                    seen.add(number)
                    shape = shapes[number]
                    distance = gap(shape["rect"], rect)
                    if distance <= reach and distance < shape["clearance"]:
                        shape.update(clearance=distance, neighbour=f"{net} ({kind})", near=rect)
                    if distance < 2 * minimum[layer][1] and shape["role"] != "pin":
                        close.append((distance, number, f"{net} ({kind})", rect))

    for item in section_items(text, "NETS"):
        net = item_name(item)
        visit(net, trunk_items[net] if net in trunk_items else item_shapes(item, widths, vias, False)[1])
    if def_section(text, "SPECIALNETS", required=False) is None:
        gaps.append("the DEF has no SPECIALNETS section, so the supply wires are not measured")
    else:
        for item in section_items(text, "SPECIALNETS"):
            visit(*item_shapes(item, None, vias, True))
    for pin in layout["pins"].values():
        visit(pin["net"], [(port["layer"], tuple(round(value * scale) for value in port["box"]), "port")
                           for port in pin["ports"]])
    for owner, found in blocked_shapes(text).items():
        visit(owner, found)

    pin_net = {}
    for net, item in layout["nets"].items():
        for inst, pin in item["connections"]:
            pin_net[(inst, pin)] = net
    margin = REACH * 2 * max(space for _, space in minimum.values())
    for inst, component in layout["components"].items():
        master = component["master"]
        if component["x"] is None or master not in cells:
            continue
        size = lef["macros"][master]["size"]
        box = tuple(round(value * scale) for value in macro_box(component, size))
        if not any(grid.get((layer,) + key) for layer in minimum for key in buckets(box, margin)):
            continue
        placed = {"placed": (round(component["x"] * scale), round(component["y"] * scale)),
                  "orientation": component["orientation"]}
        for pin, layer, rect in cell_shapes(placed, cells[master], (round(size[0] * scale), round(size[1] * scale))):
            owner = pin_net.get((inst, pin), f"{inst}/{pin}") if pin else inst
            visit(owner, [(layer, rect, "pin" if pin else "obstruction")])
    return shapes, close, minimum, gaps


def um(value, scale):
    return f"{value / scale:.3f}"


def span(rect):
    return max(rect[2] - rect[0], rect[3] - rect[1])


def centre(rect, scale):
    return f"({(rect[0] + rect[2]) / 2 / scale:.3f}, {(rect[1] + rect[3]) / 2 / scale:.3f})"


def between(a, b, scale):
    xs = sorted((a[0], a[2], b[0], b[2]))
    ys = sorted((a[1], a[3], b[1], b[3]))
    return f"({(xs[1] + xs[2]) / 2 / scale:.3f}, {(ys[1] + ys[2]) / 2 / scale:.3f})"


def report_drawn(shapes, close, minimum, scale):
    faults = []
    roles = defaultdict(int)
    for shape in shapes:
        roles[shape["role"]] += 1
    tapered = [shape for shape in shapes if shape["role"] == "away" and shape["kind"] == "wire"]
    length = sum(span(shape["rect"]) - shape["width"] for shape in tapered)
    print(f"drawn  {len(shapes)} trunk shapes: {roles['rule']} wires at the rule's width, {roles['covered']} via pads "
          f"and patches inside them, {roles['pin']} pin access, {roles['away']} others")
    print(f"drawn  narrow wire away from pins: {length / scale:.1f} um on {len({shape['net'] for shape in tapered})} nets")

    print(f"{'layer':<10} {'wires':>6} {'narrowest':>9} {'clearance':>9}  {'neighbour':<44} at (um)")
    for layer in minimum:
        judged = [shape for shape in shapes if shape["layer"] == layer and shape["role"] != "pin"]
        wires = [shape for shape in judged if shape["kind"] == "wire" and shape["role"] != "covered"]
        narrowest = um(min(shape["width"] for shape in wires), scale) if wires else "-"
        nearest = min(judged, key=lambda shape: shape["clearance"], default=None)
        if nearest and nearest["near"]:
            print(f"{layer:<10} {len(wires):>6} {narrowest:>9} {um(nearest['clearance'], scale):>9}  "
                  f"{nearest['neighbour']:<44} {between(nearest['rect'], nearest['near'], scale)}")
        else:
            beyond = f">{um(REACH * 2 * minimum[layer][1], scale)}" if judged else "-"
            print(f"{layer:<10} {len(wires):>6} {narrowest:>9} {beyond:>9}")
        faults += [f"{layer} wire of {shape['net']} at {centre(shape['rect'], scale)} is {um(shape['width'], scale)} um "
                   f"wide, under {um(2 * minimum[layer][0], scale)} um"
                   for shape in wires if shape["width"] < 2 * minimum[layer][0]]

    pins = [shape for shape in shapes if shape["role"] == "pin" and shape["near"]]
    print("note   pin access (tapered wire, patches and via pads that reach a cell or port of their net without a "
          "rule-width wire between) keeps the default width and spacing, so it is measured, not judged")
    if pins:
        nearest = min(pins, key=lambda shape: shape["clearance"])
        longest = max((shape for shape in pins if shape["kind"] == "wire"), default=None,
                      key=lambda shape: span(shape["rect"]))
        reach = (f", longest wire {um(span(longest['rect']), scale)} um on {longest['layer']} at "
                 f"{centre(longest['rect'], scale)}" if longest else "")
        print(f"note   pin access: closest {um(nearest['clearance'], scale)} um to {nearest['neighbour']} on "
              f"{nearest['layer']} at {between(nearest['rect'], nearest['near'], scale)}{reach}")
    pads = [shape for shape in shapes if shape["kind"] != "wire" and shape["role"] == "away"]
    if pads:
        print(f"note   not judged for width: {len(pads)} via pads and patches away from pins and outside a rule-width "
              f"wire, because the rule names no via and each via keeps its default pad; their spacing is judged")
    print("note   not measured: via cuts, because the rule sets no cut spacing")

    worst = {}
    for distance, number, neighbour, rect in close:
        key = (number, neighbour)
        if key not in worst or distance < worst[key][0]:
            worst[key] = (distance, rect)
    for (number, neighbour), (distance, rect) in sorted(worst.items(), key=lambda entry: entry[1][0]):
        shape = shapes[number]
        fault = (f"{shape['layer']} {shape['kind']} of {shape['net']} is {um(distance, scale)} um from {neighbour} "
                 f"at {between(shape['rect'], rect, scale)}, under {um(2 * minimum[shape['layer']][1], scale)} um")
        if fault not in faults:
            faults.append(fault)
    return faults, roles


def write_reroute(path, shapes, close, minimum, nets, scale):
    # Trunks with a drawn fault and the signal nets beside them are routed
    # again. Supply shapes and cells cannot move, so each gets a keep-out for
    # the trunk, as wide as the rule's spacing and width, because the router
    # narrows a trunk that passes a keep-out closer than the rule's spacing.
    narrow = [number for number, shape in enumerate(shapes)
              if shape["kind"] == "wire" and shape["role"] not in ("pin", "covered")
              and shape["width"] < 2 * minimum[shape["layer"]][0]]
    names = {shapes[number]["net"] for number in narrow}
    keepouts = set()

    # A narrow wire keeps its clearance, so the nearest shape stands for
    # whatever made the router narrow it
    crowding = [(None, number, shapes[number]["neighbour"], shapes[number]["near"])
                for number in narrow if shapes[number]["near"]]
    for _, number, neighbour, rect in close + crowding:
        shape = shapes[number]
        names.add(shape["net"])
        name, kind = neighbour.rsplit(" (", 1)
        kind = kind.rstrip(")")
        if name in nets and kind in ("wire", "via", "patch"):
            names.add(name)
        elif name in ("VDD", "VSS") or kind in ("pin", "obstruction"):
            bloat = 2 * (minimum[shape["layer"]][0] + minimum[shape["layer"]][1])
            keepouts.add((shape["layer"],) + tuple(value / scale for value in
                         (rect[0] - bloat, rect[1] - bloat, rect[2] + bloat, rect[3] + bloat)))
    with open(path, "w") as handle:
        handle.writelines(f"net {name}\n" for name in sorted(names))
        handle.writelines(f"keepout {layer} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}\n"
                          for layer, x1, y1, x2, y2 in sorted(keepouts))
    print(f"wrote  {path}: {len(names)} nets to route again, {len(keepouts)} keep-outs beside supply shapes and cells")


def main():
    parser = argparse.ArgumentParser(description="Clock trunks on the doubled rule and drawn to it, leaves on the default.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--root", action="append", required=True, help="clock port, or INSTANCE/PIN of a generated clock")
    parser.add_argument("--layers", default="Metal1 Metal2 Metal3 Metal4 Metal5")
    parser.add_argument("--reroute", help="file for the trunk nets with a drawn fault and their signal neighbours")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        layout = read_def(args.def_file, ("COMPONENTS", "PINS", "NETS", "NONDEFAULTRULES"))
        if layout["rules"] is None:
            raise CheckError(f"{args.def_file} has no NONDEFAULTRULES section")
        good, notes = doubled_rules(layout["rules"], lef["layers"], args.layers.split())
        trunks, leaves, ports, mixed = classify(layout, lef, args.root)
        shapes, close, minimum, gaps = drawn_wires(args.def_file, args.lef, lef, layout, trunks, args.layers.split())
    except CheckError as error:
        print(f"clock_ndr: FAIL {error}")
        return 1

    print(f"read   {args.def_file}: {len(layout['nets'])} nets, rules {', '.join(layout['rules']) or 'none'}")
    for note in notes:
        print(f"note   {note}")
    if mixed:
        print(f"note   {len(mixed)} nets drive both tree cells and registers ({', '.join(sorted(mixed))}); "
              "they lead to a later buffer level, so they count as trunks")
    for net, root in ports.items():
        print(f"note   {net} of {root} drives only ports, so either rule may stand; it has "
              f"{layout['nets'][net]['rule'] or 'the default rule'}")
    faults = []
    print(f"{'root':<28} {'trunk nets':>10} {'on rule':>8} {'leaf nets':>10} {'default':>8}")
    for root in args.root:
        root_trunks = [net for net, owner in trunks.items() if owner == root]
        root_leaves = [net for net, owner in leaves.items() if owner == root]
        ruled = [net for net in root_trunks if layout["nets"][net]["rule"] in good]
        plain = [net for net in root_leaves if layout["nets"][net]["rule"] is None]
        print(f"{root:<28} {len(root_trunks):>10} {len(ruled):>8} {len(root_leaves):>10} {len(plain):>8}")
        faults += [f"trunk net {net} of {root} has rule {layout['nets'][net]['rule'] or 'default'}"
                   for net in root_trunks if net not in ruled]
        faults += [f"leaf net {net} of {root} has rule {layout['nets'][net]['rule']}"
                   for net in root_leaves if net not in plain]
    if not trunks:
        faults.append("no clock net drives a buffer, so the layout has no clock tree")

    drawn_faults, roles = report_drawn(shapes, close, minimum, layout["scale"])
    faults += gaps + drawn_faults
    if args.reroute:
        write_reroute(args.reroute, shapes, close, minimum, layout["nets"], layout["scale"])
    for fault in faults[:FAULTS_SHOWN]:
        print(f"clock_ndr: FAIL {fault}")
    if len(faults) > FAULTS_SHOWN:
        print(f"clock_ndr: FAIL and {len(faults) - FAULTS_SHOWN} more")
    if faults:
        return 1
    print(f"clock_ndr: PASS {len(trunks)} trunk nets on {', '.join(sorted(good))}, {len(leaves)} leaf nets on the "
          f"default rule, {roles['rule'] + roles['covered']} drawn trunk shapes at double width and spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())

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

# Pin access may run at the default width, spacing and via this far past its pin, in um
PIN_REACH = 1.44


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


def wiring(tokens, index, net, widths, vias, special, placed):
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
                if placed is not None:
                    placed += [(word, (point[0] + step_x, point[1] + step_y)) for step_x, step_y in steps]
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


def item_shapes(item, widths, vias, special, placed=None):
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
            found, index = wiring(tokens, index + (3 if keyword == "SHIELD" else 2), name, widths, vias, special,
                                  placed)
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
# Spacing tables and cut counts
# ------------------------------------------------------------------------------
# A table is (run lengths, [(width, spacings)]) in DEF units. A plain SPACING
# is a table of one entry.
def spacing_tables(paths, signal, scale):
    tables = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", read_text(path, "LEF"))
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            layer = match[1]
            if layer not in signal:
                continue
            for statement in match[2].split(";"):
                words = statement.split()
                if not words or words[0] not in ("SPACING", "SPACINGTABLE"):
                    continue
                if layer in tables:
                    raise CheckError(f"{layer} has more than one spacing statement, which is not read")
                if words[0] == "SPACING":
                    if len(words) != 2:
                        raise CheckError(f"{layer}: SPACING {' '.join(words[1:])} is not read")
                    tables[layer] = ([0], [(0, [round(float(words[1]) * scale)])])
                    continue
                if len(words) < 2 or words[1] != "PARALLELRUNLENGTH" or "WIDTH" not in words:
                    raise CheckError(f"{layer}: {' '.join(words[:2])} is not read")
                start = words.index("WIDTH")
                lengths = [round(float(word) * scale) for word in words[2:start]]
                rows, entries = [], words[start:]
                step = len(lengths) + 2
                if not lengths or len(entries) % step:
                    raise CheckError(f"{layer}: spacing table does not have {len(lengths)} entries a row")
                for first in range(0, len(entries), step):
                    if entries[first] != "WIDTH":
                        raise CheckError(f"{layer}: spacing table row starts with {entries[first]}")
                    values = [round(float(word) * scale) for word in entries[first + 1:first + step]]
                    rows.append((values[0], values[1:]))
                tables[layer] = (lengths, rows)
    missing = [layer for layer in signal if layer not in tables]
    if missing:
        raise CheckError(f"no spacing in the LEF for {', '.join(missing)}")
    return tables


def table_spacing(table, width, run):
    # Each entry applies where the width and the run length exceed its heading
    lengths, rows = table
    column = max([index for index, length in enumerate(lengths) if run > length], default=0)
    row = max([index for index, (least, _) in enumerate(rows) if width > least], default=0)
    return rows[row][1][column]


def run_length(a, b):
    return max(min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1]))


def narrow_side(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def via_cuts(paths, text, lef, scale):
    cut_layers = {name for name, layer in lef["layers"].items() if layer["type"] == "CUT"}
    cuts = {}
    for path in paths:
        head = read_text(path, "LEF").partition("\nMACRO ")[0]
        for match in re.finditer(r"^\s*VIA\s+([A-Za-z_]\S*)[^\n]*\n(.*?)^\s*END\s+\1\b", head, re.S | re.M | re.I):
            layer, found = None, defaultdict(int)
            for statement in re.finditer(r"\b(LAYER|RECT|POLYGON)\b([^;]*);", match[2]):
                if statement[1] == "LAYER":
                    layer = statement[2].split()[0]
                elif layer in cut_layers:
                    found[layer] += 1
            if len(found) == 1:
                cuts[match[1]] = next(iter(found.items()))
    for name, via in read_def_vias(text, scale).items():
        if via.get("cuts"):
            cuts[name] = (via["cut"], via["cuts"])
    return cuts


def cuts_needed(lef, metals, cut):
    # A layer change carries what the narrower side's doubled wire can carry
    layers = lef["layers"]
    densities = [layers[metal]["dc_density"] for metal in metals] + [layers[cut]["dc_density"]]
    if None in densities or len(metals) != 2:
        raise CheckError(f"{cut}: no DC current limit in the LEF for {', '.join(metals + [cut])}")
    carried = min(layers[metal]["dc_density"] * 2 * layers[metal]["width"] for metal in metals)
    return math.ceil(carried / layers[cut]["dc_density"] - 1e-6)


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
    tables = spacing_tables(lef_paths, signal, scale)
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
    cut_counts = via_cuts(lef_paths, text, lef, scale)

    # Outlines and pin shapes of the cells and ports on each trunk net
    outlines, pin_shapes = defaultdict(list), defaultdict(list)
    for net in trunks:
        for inst, pin in layout["nets"][net]["connections"]:
            if inst == "PIN":
                ports = [tuple(round(value * scale) for value in port["box"])
                         for port in layout["pins"].get(pin, {}).get("ports", [])]
                outlines[net] += ports
                pin_shapes[net] += ports
                continue
            component = layout["components"][inst]
            master = component["master"]
            size = lef["macros"][master]["size"]
            box = macro_box(component, size)
            outlines[net].append(tuple(round(value * scale) for value in box))
            if component["x"] is None or master not in cells:
                continue
            placed = {"placed": (round(component["x"] * scale), round(component["y"] * scale)),
                      "orientation": component["orientation"]}
            pin_shapes[net] += [rect for name, _, rect in cell_shapes(placed, cells[master], (
                round(size[0] * scale), round(size[1] * scale))) if name == pin]

    # Trunk shapes
    trunk_items, shapes, placed_vias = {}, [], {}
    for item in section_items(text, "NETS"):
        if item_name(item) in trunks:
            placed_vias[item_name(item)] = []
            net, found = item_shapes(item, widths, vias, False, placed_vias[item_name(item)])
            trunk_items[net] = found
            shapes += trunk_roles(net, found, outlines[net], minimum)
    gaps += [f"trunk net {net} has no drawn wire" for net in trunks if not trunk_items.get(net)]
    for shape in shapes:
        shape.update(margin=math.inf, needed=None, run=None, spaced=None, spaced_near=None)

    grid = defaultdict(list)
    for number, shape in enumerate(shapes):
        for key in buckets(shape["rect"]):
            grid[(shape["layer"],) + key].append(number)

    # Neighbours: other nets' wires and vias, supply wires, ports, blockages, cell pins and obstructions.
    # The reroute list keeps to the first spacing of each table, so the table's own reach is searched apart.
    close, spaced = [], []
    table_reach = {layer: 2 * max(max(values) for _, values in tables[layer][1]) for layer in signal}

    def visit(net, found):
        for layer, rect, kind, *_ in found:
            if layer not in minimum:
                continue
            reach = REACH * 2 * minimum[layer][1]
            other_width = narrow_side(rect)
            seen = set()
            for key in buckets(rect, max(reach, table_reach[layer])):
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
                    if distance >= table_reach[layer]:
                        continue
                    run = run_length(shape["rect"], rect)
                    needed = table_spacing(tables[layer], max(shape["width"], other_width), run)
                    needed *= 1 if shape["role"] == "pin" else 2
                    if distance - needed < shape["margin"]:
                        shape.update(margin=distance - needed, needed=needed, run=run,
                                     spaced=f"{net} ({kind})", spaced_near=rect)
                    if distance < needed:
                        spaced.append((distance, number, f"{net} ({kind})", rect, needed, run))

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
    margin = max(max(REACH * 2 * space for _, space in minimum.values()), max(table_reach.values()))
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

    # Pin access: how far each shape reaches past the nearest pin of its net
    for shape in shapes:
        if shape["role"] == "pin":
            shape["reach"] = min((max(box[0] - shape["rect"][0], shape["rect"][2] - box[2],
                                      box[1] - shape["rect"][1], shape["rect"][3] - box[3], 0)
                                  for box in pin_shapes[shape["net"]]), default=math.inf)

    layer_changes = trunk_layer_changes(shapes, placed_vias, vias, cut_counts, lef)
    return shapes, close, spaced, layer_changes, minimum, gaps


def trunk_layer_changes(shapes, placed_vias, vias, cut_counts, lef):
    # Vias of one net side by side on one cut layer count as one layer change
    pads = defaultdict(list)
    for shape in shapes:
        if shape["kind"] == "via":
            pads[(shape["net"], shape["link"])].append(shape)
    changes = []
    for net, placed in placed_vias.items():
        found = []
        for name, point in placed:
            if name not in cut_counts:
                raise CheckError(f"net {net} uses via {name}, whose cuts are not read")
            cut, count = cut_counts[name]
            layers = sorted({layer for layer, _ in vias[name]})
            own = [pad for pad in pads[(net, point)] if pad["layer"] in layers]
            found.append({"net": net, "cut": cut, "cuts": count, "point": point, "layers": layers,
                          "pin": any(pad["role"] == "pin" for pad in own),
                          "rects": {pad["layer"]: pad["rect"] for pad in own}})
        groups = []
        for via in found:
            joined = [group for group in groups if group[0]["cut"] == via["cut"] and any(
                all(layer in other["rects"] and touches(via["rects"][layer], other["rects"][layer])
                    for layer in via["rects"]) for other in group)]
            merged = [via] + [other for group in joined for other in group]
            groups = [group for group in groups if all(group is not other for other in joined)] + [merged]
        for group in groups:
            first = group[0]
            changes.append({"net": net, "cut": first["cut"], "point": first["point"],
                            "cuts": sum(via["cuts"] for via in group), "pin": any(via["pin"] for via in group),
                            "needed": cuts_needed(lef, first["layers"], first["cut"])})
    return changes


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


def report_drawn(shapes, spaced, changes, minimum, scale):
    faults = []
    roles = defaultdict(int)
    for shape in shapes:
        roles[shape["role"]] += 1
    tapered = [shape for shape in shapes if shape["role"] == "away" and shape["kind"] == "wire"]
    length = sum(span(shape["rect"]) - shape["width"] for shape in tapered)
    print(f"drawn  {len(shapes)} trunk shapes: {roles['rule']} wires at the rule's width, {roles['covered']} via pads "
          f"and patches inside them, {roles['pin']} pin access, {roles['away']} others")
    print(f"drawn  narrow wire away from pins: {length / scale:.1f} um on {len({shape['net'] for shape in tapered})} nets")

    # Width and spacing by layer
    print(f"{'layer':<10} {'wires':>6} {'narrowest':>9} {'clearance':>9} {'needed':>7} {'run':>8}  "
          f"{'neighbour':<44} at (um)")
    judged = [shape for shape in shapes if shape["role"] != "pin"]
    wires = [shape for shape in judged if shape["kind"] == "wire" and shape["role"] != "covered"]
    for layer in minimum:
        layer_wires = [shape for shape in wires if shape["layer"] == layer]
        narrowest = um(min(shape["width"] for shape in layer_wires), scale) if layer_wires else "-"
        nearest = min((shape for shape in judged if shape["layer"] == layer), key=lambda shape: shape["margin"],
                      default=None)
        if nearest and nearest["spaced"]:
            distance = nearest["margin"] + nearest["needed"]
            print(f"{layer:<10} {len(layer_wires):>6} {narrowest:>9} {um(distance, scale):>9} "
                  f"{um(nearest['needed'], scale):>7} {um(max(nearest['run'], 0), scale):>8}  "
                  f"{nearest['spaced']:<44} {between(nearest['rect'], nearest['spaced_near'], scale)}")
        else:
            print(f"{layer:<10} {len(layer_wires):>6} {narrowest:>9} {'-':>9}")
    faults += [f"{shape['layer']} wire of {shape['net']} at {centre(shape['rect'], scale)} is "
               f"{um(shape['width'], scale)} um wide, under {um(2 * minimum[shape['layer']][0], scale)} um"
               for shape in wires if shape["width"] < 2 * minimum[shape["layer"]][0]]
    width_faults = len(faults)

    # Spacing to the table, doubled away from pins and single at them
    worst = {}
    for distance, number, neighbour, rect, needed, run in spaced:
        key = (number, neighbour)
        if key not in worst or distance - needed < worst[key][0] - worst[key][2]:
            worst[key] = (distance, rect, needed, run)
    spacing_faults, pin_spacing_faults = [], []
    for (number, neighbour), (distance, rect, needed, run) in sorted(
            worst.items(), key=lambda entry: entry[1][0] - entry[1][2]):
        shape = shapes[number]
        fault = (f"{shape['layer']} {shape['kind']} of {shape['net']} is {um(distance, scale)} um from {neighbour} "
                 f"at {between(shape['rect'], rect, scale)}, under {um(needed, scale)} um "
                 f"(run {um(max(run, 0), scale)} um)")
        if shape["role"] == "pin":
            pin_spacing_faults.append("pin access " + fault)
        else:
            spacing_faults.append(fault)

    # Pin access reach
    pins = [shape for shape in shapes if shape["role"] == "pin"]
    reach_faults = [f"pin access {shape['kind']} of {shape['net']} on {shape['layer']} at "
                    f"{centre(shape['rect'], scale)} reaches {um(shape['reach'], scale)} um past its pin, "
                    f"over {um(PIN_REACH * scale, scale)} um"
                    for shape in sorted(pins, key=lambda shape: -shape["reach"]) if shape["reach"] > PIN_REACH * scale]

    # Cuts at each layer change away from pins
    cut_changes = [change for change in changes if not change["pin"]]
    cut_faults = [f"{change['cut']} of {change['net']} at ({um(change['point'][0], scale)}, "
                  f"{um(change['point'][1], scale)}) has {change['cuts']} cut{'s' if change['cuts'] > 1 else ''}, "
                  f"under {change['needed']}"
                  for change in cut_changes if change["cuts"] < change["needed"]]

    # Summary by rule
    def worst_of(items, key):
        return min(items, key=key, default=None)

    narrowest = worst_of(wires, lambda shape: shape["width"] / minimum[shape["layer"]][0])
    nearest = worst_of([shape for shape in judged if shape["spaced"]], lambda shape: shape["margin"])
    nearest_pin = worst_of([shape for shape in pins if shape["spaced"]], lambda shape: shape["margin"])
    farthest = worst_of(pins, lambda shape: -shape["reach"])
    fewest = worst_of(cut_changes, lambda change: change["cuts"] - change["needed"])
    needed = sorted({(change["cut"], change["needed"]) for change in changes})
    summary = [
        ("double width", len(wires),
         f"{um(narrowest['width'], scale)} um on {narrowest['layer']}" if narrowest else "-",
         f"{um(2 * minimum[narrowest['layer']][0], scale)} um" if narrowest else "-", width_faults),
        ("double table spacing", len(judged),
         f"{um(nearest['margin'] + nearest['needed'], scale)} um on {nearest['layer']}" if nearest else "-",
         f"{um(nearest['needed'], scale)} um" if nearest else "-", len(spacing_faults)),
        ("pin access reach", len(pins), f"{um(farthest['reach'], scale)} um on {farthest['layer']}" if farthest else "-",
         f"{um(PIN_REACH * scale, scale)} um", len(reach_faults)),
        ("pin access spacing", len(pins),
         f"{um(nearest_pin['margin'] + nearest_pin['needed'], scale)} um on {nearest_pin['layer']}" if nearest_pin else "-",
         f"{um(nearest_pin['needed'], scale)} um" if nearest_pin else "-", len(pin_spacing_faults)),
        ("via cuts", len(cut_changes), f"{fewest['cuts']} on {fewest['cut']}" if fewest else "-",
         f"{fewest['needed']}" if fewest else "-", len(cut_faults)),
    ]
    print(f"{'rule':<22} {'judged':>7}  {'worst':<22} {'limit':<10} verdict")
    for name, count, figure, limit, failed in summary:
        print(f"{name:<22} {count:>7}  {figure:<22} {limit:<10} {'pass' if not failed else f'FAIL {failed}'}")
    print(f"note   cuts needed per layer change: {', '.join(f'{cut} {count}' for cut, count in needed)}; "
          f"{len(changes) - len(cut_changes)} layer changes are pin access, at one cut or more")
    pads = [shape for shape in shapes if shape["kind"] != "wire" and shape["role"] == "away"]
    if pads:
        print(f"note   not judged for width: {len(pads)} via pads and patches away from pins and outside a rule-width "
              f"wire, because each via keeps its default pad; their spacing is judged")
    return faults + spacing_faults + reach_faults + pin_spacing_faults + cut_faults, roles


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
        shapes, close, spaced, changes, minimum, gaps = drawn_wires(args.def_file, args.lef, lef, layout, trunks,
                                                                    args.layers.split())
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

    drawn_faults, roles = report_drawn(shapes, spaced, changes, minimum, layout["scale"])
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
          f"default rule, {roles['rule'] + roles['covered']} drawn trunk shapes at double width and table spacing, "
          f"{roles['pin']} pin access shapes within {PIN_REACH:.2f} um of their pins, "
          f"{sum(not change['pin'] for change in changes)} layer changes with their cuts")
    return 0


if __name__ == "__main__":
    sys.exit(main())

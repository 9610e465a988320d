#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rail_em.py  Supply network solved as drawn, with rail and via EM
# ------------------------------------------------------------------------------
import argparse
import os
import re
import resource
import sys
import time

import numpy as np

from layout_files import CheckError, plain, read_def, read_lef, read_text
from supply_em import (bound_rails, find_rails, index_layout, load_rails, read_instance_power, read_voltages,
                       supply_strips, unique_arrays)
from tap_feed import pin_points, read_sources

BUCKET = 40.0
EPSILON = 1e-4

# Every node must balance to within this current, in amperes, at 1.25 times peak
TOLERANCE = 1e-9
MAX_ITERATIONS = 20000


# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------
def resistances(path):
    text = read_text(path, "LEF")
    sheet, cut = {}, {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE\s+(\w+)", match[2], re.M)
        if not kind:
            continue
        if kind[1] == "ROUTING":
            value = re.search(r"^\s*RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)\s*;", match[2], re.M)
            if value:
                sheet[match[1]] = float(value[1])
        elif kind[1] == "CUT":
            value = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", match[2], re.M)
            if value:
                cut[match[1]] = float(value[1])
    return sheet, cut


def macro_pin_shapes(paths, masters):
    shapes = {}
    for path in paths:
        text = read_text(path, "LEF")
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            if macro[1] not in masters:
                continue
            pins = shapes.setdefault(macro[1], {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", macro[2], re.S | re.M):
                for block in re.finditer(r"LAYER\s+(\S+)\s*;(.*?)(?=\bLAYER\b|\bEND\b)", pin[2], re.S):
                    for rect in re.finditer(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", block[2]):
                        pins.setdefault(pin[1], []).append((block[1],) + tuple(float(value) for value in rect.groups()))
    return shapes


def place_rect(rect, component, size):
    # DEF orientations about the placed lower-left corner
    x0, y0, x1, y1 = rect
    width, height = size
    transform = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "E": lambda x, y: (y, width - x), "W": lambda x, y: (height - y, x),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (height - y, width - x),
    }.get(component["orientation"])
    if transform is None:
        raise CheckError(f"orientation {component['orientation']} is not read")
    (ax, ay), (bx, by) = transform(x0, y0), transform(x1, y1)
    return (component["x"] + min(ax, bx), component["y"] + min(ay, by),
            component["x"] + max(ax, bx), component["y"] + max(ay, by))


def net_pins(path):
    # Pin names that each special net joins, as in "( * VDD! )"
    names = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        inside = False
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                head = re.match(r"\s*-\s+(\S+)\s+((?:\(\s*[^)]*\)\s*)+)", line)
                if head:
                    names[plain(head[1])] = re.findall(r"\(\s*\*\s+(\S+)\s*\)", head[2]) or [plain(head[1])]
    return names


# ------------------------------------------------------------------------------
# Conductors and their contacts
# ------------------------------------------------------------------------------
class Conductors:
    def __init__(self):
        self.items = []
        self.index = {}

    def add(self, layer, axis, line, low, high, width, kind, owner=None):
        number = len(self.items)
        self.items.append({"layer": layer, "axis": axis, "line": line, "low": low, "high": high, "width": width,
                           "kind": kind, "owner": owner, "points": [], "cells": []})
        reach = width / 2
        if axis == "x":
            box = (low - reach, line - reach, high + reach, line + reach)
        else:
            box = (line - reach, low - reach, line + reach, high + reach)
        for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.index.setdefault((layer, bx, by), []).append(number)
        return number

    def box(self, number):
        item = self.items[number]
        reach = item["width"] / 2
        if item["axis"] == "x":
            return (item["low"] - reach, item["line"] - reach, item["high"] + reach, item["line"] + reach)
        return (item["line"] - reach, item["low"] - reach, item["line"] + reach, item["high"] + reach)

    def at(self, layer, x, y):
        found = []
        for number in self.index.get((layer, int(x // BUCKET), int(y // BUCKET)), []):
            x0, y0, x1, y1 = self.box(number)
            if x0 - EPSILON <= x <= x1 + EPSILON and y0 - EPSILON <= y <= y1 + EPSILON:
                found.append(number)
        return found

    def position(self, number, x, y):
        item = self.items[number]
        along = x if item["axis"] == "x" else y
        return min(max(along, item["low"]), item["high"])


def merge_wires(wires):
    # Pieces of one layer, line and width that touch are one conductor
    groups = {}
    for wire in wires:
        (x0, y0), (x1, y1) = wire["from"], wire["to"]
        if y0 == y1:
            key, span = (wire["layer"], "x", y0, wire["width"]), (min(x0, x1), max(x0, x1))
        elif x0 == x1:
            key, span = (wire["layer"], "y", x0, wire["width"]), (min(y0, y1), max(y0, y1))
        else:
            raise CheckError(f"{wire['layer']} wire from ({x0}, {y0}) to ({x1}, {y1}) is not straight")
        groups.setdefault(key, []).append(span)
    merged = []
    for key, spans in groups.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high + 1e-3:
                high = max(high, end)
                continue
            merged.append(key + (low, high))
            low, high = start, end
        merged.append(key + (low, high))
    return merged


class Nodes:
    def __init__(self):
        self.parent = []

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[max(a, b)] = min(a, b)


# ------------------------------------------------------------------------------
# Network of one net
# ------------------------------------------------------------------------------
def build_network(net, layout, lef, args, sheet, cut_ohms, powers, volts, sources, joined):
    faults = []
    rail_layer = args.rail_layer
    conductors = Conductors()

    # Metal1 rails as the supply EM check finds them, other wires merged
    pieces, _ = find_rails(layout, net, rail_layer)
    rails = []
    for piece in pieces:
        rails.append(conductors.add(rail_layer, "x", piece["y"], piece["x0"], piece["x1"], piece["width"], "rail"))
    wires = [wire for wire in layout["special"].get(net, []) if wire["width"] > 0
             and not (wire["layer"] == rail_layer and wire["from"][1] == wire["to"][1])]
    for layer, axis, line, width, low, high in merge_wires(wires):
        conductors.add(layer, axis, line, low, high, width, "wire")

    # Macro supply pins
    pin_names = layout["net_pins"].get(net, [net])
    blocks = {name: item for name, item in layout["components"].items()
              if item["master"] in lef["macros"] and (lef["macros"][item["master"]]["class"] or "").startswith("BLOCK")}
    shapes = macro_pin_shapes(args.lef[1:], {item["master"] for item in blocks.values()})
    macro_stripes = {}
    for name, item in blocks.items():
        size = lef["macros"][item["master"]]["size"]
        for pin in pin_names:
            for layer, *rect in shapes.get(item["master"], {}).get(pin, []):
                x0, y0, x1, y1 = place_rect(rect, item, size)
                if x1 - x0 >= y1 - y0:
                    number = conductors.add(layer, "x", (y0 + y1) / 2, x0 + (y1 - y0) / 2, x1 - (y1 - y0) / 2,
                                            y1 - y0, "macro", (name, pin))
                else:
                    number = conductors.add(layer, "y", (x0 + x1) / 2, y0 + (x1 - x0) / 2, y1 - (x1 - x0) / 2,
                                            x1 - x0, "macro", (name, pin))
                macro_stripes.setdefault(name, []).append(number)

    for item in conductors.items:
        if item["layer"] not in sheet:
            raise CheckError(f"the technology LEF has no RESISTANCE RPERSQ for {item['layer']}")

    # Vias: each joins the conductors under its point on its two metals, or a pad of its own
    vias, pads, joins = [], {}, []
    for via in layout["special_vias"].get(net, []):
        definition = layout["vias"].get(via["via"])
        if not definition:
            raise CheckError(f"via {via['via']} of {net} has no DEF definition, so its cuts are unknown")
        if not definition.get("cut"):
            continue
        if not definition.get("cuts"):
            raise CheckError(f"DEF via {via['via']} has no cut array that can be counted")
        if definition["cut"] not in cut_ohms:
            raise CheckError(f"the technology LEF has no RESISTANCE for {definition['cut']}")
        x, y = via["at"][0] + definition["origin"][0], via["at"][1] + definition["origin"][1]
        ends = []
        for metal in definition["metal"]:
            touching = conductors.at(metal, x, y)
            if touching:
                ends.append([("conductor", number, conductors.position(number, x, y)) for number in touching])
                for number in touching:
                    conductors.items[number]["points"].append(conductors.position(number, x, y))
            else:
                ends.append([("pad", (metal, round(x, 4), round(y, 4)))])
        macro = any(reference[0] == "conductor" and conductors.items[reference[1]]["kind"] == "macro"
                    for references in ends for reference in references)
        vias.append({"cut": definition["cut"], "cuts": definition["cuts"], "at": (x, y), "name": via["via"],
                     "ends": ends, "macro": macro})

    # Same-layer overlaps join at the middle of the overlap
    for number, item in enumerate(conductors.items):
        x0, y0, x1, y1 = conductors.box(number)
        seen = set()
        for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                for other in conductors.index.get((item["layer"], bx, by), []):
                    if other <= number or other in seen:
                        continue
                    seen.add(other)
                    if item["kind"] == "macro" and conductors.items[other]["kind"] == "macro":
                        continue
                    u0, v0, u1, v1 = conductors.box(other)
                    if max(x0, u0) <= min(x1, u1) and max(y0, v0) <= min(y1, v1):
                        cx, cy = (max(x0, u0) + min(x1, u1)) / 2, (max(y0, v0) + min(y1, v1)) / 2
                        for side in (number, other):
                            conductors.items[side]["points"].append(conductors.position(side, cx, cy))
                        joins.append(((number, conductors.position(number, cx, cy)),
                                      (other, conductors.position(other, cx, cy))))

    # Taps
    points = sources.get(net) or pin_points(layout, net)
    taps = []
    for layer, x, y, *_ in points:
        touching = conductors.at(layer, float(x), float(y))
        if not touching:
            faults.append(f"{net} tap ({float(x):.2f}, {float(y):.2f}) on {layer} touches no {net} shape")
            continue
        number = touching[0]
        conductors.items[number]["points"].append(conductors.position(number, float(x), float(y)))
        taps.append((layer, float(x), float(y), number, conductors.position(number, float(x), float(y))))

    # Cells onto the rails
    strips = {}
    for pin in pin_names:
        strips.update(supply_strips(args.lef[1:], pin, rail_layer))
    lines = sorted({piece["y"] for piece in pieces})
    by_line = {line: [index for index, piece in enumerate(pieces) if piece["y"] == line] for line in lines}
    line_array = np.array(lines)
    unplaced = []
    for name, component in layout["components"].items():
        power = powers.get(name)
        if name in blocks or component["x"] is None:
            continue
        master = lef["macros"].get(component["master"])
        if component["master"] not in strips or master is None:
            if power and power > 0:
                unplaced.append((name, power, "has no supply pin on the rail layer"))
            continue
        if component["orientation"] not in ("N", "S", "FN", "FS"):
            raise CheckError(f"{name} has orientation {component['orientation']}, which is not read")
        width, height = master["size"]
        strip = strips[component["master"]]
        y = component["y"] + (strip if component["orientation"] in ("N", "FN") else height - strip)
        x0, x1 = component["x"], component["x"] + width
        rail = None
        if len(line_array):
            nearest = int(np.argmin(np.abs(line_array - y)))
            for index in by_line[lines[nearest]]:
                piece = pieces[index]
                if abs(piece["y"] - y) <= piece["width"] / 2 and x1 > piece["x0"] - 1e-3 and x0 < piece["x1"] + 1e-3:
                    rail = rails[index]
                    break
        if rail is None:
            if power and power > 0:
                unplaced.append((name, power, f"has its {net} pin at y {y:.3f} on no rail"))
            continue
        if power and power > 0:
            conductors.items[rail]["cells"].append(((x0 + x1) / 2, args.scale * power / volts))
    missing = [(name, power) for name, power in powers.items()
               if power > 0 and name not in layout["components"]]
    for name, power, reason in unplaced[:5]:
        faults.append(f"{net}: cell {name} ({1e3 * args.scale * power / volts:.4f} mA) {reason}")
    if len(unplaced) > 5:
        faults.append(f"{net}: {len(unplaced) - 5} more cells with power cannot be placed on a rail")
    if missing:
        faults.append(f"{net}: {len(missing)} instances with power are not in the DEF, among them {missing[0][0]}")

    # Nodes along every conductor
    nodes = Nodes()
    for item in conductors.items:
        spots = sorted(item["points"])
        kept = []
        for spot in spots:
            if not kept or spot - kept[-1] > 1e-3:
                kept.append(spot)
        item["spots"] = np.array(kept)
        item["nodes"] = np.array([nodes.new() for _ in kept], dtype=np.int64)

    def node_of(reference):
        if reference[0] == "pad":
            if reference[1] not in pads:
                pads[reference[1]] = nodes.new()
            return pads[reference[1]]
        _, number, spot = reference
        item = conductors.items[number]
        index = min(int(np.searchsorted(item["spots"], spot - 1e-3)), len(item["spots"]) - 1)
        return int(item["nodes"][index])

    for via in vias:
        ends = []
        for references in via["ends"]:
            members = [node_of(reference) for reference in references]
            for member in members[1:]:
                nodes.join(members[0], member)
            ends.append(members[0])
        via["nodes"] = ends
    for (a, pa), (b, pb) in joins:
        nodes.join(node_of(("conductor", a, pa)), node_of(("conductor", b, pb)))
    tap_nodes = [node_of(("conductor", number, spot)) for *_, number, spot in taps]

    # The macro views give no resistance between the ports of one supply pin.
    # Joining them is the other extreme, and the one that the IR analysis takes.
    if joined:
        first = {}
        for item in conductors.items:
            if item["kind"] == "macro" and len(item["nodes"]):
                anchor = first.setdefault(item["owner"], int(item["nodes"][0]))
                for node in item["nodes"]:
                    nodes.join(anchor, int(node))

    # Resistors: conductor pieces, then vias
    count = len(nodes.parent)
    ends_a, ends_b, conductance = [], [], []
    wire_edges = []
    for number, item in enumerate(conductors.items):
        if len(item["spots"]) < 2:
            continue
        lengths = np.diff(item["spots"])
        ohms = sheet[item["layer"]] * lengths / item["width"]
        ends_a.append(item["nodes"][:-1])
        ends_b.append(item["nodes"][1:])
        conductance.append(1.0 / np.maximum(ohms, 1e-9))
        wire_edges.append((number, len(item["spots"]) - 1))
    via_a = np.array([via["nodes"][0] for via in vias], dtype=np.int64)
    via_b = np.array([via["nodes"][1] for via in vias], dtype=np.int64)
    via_g = np.array([via["cuts"] / cut_ohms[via["cut"]] for via in vias])
    ends_a.append(via_a)
    ends_b.append(via_b)
    conductance.append(via_g)
    root = np.array([nodes.find(node) for node in range(count)], dtype=np.int64)
    labels, root = np.unique(root, return_inverse=True)
    edges_a = root[np.concatenate(ends_a)]
    edges_b = root[np.concatenate(ends_b)]
    edges_g = np.concatenate(conductance)

    # Loads: rail cells share between the two nodes of their span, macro current spreads along its pins
    loads = np.zeros(len(labels))
    for number in rails:
        item = conductors.items[number]
        if not item["cells"]:
            continue
        cells = np.array(item["cells"])
        if not len(item["spots"]):
            faults.append(f"{net} rail at y {item['line']:.2f} ({item['low']:.2f} to {item['high']:.2f}) carries "
                          f"{1e3 * cells[:, 1].sum():.3f} mA but has no via")
            continue
        spots, members = item["spots"], root[item["nodes"]]
        if len(spots) == 1:
            loads[members[0]] += cells[:, 1].sum()
            continue
        span = np.clip(np.searchsorted(spots, cells[:, 0]) - 1, 0, len(spots) - 2)
        low, high = spots[span], spots[span + 1]
        share = np.clip((high - cells[:, 0]) / (high - low), 0.0, 1.0)
        np.add.at(loads, members[span], cells[:, 1] * share)
        np.add.at(loads, members[span + 1], cells[:, 1] * (1 - share))
    for name, stripes in macro_stripes.items():
        power = powers.get(name, 0.0)
        if power <= 0:
            continue
        current = args.scale * power / volts
        fed = [number for number in stripes if len(conductors.items[number]["spots"])]
        if not fed:
            faults.append(f"{net}: macro {name} ({1e3 * current:.3f} mA) has no via onto its {net} pins")
            continue
        areas = np.array([(conductors.items[number]["high"] - conductors.items[number]["low"]
                           + conductors.items[number]["width"]) * conductors.items[number]["width"] for number in fed])
        for number, area in zip(fed, areas):
            item = conductors.items[number]
            reach = item["width"] / 2
            edges = np.concatenate([[item["low"] - reach], (item["spots"][1:] + item["spots"][:-1]) / 2,
                                    [item["high"] + reach]])
            np.add.at(loads, root[item["nodes"]], current * area / areas.sum() * np.diff(edges) / np.diff(edges).sum())
    for name in blocks:
        if powers.get(name, 0.0) > 0 and name not in macro_stripes:
            faults.append(f"{net}: macro {name} has power but no pin of {', '.join(pin_names)}")

    return {"conductors": conductors, "rails": rails, "vias": vias, "taps": taps, "tap_nodes": root[tap_nodes],
            "root": root, "count": len(labels), "a": edges_a, "b": edges_b, "g": edges_g, "loads": loads,
            "wire_edges": wire_edges, "via_count": len(vias)}, faults


# ------------------------------------------------------------------------------
# Solve
# ------------------------------------------------------------------------------
def solve(network):
    count, a, b, g = network["count"], network["a"], network["b"], network["g"]
    fixed = np.zeros(count, dtype=bool)
    fixed[network["tap_nodes"]] = True
    diagonal = np.bincount(a, g, count) + np.bincount(b, g, count)
    scale = np.where(diagonal > 0, diagonal, 1.0)

    def product(x):
        y = diagonal * x - np.bincount(a, g * x[b], count) - np.bincount(b, g * x[a], count)
        y[fixed] = 0.0
        return y

    # Jacobi-preconditioned conjugate gradients on the drop from the taps
    rhs = np.where(fixed, 0.0, network["loads"])
    x = np.zeros(count)
    r = rhs.copy()
    z = r / scale
    p = z.copy()
    rz = r @ z
    iterations = 0
    residual = np.abs(r).max()
    while residual > TOLERANCE and iterations < MAX_ITERATIONS:
        q = product(p)
        curvature = p @ q
        step = rz / curvature if curvature > 0 else 0.0
        x += step * p
        r -= step * q
        z = r / scale
        rz, previous = r @ z, rz
        p = z + (rz / previous if previous > 0 else 0.0) * p
        iterations += 1
        residual = np.abs(r).max()
    residual = np.abs(rhs - product(x)).max()
    return x, residual, iterations, (a, b, g)


def isolated_load(network, edges):
    # Load on nodes that no resistor path joins to a tap
    count = network["count"]
    a, b, _ = edges
    parent = np.arange(count)

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for u, v in zip(a.tolist(), b.tolist()):
        ru, rv = find(u), find(v)
        if ru != rv:
            parent[max(ru, rv)] = min(ru, rv)
    roots = np.array([find(node) for node in range(count)])
    fed = np.isin(roots, roots[network["tap_nodes"]])
    return int((~fed & (network["loads"] > 0)).sum()), network["loads"][~fed].sum()


# ------------------------------------------------------------------------------
# Currents and drops
# ------------------------------------------------------------------------------
def rail_spans(network, drop, sheet_ohms):
    # Between two vias a rail is a chain with both ends held, so its current is
    # the cells' share from each end plus the difference of the ends over the span
    spans, worst_drop = [], (0.0, None)
    conductors, root = network["conductors"], network["root"]
    for number in network["rails"]:
        item = conductors.items[number]
        spots = item["spots"]
        if not len(spots):
            continue
        cells = np.array(item["cells"]).reshape(-1, 2)
        cells = cells[np.argsort(cells[:, 0])]
        levels = drop[root[item["nodes"]]]
        per_um = sheet_ohms / item["width"]
        for index, x in enumerate(spots):
            if levels[index] > worst_drop[0]:
                worst_drop = (levels[index], (x, item["line"]))

        # Open ends past the first and last via
        for side, edge in ((0, item["low"]), (len(spots) - 1, item["high"])):
            beyond = cells[cells[:, 0] < spots[0]] if side == 0 else cells[cells[:, 0] > spots[-1]]
            current = beyond[:, 1].sum()
            if current > 0:
                distance = np.abs(beyond[:, 0] - spots[side])
                level = levels[side] + per_um * np.array(
                    [(beyond[:, 1] * np.minimum(distance, reach)).sum() for reach in distance])
                far = int(np.argmax(level))
                if level[far] > worst_drop[0]:
                    worst_drop = (level[far], (beyond[far, 0], item["line"]))
            spans.append({"y": item["line"], "x0": min(edge, spots[side]), "x1": max(edge, spots[side]),
                          "width": item["width"], "current": current, "difference": 0.0, "end": True})

        # Spans between vias
        start = np.searchsorted(cells[:, 0], spots, side="left")
        for index in range(len(spots) - 1):
            a, b = spots[index], spots[index + 1]
            length = b - a
            inner = cells[start[index]:start[index + 1]]
            inner = inner[(inner[:, 0] >= a) & (inner[:, 0] <= b)]
            from_a = (inner[:, 1] * (b - inner[:, 0]) / length).sum()
            from_b = (inner[:, 1] * (inner[:, 0] - a) / length).sum()
            difference = levels[index + 1] - levels[index]
            lateral = difference / (per_um * length)
            current = max(abs(from_a + lateral), abs(from_b - lateral))
            if len(inner):
                xs, amps = inner[:, 0], inner[:, 1]
                green = (np.minimum.outer(xs, xs) - a) * (b - np.maximum.outer(xs, xs)) / length
                level = levels[index] + difference * (xs - a) / length + per_um * green @ amps
                far = int(np.argmax(level))
                if level[far] > worst_drop[0]:
                    worst_drop = (level[far], (xs[far], item["line"]))
            spans.append({"y": item["line"], "x0": a, "x1": b, "width": item["width"], "current": current,
                          "difference": difference, "end": False})
    return spans, worst_drop


def ir_log(folder, net):
    # Worst drop of the sign-off IR run and its share of the supply, from its report
    path = os.path.join(folder, f"{net}.log")
    text = read_text(path, "IR log")
    worst = re.search(r"Worstcase IR drop\s*:\s*([\d.eE+-]+)\s*V", text)
    share = re.search(r"Percentage drop\s*:\s*([\d.eE+-]+)\s*%", text)
    supply = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)\s*V", text)
    if not (worst and share and supply):
        raise CheckError(f"{path}: no worst-case drop, percentage or supply voltage line")
    return float(worst[1]), float(share[1]), float(supply[1])


# ------------------------------------------------------------------------------
# Judged elements
# ------------------------------------------------------------------------------
class Elements:
    # Rail spans, strap pieces and via arrays of one solve, in network order
    def __init__(self):
        self.groups = []
        self.currents = []
        self.limits = []

    def add(self, layer, basis, currents, limits, where):
        currents = np.atleast_1d(np.asarray(currents, dtype=float))
        self.groups.append((layer, basis, len(currents), where))
        self.currents.append(currents)
        self.limits.append(np.broadcast_to(np.asarray(limits, dtype=float), currents.shape))

    def arrays(self):
        sizes = np.array([group[2] for group in self.groups], dtype=np.int64)
        owner = np.repeat(np.arange(len(self.groups)), sizes)
        first = np.concatenate([[0], np.cumsum(sizes)[:-1]])
        return np.concatenate(self.currents), np.concatenate(self.limits), owner, first

    def describe(self, index, owner, first):
        layer, basis, _, where = self.groups[owner[index]]
        return layer, basis, where(index - first[owner[index]])


def judged_elements(network, drop, edges, args, layers, sheet):
    elements = Elements()
    spans, worst = rail_spans(network, drop, sheet[args.rail_layer])
    rail_limit = layers[args.rail_layer]["dc_density"]
    for width in sorted({span["width"] for span in spans}):
        chosen = [span for span in spans if span["width"] == width]
        elements.add(args.rail_layer, f"{width:g} um", [1e3 * span["current"] for span in chosen],
                     rail_limit * width,
                     lambda index, chosen=chosen: f"({chosen[index]['x0']:.2f} to {chosen[index]['x1']:.2f}, "
                                                  f"{chosen[index]['y']:.2f})")

    a, b, g = edges
    flow = 1e3 * np.abs(g * (drop[a] - drop[b]))
    conductors = network["conductors"]
    offset = 0
    for number, pieces in network["wire_edges"]:
        item = conductors.items[number]
        if item["kind"] == "wire" and layers[item["layer"]]["dc_density"] is not None:
            def where(index, item=item):
                spot = (item["spots"][index] + item["spots"][index + 1]) / 2
                x, y = (spot, item["line"]) if item["axis"] == "x" else (item["line"], spot)
                return f"({x:.2f}, {y:.2f})"
            elements.add(item["layer"], f"{item['width']:g} um", flow[offset:offset + pieces],
                         layers[item["layer"]]["dc_density"] * item["width"], where)
        offset += pieces

    stack_current = {}
    for via, current in zip(network["vias"], flow[offset:offset + network["via_count"]]):
        label = f"{via['cut']} macro" if via["macro"] else via["cut"]
        elements.add(label, f"{via['cuts']} cuts", current, layers[via["cut"]]["dc_density"] * via["cuts"],
                     lambda _, via=via: f"({via['at'][0]:.2f}, {via['at'][1]:.2f})")
        stack_current[(via["cut"], round(via["at"][0], 3), round(via["at"][1], 3))] = current / 1e3
    return elements, spans, worst, stack_current


# ------------------------------------------------------------------------------
# Report of one net
# ------------------------------------------------------------------------------
MODELS = (("apart", False), ("joined", True))


def solve_model(net, name, joined, layout, lef, args, sheet, cut_ohms, powers, sources):
    started = time.time()
    network, faults = build_network(net, layout, lef, args, sheet, cut_ohms, powers, args.volts, sources, joined)
    built = time.time()
    drop, residual, iterations, edges = solve(network)
    solved = time.time()
    cells = sum(len(network["conductors"].items[number]["cells"]) for number in network["rails"])
    print(f"  ports {name:<6}: {network['count']} nodes, {len(edges[0])} resistors ({network['via_count']} via "
          f"arrays), {len(network['tap_nodes'])} taps held, {cells} cells on {len(network['rails'])} rails; "
          f"{iterations} iterations, largest node residual {residual:.2e} A, network {built - started:.1f} s, "
          f"solve {solved - built:.1f} s")
    if residual > TOLERANCE or not np.isfinite(residual):
        nodes, amps = isolated_load(network, edges)
        reason = f"; {nodes} loaded nodes with {1e3 * amps:.3f} mA reach no tap" if nodes else ""
        faults.append(f"{net} solve with the macro ports {name} did not converge: residual {residual:.2e} A after "
                      f"{iterations} iterations, over {TOLERANCE:.0e} A{reason}")
        return None, faults

    a, b, g = edges
    taps = []
    for node in network["tap_nodes"]:
        taps.append((g[a == node] * drop[b[a == node]]).sum() + (g[b == node] * drop[a[b == node]]).sum())
    elements, spans, (worst_level, worst_at), stack_current = judged_elements(network, drop, edges, args,
                                                                              lef["layers"], sheet)
    worst_node = float(drop.max())
    if worst_node > worst_level:
        worst_level, worst_at = worst_node, None
    return {"network": network, "drop": drop, "taps": taps, "elements": elements, "spans": spans,
            "worst_drop": worst_level, "worst_at": worst_at, "stack_current": stack_current}, faults


def check_net(net, layout, lef, args, sheet, cut_ohms, powers, sources):
    layers = lef["layers"]
    print()
    print(f"{net}:")
    models, faults = {}, []
    for name, joined in MODELS:
        model, model_faults = solve_model(net, name, joined, layout, lef, args, sheet, cut_ohms, powers, sources)
        faults += [fault for fault in model_faults if fault not in faults]
        if model is None:
            return faults, None
        models[name] = model
    apart, joined = models["apart"], models["joined"]

    # Taps under both models
    print(f"  {'tap':<5} {'layer':<10} {'x um':>8} {'y um':>8} {'apart mA':>9} {'joined mA':>10}  (1.25 times peak)")
    for index, (layer, x, y, *_) in enumerate(apart["network"]["taps"]):
        print(f"  {index + 1:<5} {layer:<10} {x:>8.2f} {y:>8.2f} {1e3 * apart['taps'][index]:>9.2f} "
              f"{1e3 * joined['taps'][index]:>10.2f}")
    print(f"  {'all':<5} {'':<10} {'':>8} {'':>8} {1e3 * sum(apart['taps']):>9.2f} {1e3 * sum(joined['taps']):>10.2f}"
          f"  (cells and macros {1e3 * apart['network']['loads'].sum():.2f} mA)")

    # Drop under both models
    for name, model in models.items():
        level, spot = model["worst_drop"], model["worst_at"]
        print(f"  worst drop, ports {name:<6}: {1e3 * level:.3f} mV at 1.25 times peak, {1e3 * level / args.scale:.3f} mV "
              f"({100 * level / args.scale / args.volts:.2f}%) at peak"
              + (f", on the rail at ({spot[0]:.2f}, {spot[1]:.2f})" if spot else ""))
    if args.ir:
        try:
            run_drop, run_share, run_volts = ir_log(args.ir, net)
            print(f"  sign-off IR run at peak: worst drop {1e3 * run_drop:.2f} mV ({run_share:.2f}%)")
            if run_volts > 0 and abs(run_volts - args.volts) > 1e-6:
                faults.append(f"{net}: the IR run is at {run_volts:g} V, the currents were taken at {args.volts:g} V")
        except CheckError as error:
            faults.append(str(error))

    # Present bound beside the solve with the ports apart
    bound = compare_bound(net, apart["network"], apart["drop"], apart["spans"], apart["stack_current"], layout, lef,
                          args, sheet, powers, faults)

    # Each element takes the worse of its two shares
    apart_current, limit, owner, first = apart["elements"].arrays()
    joined_current, joined_limit, joined_owner, _ = joined["elements"].arrays()
    if len(joined_current) != len(apart_current) or not np.array_equal(owner, joined_owner) \
            or not np.allclose(limit, joined_limit):
        raise CheckError(f"{net}: the two models do not give the same elements")
    apart_share, joined_share = apart_current / limit, joined_current / limit
    share = np.maximum(apart_share, joined_share)
    groups = apart["elements"].groups
    labels = np.array([groups[index][0] for index in owner])

    print(f"  {'layer':<14} {'limit':>10} {'limit mA':>9} {'apart mA':>9} {'apart':>7} {'joined mA':>9} "
          f"{'joined':>7} {'over':>5} {'bound':>7}  at")
    order = [name for name in layers if name in labels or f"{name} macro" in labels]
    for layer in [label for name in order for label in (name, f"{name} macro") if label in labels]:
        members = np.flatnonzero(labels == layer)
        index = int(members[np.argmax(share[members])])
        _, basis, where = apart["elements"].describe(index, owner, first)
        over = int((share[members] > args.derate).sum())
        beside = bound.get(layer) if bound else None
        print(f"  {layer:<14} {basis:>10} {limit[index]:>9.3f} {apart_current[index]:>9.3f} "
              f"{100 * apart_share[index]:>6.1f}% {joined_current[index]:>9.3f} {100 * joined_share[index]:>6.1f}% "
              f"{over:>5} {'-' if beside is None else format(100 * beside, '.1f') + '%':>7}  {where}")
        if share[index] > args.derate:
            model = "joined" if joined_share[index] >= apart_share[index] else "apart"
            faults.append(f"{net} {layer} at {100 * share[index]:.1f}% of its limit with the macro ports {model}, "
                          f"over {100 * args.derate:.0f}%")

    # Every element over the limit, worst first
    over = np.flatnonzero(share > args.derate)
    for index in over[np.argsort(-share[over])][:20]:
        layer, basis, where = apart["elements"].describe(index, owner, first)
        print(f"  over   {layer:<14} {basis:>10} apart {100 * apart_share[index]:5.1f}%  joined "
              f"{100 * joined_share[index]:5.1f}%  {where}")
    if len(over) > 20:
        print(f"  over   {len(over) - 20} more elements")
    return faults, {"taps": (apart["taps"], joined["taps"])}


def compare_bound(net, network, drop, spans, stack_current, layout, lef, args, sheet, powers, faults):
    # The present bound needs the IR run's pin voltages. Its rail spans and
    # stacks are matched to the solved ones by place.
    if not args.ir:
        print("  not compared: no IR run given, so the present bound and the run's stack differences are left out")
        return None
    path = os.path.join(args.ir, f"{net}.voltage.csv")
    try:
        voltages = read_voltages(path)
    except CheckError as error:
        faults.append(str(error))
        return None
    layers = lef["layers"]
    pieces, _ = find_rails(layout, net, args.rail_layer)
    _, arrays = index_layout(layout, net)
    stack_cut = [array for array in unique_arrays(arrays) if array["cut"] == args.stack_vias[0]]
    strips = {}
    for pin in layout["net_pins"].get(net, [net]):
        strips.update(supply_strips(args.lef[1:], pin, args.rail_layer))
    load_rails(pieces, layout, lef, strips, powers, voltages, args.volts, stack_cut)
    bound_spans, bound_stacks, _ = bound_rails(pieces, sheet[args.rail_layer], net)

    # Rail spans, solved against bounded
    solved = {(round(span["y"], 3), round(span["x0"], 3), round(span["x1"], 3)): span for span in spans}
    rail_limit = layers[args.rail_layer]["dc_density"]
    worst_bound = {args.rail_layer: 0.0}
    matched, over, differences = 0, [], []
    for span in bound_spans:
        bounded = args.scale * span["current"]
        worst_bound[args.rail_layer] = max(worst_bound[args.rail_layer], 1e3 * bounded / (rail_limit * span["width"]))
        key = (round(span["y"], 3), round(span["x0"], 3), round(span["x1"], 3))
        mine = solved.get(key)
        if mine is None:
            continue
        matched += 1
        if mine["current"] > bounded * (1 + 1e-9):
            over.append((1e3 * mine["current"] / (rail_limit * span["width"]), 1e3 * (mine["current"] - bounded), key))
        if not mine["end"]:
            run = span["lateral"] * sheet[args.rail_layer] * (span["x1"] - span["x0"]) / span["width"]
            differences.append((abs(mine["difference"]) / args.scale, run, key))

    # Stacks, solved against bounded
    stacks_over, stacks_matched = [], 0
    for cut in args.stack_vias:
        cuts = {(round(array["at"][0], 3), round(array["at"][1], 3)): array["cuts"]
                for array in unique_arrays(arrays) if array["cut"] == cut}
        for stack in bound_stacks:
            key = (round(stack["at"][0], 3), round(stack["at"][1], 3))
            if key not in cuts:
                continue
            limit = layers[cut]["dc_density"] * cuts[key]
            worst_bound[cut] = max(worst_bound.get(cut, 0.0), 1e3 * args.scale * stack["current"] / limit)
            current = stack_current.get((cut,) + key)
            if current is None:
                continue
            stacks_matched += cut == args.stack_vias[0]
            if cut == args.stack_vias[0] and current > args.scale * stack["current"] * (1 + 1e-9):
                stacks_over.append((1e3 * current / limit, 1e3 * (current - args.scale * stack["current"]), key))

    print(f"  present bound: {len(bound_spans)} rail spans, {matched} matched, {len(over)} over their bound"
          + (f", largest excess {max(item[1] for item in over):.4f} mA, highest share among them "
             f"{100 * max(over)[0]:.1f}% at ({max(over)[2][1]:.2f} to {max(over)[2][2]:.2f}, {max(over)[2][0]:.2f})"
             if over else ""))
    print(f"  present bound: {stacks_matched} stacks matched, {len(stacks_over)} over their bound"
          + (f", largest excess {max(item[1] for item in stacks_over):.4f} mA, highest share among them "
             f"{100 * max(stacks_over)[0]:.1f}%" if stacks_over else ""))
    if differences:
        own = np.array([item[0] for item in differences])
        run = np.array([item[1] for item in differences])
        larger = [item for item in differences if item[0] > item[1]]
        print(f"  stack differences at peak over {len(differences)} spans, IR run against solved: median "
              f"{1e3 * np.median(run):.4f} against {1e3 * np.median(own):.4f} mV, largest {1e3 * run.max():.4f} "
              f"against {1e3 * own.max():.4f} mV")
        if larger:
            worst = max(larger, key=lambda item: item[0] - item[1])
            print(f"  {len(larger)} spans have a larger solved difference than the IR run's, largest excess "
                  f"{1e3 * (worst[0] - worst[1]):.4f} mV ({1e3 * worst[0]:.4f} against {1e3 * worst[1]:.4f} mV "
                  f"at {worst[2][1]:.2f} to {worst[2][2]:.2f}, y {worst[2][0]:.2f})")

    # Drop at each stack against the run's pin voltage beside it
    conductors = network["conductors"]
    rails = {(round(conductors.items[number]["line"], 3), round(conductors.items[number]["low"], 3)): number
             for number in network["rails"]}
    level = np.median([value for piece in pieces for _, value in piece["pins"]] or [0.0])
    reference = args.volts if level > args.volts / 2 else 0.0
    pairs = []
    for piece in pieces:
        number = rails.get((round(piece["y"], 3), round(piece["x0"], 3)))
        if number is None or not piece["pins"]:
            continue
        pins = np.array(piece["pins"])
        item = conductors.items[number]
        for spot, node in zip(item["spots"], item["nodes"]):
            nearest = int(np.argmin(np.abs(pins[:, 0] - spot)))
            if abs(pins[nearest, 0] - spot) <= 3.0:
                pairs.append((abs(pins[nearest, 1] - reference), drop[network["root"][node]] / args.scale))
    if pairs:
        pairs = np.array(pairs)
        ratio = pairs[:, 1] / np.maximum(pairs[:, 0], 1e-12)
        print(f"  stack drops at peak over {len(pairs)} stacks, IR run against solved: median "
              f"{1e3 * np.median(pairs[:, 0]):.3f} against {1e3 * np.median(pairs[:, 1]):.3f} mV; solved over run "
              f"{np.percentile(ratio, 1):.2f} to {np.percentile(ratio, 99):.2f} (1st to 99th percentile), "
              f"median {np.median(ratio):.2f}")
    return worst_bound


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Solve each supply net as drawn and judge rail and via EM.")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--power", required=True, help="power per instance of the sign-off run (instances.tsv)")
    parser.add_argument("--config", help="sign-off configuration, for [power] sources")
    parser.add_argument("--ir", help="folder of the sign-off IR run, for its drop and pin voltages")
    parser.add_argument("--net", action="append", default=None)
    parser.add_argument("--volts", type=float, default=1.2, help="supply of the power corner")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the peak workload's current")
    parser.add_argument("--derate", type=float, default=0.60, help="allowed share of DCCURRENTDENSITY")
    parser.add_argument("--rail-layer", default="Metal1")
    parser.add_argument("--macro-via", default="Via4")
    args = parser.parse_args()
    args.stack_vias = ["Via1", "Via2", "Via3", "Via4"]
    started = time.time()

    try:
        lef = read_lef(args.lef)
        sheet, cut_ohms = resistances(args.lef[0])
        layout = read_def(args.def_file, ("COMPONENTS", "PINS", "SPECIALNETS"))
        layout["net_pins"] = net_pins(args.def_file)
        powers = read_instance_power(args.power)
        sources = read_sources(args.config) if args.config else {}
    except CheckError as error:
        print(f"rail_em: FAIL {error}")
        return 1
    if args.rail_layer not in sheet:
        print(f"rail_em: FAIL the technology LEF has no RESISTANCE RPERSQ for {args.rail_layer}")
        return 1

    print(f"read   {args.lef[0]}: sheet resistance " + ", ".join(f"{name} {value:g}" for name, value in sheet.items())
          + " ohm/sq; cut resistance " + ", ".join(f"{name} {value:g}" for name, value in cut_ohms.items()) + " ohm")
    print(f"read   {args.def_file}, {len(layout['components'])} instances")
    print(f"read   {args.power}: {len(powers)} instances, current {args.scale:g} x P / {args.volts:g} V")
    print(f"limit  {100 * args.derate:.0f}% of DCCURRENTDENSITY on the solved currents")
    print("macro  each element judged with the ports of a macro supply pin apart (joined by the grid only) and "
          "joined into one node, at the worse of the two")

    faults = []
    for net in args.net or ["VDD", "VSS"]:
        try:
            net_faults, _ = check_net(net, layout, lef, args, sheet, cut_ohms, powers, sources)
        except CheckError as error:
            print(f"rail_em: FAIL {error}")
            return 1
        faults += net_faults

    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 ** 2
    print()
    print(f"time   {time.time() - started:.1f} s, peak memory {memory:.2f} GB")
    for fault in faults:
        print(f"rail_em: FAIL {fault}")
    if faults:
        return 1
    print(f"rail_em: PASS every rail span and via array within {100 * args.derate:.0f}% at {args.scale:g} times peak "
          "on the solved network, with the macro ports apart and joined")
    return 0


if __name__ == "__main__":
    sys.exit(main())

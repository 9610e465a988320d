#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# supply_em.py  Supply wire and via currents against the EM limits
# ------------------------------------------------------------------------------
import argparse
import csv
import os
import re
import sys

import numpy as np

from layout_files import CheckError, macro_box, plain, read_def, read_lef, read_text
from tap_feed import pin_points, read_sources

# Columns of the IR run's current file, folded to lower-case letters and
# digits: two nodes (layer, x and y in um each) and the current in amperes,
# given as a magnitude
COLUMNS = {
    "current": "current",
    "layer0": "node0layer",
    "layer1": "node1layer",
    "x0": "node0xlocation",
    "y0": "node0ylocation",
    "x1": "node1xlocation",
    "y1": "node1ylocation",
}
VOLTAGE_COLUMNS = ("instance", "xlocation", "ylocation", "voltage")


def fold(name):
    return re.sub(r"[^a-z0-9]", "", name.lower())


def map_columns(header, path):
    folded = [fold(name) for name in header]
    missing = [concept for concept, name in COLUMNS.items() if name not in folded]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)} column in header {header}")
    mapping = {concept: folded.index(name) for concept, name in COLUMNS.items()}
    unknown = [header[index] for index in range(len(header)) if index not in mapping.values()]
    return mapping, unknown


def read_currents(path, layers):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read current file {path}: {error.strerror}")
    order = [name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")]
    with handle:
        lines = [line for line in handle if line.strip()]
    if len(lines) < 2:
        raise CheckError(f"{path}: no data rows")
    reader = csv.reader(lines)
    header = [name.strip() for name in next(reader)]
    mapping, unknown = map_columns(header, path)

    rows = []
    for number, fields in enumerate(reader, 2):
        fields = [field.strip() for field in fields]
        if len(fields) != len(header):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")

        def value(concept):
            try:
                return float(fields[mapping[concept]])
            except ValueError:
                raise CheckError(f"{path}:{number}: {header[mapping[concept]]} '{fields[mapping[concept]]}' is not a number")

        row = {"line": number, "index": len(rows), "current": abs(value("current")),
               "from": (value("x0"), value("y0")), "to": (value("x1"), value("y1"))}
        low, high = fields[mapping["layer0"]], fields[mapping["layer1"]]
        row["ends"] = (low, high)
        if low == high:
            layer = low
        elif low in order and high in order and abs(order.index(low) - order.index(high)) == 2:
            layer = order[(order.index(low) + order.index(high)) // 2]
        else:
            raise CheckError(f"{path}:{number}: no single cut layer between {low} and {high}")
        if layer not in layers:
            raise CheckError(f"{path}:{number}: layer {layer} is not in the technology LEF")
        row["layer"] = layer
        row["type"] = layers[layer]["type"]
        rows.append(row)
    return rows, header, unknown


def read_voltages(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read voltage file {path}: {error.strerror}")
    with handle:
        reader = csv.reader(line for line in handle if line.strip())
        header = [fold(name) for name in next(reader, [])]
        missing = [name for name in VOLTAGE_COLUMNS if name not in header]
        if missing:
            raise CheckError(f"{path}: no {', '.join(missing)} column")
        columns = [header.index(name) for name in VOLTAGE_COLUMNS]
        voltages = {}
        for number, fields in enumerate(reader, 2):
            try:
                name, x, y, volts = (fields[index] for index in columns)
                voltages.setdefault(plain(name.strip()), []).append((float(x), float(y), float(volts)))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unread line")
    if not voltages:
        raise CheckError(f"{path}: no data rows")
    return voltages


def read_instance_power(path):
    powers = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read instance power {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise CheckError(f"{path}: no instance or total_w column")
        name, total = header.index("instance"), header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                powers[fields[name]] = float(fields[total])
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unread line")
    return powers


# ------------------------------------------------------------------------------
# Wire widths and via arrays from the DEF
# ------------------------------------------------------------------------------
BUCKET = 20.0
REACH = 10.0


def buckets_of(x0, y0, x1, y1):
    for bx in range(int(min(x0, x1) // BUCKET), int(max(x0, x1) // BUCKET) + 1):
        for by in range(int(min(y0, y1) // BUCKET), int(max(y0, y1) // BUCKET) + 1):
            yield bx, by


def index_layout(layout, net):
    wires, arrays = {}, {}
    for wire in layout["special"].get(net, []):
        (x0, y0), (x1, y1) = wire["from"], wire["to"]
        half = wire["width"] / 2
        for key in buckets_of(x0 - half, y0 - half, x1 + half, y1 + half):
            wires.setdefault((wire["layer"],) + key, []).append(wire)
    for via in layout["special_vias"].get(net, []):
        definition = layout["vias"].get(via["via"])
        if not definition or not definition.get("cut"):
            continue
        if not definition.get("cuts"):
            raise CheckError(f"DEF via {via['via']} has no cut array that can be counted")
        at = (via["at"][0] + definition["origin"][0], via["at"][1] + definition["origin"][1])
        array = {"cut": definition["cut"], "cuts": definition["cuts"], "at": at, "name": via["via"],
                 "array": definition["array"], "metal": definition["metal"], "current": 0.0, "rows": 0,
                 "members": []}
        key = (int(at[0] // BUCKET), int(at[1] // BUCKET))
        arrays.setdefault((definition["cut"],) + key, []).append(array)
        for layer, pad in definition["metal"].items():
            arrays.setdefault((layer,) + key, []).append(array)
    return wires, arrays


def unique_arrays(arrays):
    return list({id(array): array for items in arrays.values() for array in items}.values())


def inside(point, centre, size, margin=0.0):
    return (abs(point[0] - centre[0]) <= size[0] / 2 + margin + 1e-6
            and abs(point[1] - centre[1]) <= size[1] / 2 + margin + 1e-6)


def nearby(index, layer, row, reach):
    (x0, y0), (x1, y1) = row["from"], row["to"]
    seen = set()
    for key in buckets_of(x0 - reach, y0 - reach, x1 + reach, y1 + reach):
        for item in index.get((layer,) + key, []):
            if id(item) not in seen:
                seen.add(id(item))
                yield item


def wire_width(wires, arrays, row):
    best = None
    (ax, ay), (bx, by) = row["from"], row["to"]
    for wire in nearby(wires, row["layer"], row, 0.0):
        (x0, y0), (x1, y1) = wire["from"], wire["to"]
        half = wire["width"] / 2 + 1e-3
        if all(min(x0, x1) - half <= x <= max(x0, x1) + half and min(y0, y1) - half <= y <= max(y0, y1) + half
               for x, y in ((ax, ay), (bx, by))):
            best = max(best or 0.0, wire["width"])
    if best is None:
        # A short piece inside a via array's landing pad, as wide as the pad across it
        for array in nearby(arrays, row["layer"], row, BUCKET):
            pad = array["metal"].get(row["layer"])
            if pad and inside(row["from"], array["at"], pad) and inside(row["to"], array["at"], pad):
                across = pad[1] if abs(bx - ax) >= abs(by - ay) else pad[0]
                best = max(best or 0.0, across)
    return best


def via_array(arrays, row):
    # The run joins the nearest grid nodes of two layers, which can lie a node
    # pitch away from the via itself, so each row goes to the nearest array.
    x0, x1 = sorted((row["from"][0], row["to"][0]))
    y0, y1 = sorted((row["from"][1], row["to"][1]))
    best, distance = None, REACH
    for array in nearby(arrays, row["layer"], row, REACH + BUCKET):
        dx = max(x0 - array["at"][0], 0.0, array["at"][0] - x1)
        dy = max(y0 - array["at"][1], 0.0, array["at"][1] - y1)
        gap = (dx * dx + dy * dy) ** 0.5
        if gap <= distance:
            best, distance = array, gap
    return best


# ------------------------------------------------------------------------------
# Rails, stacks and the cells on them
# ------------------------------------------------------------------------------
def supply_strips(paths, net, layer):
    # Height of each cell's widest supply rectangle on the rail layer, in the
    # cell's own frame. The cell pin takes the net's name.
    strips = {}
    for path in paths:
        text = read_text(path, "LEF")
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            pin = re.search(rf"^\s*PIN\s+{re.escape(net)}\s*\n(.*?)^\s*END\s+{re.escape(net)}\b", macro[2], re.S | re.M)
            if not pin:
                continue
            best = None
            for shapes in re.finditer(r"LAYER\s+(\S+)\s*;(.*?)(?=\bLAYER\b|\bEND\b)", pin[1], re.S):
                if shapes[1] != layer:
                    continue
                for rect in re.finditer(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", shapes[2]):
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    if best is None or abs(x1 - x0) > best[0]:
                        best = (abs(x1 - x0), (y0 + y1) / 2)
            if best:
                strips[macro[1]] = best[1]
    return strips


def sheet_resistance(path, layer):
    text = read_text(path, "LEF")
    block = re.search(rf"^\s*LAYER\s+{re.escape(layer)}\s*\n(.*?)^\s*END\s+{re.escape(layer)}\b", text, re.S | re.M)
    value = re.search(r"^\s*RESISTANCE\s+RPERSQ\s+([\d.]+)\s*;", block[1], re.M) if block else None
    if not value:
        raise CheckError(f"{path}: no RESISTANCE RPERSQ for {layer}")
    return float(value[1])


def find_rails(layout, net, layer):
    rails, others = {}, []
    for wire in layout["special"].get(net, []):
        if wire["layer"] != layer or wire["width"] <= 0:
            continue
        (x0, y0), (x1, y1) = wire["from"], wire["to"]
        if y0 != y1:
            others.append(wire)
            continue
        rails.setdefault((round(y0, 3), wire["width"]), []).append(sorted((x0, x1)))

    # Abutting pieces of one rail are one conductor
    pieces = []
    for (y, width), spans in sorted(rails.items()):
        spans.sort()
        start, end = spans[0]
        for x0, x1 in spans[1:] + [[None, None]]:
            if x0 is not None and x0 <= end + 1e-3:
                end = max(end, x1)
                continue
            pieces.append({"y": y, "width": width, "x0": start, "x1": end, "stacks": [], "cells": [], "pins": []})
            if x0 is not None:
                start, end = x0, x1
    return pieces, others


def rail_index(pieces):
    lines = sorted({piece["y"] for piece in pieces})
    return np.array(lines), {line: [piece for piece in pieces if piece["y"] == line] for line in lines}


def rail_at(index, y, x0, x1):
    lines, by_line = index
    if not len(lines):
        return None
    position = int(np.clip(np.searchsorted(lines, y), 1, len(lines) - 1)) if len(lines) > 1 else 0
    if position and abs(lines[position - 1] - y) < abs(lines[position] - y):
        position -= 1
    for piece in by_line[lines[position]]:
        if abs(piece["y"] - y) <= piece["width"] / 2 and x1 > piece["x0"] - 1e-3 and x0 < piece["x1"] + 1e-3:
            return piece
    return None


def load_rails(pieces, layout, lef, strips, powers, voltages, volts, stack_cut):
    faults = []
    index = rail_index(pieces)
    for array in stack_cut:
        piece = rail_at(index, array["at"][1], array["at"][0], array["at"][0])
        if piece:
            piece["stacks"].append(array["at"][0])

    off = []
    for name, component in layout["components"].items():
        master = lef["macros"].get(component["master"])
        if component["master"] not in strips or master is None or component["x"] is None:
            continue
        width, height = master["size"]
        orientation = component["orientation"]
        if orientation not in ("N", "S", "FN", "FS"):
            raise CheckError(f"{name} has orientation {orientation}, which is not read")
        strip = strips[component["master"]] if orientation in ("N", "FN") else height - strips[component["master"]]
        x0, x1, y = component["x"], component["x"] + width, component["y"] + strip
        current = max(powers.get(name, 0.0), 0.0) / volts
        piece = rail_at(index, y, x0, x1)
        if piece is None:
            off.append((name, current))
            continue
        piece["cells"].append((x0, x1, current))
        for x, _, value in voltages.get(name, []):
            piece["pins"].append((x, value))
    if any(current > 0 for _, current in off):
        name, current = max(off, key=lambda item: item[1])
        faults.append(f"{len(off)} cells lie on no rail, among them {name} with {1000 * current:.4f} mA")
    return faults


def bound_rails(pieces, resistance, net):
    # Between two stacks a rail is a plain conductor feeding its cells. By
    # superposition its current is the cells' part with both stacks at one
    # voltage, largest at a stack and there the share of the span's cells that
    # the stack supplies, plus the difference of the stack voltages over the
    # span's resistance. That difference is taken from the run at the pins
    # beside each stack, on both sides, and the largest of the four pairs is
    # used. The run's rails conduct worse than the drawn ones, so its
    # differences are the larger. Past the last stack a rail ends open and
    # carries its cells alone.
    spans, stacks, faults = [], [], []
    for piece in pieces:
        xs = sorted(set(piece["stacks"]))
        cells = np.array(piece["cells"]).reshape(-1, 3)
        left, right, current = cells[:, 0], cells[:, 1], cells[:, 2]
        if not xs:
            if current.sum() > 0:
                faults.append(f"{net} rail at y {piece['y']:.2f} ({piece['x0']:.2f} to {piece['x1']:.2f}) has no stack")
            continue
        pins = np.array(sorted(piece["pins"])).reshape(-1, 2)

        def beside(x, low, high):
            near = []
            west = np.nonzero((pins[:, 0] <= x) & (pins[:, 0] >= low))[0]
            east = np.nonzero((pins[:, 0] >= x) & (pins[:, 0] <= high))[0]
            if len(west):
                near.append(pins[west[-1], 1])
            if len(east):
                near.append(pins[east[0], 1])
            return near

        feeds = {x: [0.0, 0.0] for x in xs}
        feeds[xs[0]][0] = current[left < xs[0]].sum()
        feeds[xs[-1]][1] = current[right > xs[-1]].sum()
        for a, b in zip(xs, xs[1:]):
            length = b - a
            inner = (right > a) & (left < b)
            from_a = (current[inner] * (b - np.maximum(left[inner], a)) / length).sum()
            from_b = (current[inner] * (np.minimum(right[inner], b) - a) / length).sum()
            near_a = beside(a, xs[xs.index(a) - 1] if a != xs[0] else piece["x0"], b)
            near_b = beside(b, a, xs[xs.index(b) + 1] if b != xs[-1] else piece["x1"])
            if not near_a or not near_b:
                faults.append(f"{net} rail at y {piece['y']:.2f}: no pin voltage of the run beside the stack at "
                              f"x {a if not near_a else b:.2f}")
                continue
            lateral = max(abs(va - vb) for va in near_a for vb in near_b) / (resistance * length / piece["width"])
            cells_part = max(from_a, from_b)
            spans.append({"y": piece["y"], "x0": a, "x1": b, "width": piece["width"], "cells": cells_part,
                          "lateral": lateral, "current": cells_part + lateral})
            feeds[a][1] = from_a + lateral
            feeds[b][0] = from_b + lateral
        for x, (west, east) in feeds.items():
            stacks.append({"at": (x, piece["y"]), "current": west + east})
        for x, side in ((xs[0], 0), (xs[-1], 1)):
            spans.append({"y": piece["y"], "x0": piece["x0"] if side == 0 else x, "x1": x if side == 0 else piece["x1"],
                          "width": piece["width"], "cells": feeds[x][side], "lateral": 0.0, "current": feeds[x][side]})
    return spans, stacks, faults


# ------------------------------------------------------------------------------
# Node balance
# ------------------------------------------------------------------------------
# A node balances when some choice of directions makes its rows and its cell
# or macro current add up to zero within this share of the currents there
# plus this floor, in amperes. The file prints four significant digits.
BALANCE_SHARE = 1e-3
BALANCE_FLOOR = 1e-8
SIGN_LIMIT = 12


def node_table(rows):
    index, ends = {}, np.empty((len(rows), 2), dtype=np.int64)
    for number, row in enumerate(rows):
        ends[number, 0] = index.setdefault((row["ends"][0],) + row["from"], len(index))
        ends[number, 1] = index.setdefault((row["ends"][1],) + row["to"], len(index))
    nodes = list(index)
    flat = ends.ravel()
    order = np.argsort(flat, kind="stable")
    return {"nodes": nodes, "ends": ends, "rows": order // 2,
            "starts": np.concatenate([[0], np.cumsum(np.bincount(flat, minlength=len(nodes)))]),
            "layer": np.array([node[0] for node in nodes]),
            "x": np.array([node[1] for node in nodes]), "y": np.array([node[2] for node in nodes])}


def smallest_sum(currents):
    # Smallest magnitude that the currents can add up to with free signs
    count = currents.shape[1]
    if count > SIGN_LIMIT:
        return np.maximum(0.0, 2 * currents.max(axis=1) - currents.sum(axis=1))
    choices = np.arange(2 ** (count - 1))[:, None] >> np.arange(count - 1)[None, :] & 1
    signs = np.hstack([np.ones((len(choices), 1)), 1 - 2 * choices])
    best = np.empty(len(currents))
    for start in range(0, len(currents), 65536):
        best[start:start + 65536] = np.abs(currents[start:start + 65536] @ signs.T).min(axis=1)
    return best


def node_balance(rows, table, allowance, skip):
    magnitude = np.array([row["current"] for row in rows])
    starts = table["starts"]
    degree = np.diff(starts)
    sorted_currents = magnitude[table["rows"]]
    residual, total = np.zeros(len(degree)), np.zeros(len(degree))
    for size in np.unique(degree):
        if size == 0:
            continue
        members = np.nonzero(degree == size)[0]
        currents = sorted_currents[starts[members][:, None] + np.arange(size)[None, :]]
        total[members] = currents.sum(axis=1)
        residual[members] = np.maximum(0.0, smallest_sum(currents) - allowance[members])
    residual[skip] = 0.0
    return residual, residual > BALANCE_SHARE * total + BALANCE_FLOOR


def node_allowance(table, rail_layer, pieces, macros, macro_currents, below_via):
    # Rail nodes take the current of every cell over them, pin nodes included.
    # Nodes inside a macro under its hookup layer take the whole macro current.
    layer, x, y = table["layer"], table["x"], table["y"]
    allowance = np.zeros(len(layer))
    lines = np.array(sorted({piece["y"] for piece in pieces}))
    on_rail = np.nonzero(layer == rail_layer)[0]
    if len(lines) and len(on_rail):
        nearest = np.clip(np.searchsorted(lines, y[on_rail]), 1, len(lines) - 1) if len(lines) > 1 \
            else np.zeros(len(on_rail), dtype=int)
        if len(lines) > 1:
            nearest -= (np.abs(y[on_rail] - lines[nearest - 1]) < np.abs(y[on_rail] - lines[nearest]))
        for line_index, line in enumerate(lines):
            members = on_rail[nearest == line_index]
            cells = [cell for piece in pieces if piece["y"] == line for cell in piece["cells"]]
            if not len(members) or not cells:
                continue
            cells = np.array(cells)
            edges = np.concatenate([cells[:, 0] - 1e-3, cells[:, 1] + 1e-3])
            steps = np.concatenate([cells[:, 2], -cells[:, 2]])
            order = np.argsort(edges, kind="stable")
            covered = np.concatenate([[0.0], np.cumsum(steps[order])])
            allowance[members] += np.maximum(covered[np.searchsorted(edges[order], x[members], side="right")], 0.0)
    for name, box in macros.items():
        members = (x >= box[0]) & (x <= box[2]) & (y >= box[1]) & (y <= box[3]) & np.isin(layer, below_via)
        allowance[members] += macro_currents.get(name, 0.0)
    return allowance


# ------------------------------------------------------------------------------
# Judgement on the file's rows
# ------------------------------------------------------------------------------
def judge(rows, layers, wires, arrays, macros, pin_layers, scale, derate, path):
    worst, notes, pins, over = {}, set(), [], {}

    def keep(layer, share, where, current, limit, basis, line):
        if share > derate:
            over[layer] = over.get(layer, 0) + 1
        if layer not in worst or share > worst[layer]["share"]:
            worst[layer] = {"share": share, "where": where, "current": current, "limit": limit,
                            "basis": basis, "line": line}

    for row in rows:
        layer = layers[row["layer"]]
        if layer["dc_density"] is None:
            notes.add(f"{row['layer']} has no DCCURRENTDENSITY, so its rows are not judged")
            continue
        if row["type"] == "ROUTING":
            width = wire_width(wires, arrays, row)
            if width is None and (row["layer"] in pin_layers or any(
                    box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
                    for box in macros.values() for point in (row["from"], row["to"]))):
                pins.append(row)
                continue
            if width is None:
                raise CheckError(f"{path}:{row['line']}: no {row['layer']} wire or via pad of the DEF under "
                                 f"({row['from'][0]:.3f}, {row['from'][1]:.3f})-({row['to'][0]:.3f}, {row['to'][1]:.3f})")
            limit = layer["dc_density"] * width
            current = row["current"] * 1000 * scale
            keep(row["layer"], current / limit, row["from"], current, limit, f"{width:g} um", f"line {row['line']}")
        else:
            array = via_array(arrays, row)
            if array is None:
                raise CheckError(f"{path}:{row['line']}: no {row['layer']} array of the DEF within "
                                 f"{REACH:g} um of ({row['from'][0]:.3f}, {row['from'][1]:.3f})")
            array["current"] += row["current"]
            array["rows"] += 1
            array["members"].append(row)

    # The run splits a via array into several rows, which together carry its current
    for array in unique_arrays(arrays):
        if array["rows"]:
            limit = layers[array["cut"]]["dc_density"] * array["cuts"]
            current = array["current"] * 1000 * scale
            keep(array["cut"], current / limit, array["at"], current, limit, f"{array['cuts']} cuts",
                 f"{array['rows']} rows")
    if pins:
        largest = max(pins, key=lambda row: row["current"])
        notes.add(f"{len(pins)} rows off the grid's wires, in cell and macro pins, are not judged "
                  f"(largest {1000 * largest['current']:.3f} mA at line {largest['line']})")
    for layer in worst:
        worst[layer]["over"] = over.get(layer, 0)
    return worst, sorted(notes)


def nearest_node(rows, layer, x, y):
    # The run feeds a point source at the nearest node of its layer
    nodes = [point for row in rows for end, point in zip(row["ends"], (row["from"], row["to"])) if end == layer]
    if not nodes:
        return None
    px, py = min(nodes, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)
    return (px, py, px, py)


def tap_current(rows, layer, box):
    # The file gives magnitudes only. All current at a feed flows away from
    # it, so the rows with one node inside the feed shape add up to its current.
    def node_inside(end, point):
        return end == layer and box[0] - 1e-6 <= point[0] <= box[2] + 1e-6 and box[1] - 1e-6 <= point[1] <= box[3] + 1e-6
    return sum(row["current"] for row in rows
               if node_inside(row["ends"][0], row["from"]) != node_inside(row["ends"][1], row["to"]))


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def check_net(net, path, args, lef, layout, macros, sources, powers, volts):
    faults = []
    layers = lef["layers"]
    order = [name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")]
    rail_layer = args.pin_layer[0]
    stack_cuts = order[order.index(rail_layer) + 1:order.index(args.via_layer) + 1:2]
    hookup_metal = order[order.index(args.via_layer) + 1]

    rows, header, unknown = read_currents(path, layers)
    wires, arrays = index_layout(layout, net)
    worst, notes = judge(rows, layers, wires, arrays, macros, args.pin_layer, args.scale, args.derate, path)

    # Rails, their stacks and cells
    pieces, others = find_rails(layout, net, rail_layer)
    if others:
        raise CheckError(f"{net} has {len(others)} {rail_layer} wires that are not horizontal rails, "
                         "so its rails cannot be bounded")
    by_cut = {cut: [array for array in unique_arrays(arrays) if array["cut"] == cut] for cut in stack_cuts}
    voltage_path = voltage_file(args, net, path) if pieces else None
    if pieces and powers is None:
        raise CheckError(f"{net} has {rail_layer} rails but no instance power was given, so its rails cannot be bounded")
    voltages = read_voltages(voltage_path) if pieces else {}
    strips = supply_strips(args.lef[1:], net, rail_layer)
    if pieces and not strips:
        raise CheckError(f"no cell of the LEFs has a {net} pin on {rail_layer}, so the rails' cells are unknown")
    faults += load_rails(pieces, layout, lef, strips, powers or {}, voltages, volts, by_cut[stack_cuts[0]])
    resistance = sheet_resistance(args.lef[0], rail_layer)
    spans, stacks, rail_faults = bound_rails(pieces, resistance, net)
    faults += rail_faults

    # Node balance
    table = node_table(rows)
    nodes, layer_of, node_x, node_y = table["nodes"], table["layer"], table["x"], table["y"]
    points = sources.get(net) or pin_points(layout, net)
    boxes = [(layer, shape[0] if shape else nearest_node(rows, layer, x, y)) for layer, x, y, *shape in points]
    skip = np.zeros(len(nodes), dtype=bool)
    for feed, box in boxes:
        if box:
            skip |= (layer_of == feed) & (node_x >= box[0] - 1e-6) & (node_x <= box[2] + 1e-6) \
                & (node_y >= box[1] - 1e-6) & (node_y <= box[3] + 1e-6)
    below_via = order[:order.index(args.via_layer)]
    macro_currents = {name: max(powers.get(name, 0.0), 0.0) / volts for name in macros} if powers else {}
    allowance = node_allowance(table, rail_layer, pieces, macros, macro_currents, below_via)
    residual, unbalanced = node_balance(rows, table, allowance, skip)

    print()
    print(f"{net}: {path}, {len(rows)} rows, columns {', '.join(header)}")
    if unknown:
        print(f"  not read: columns {', '.join(unknown)}")
    for note in notes:
        print(f"  not read: {note}")

    # Taps
    print(f"  {'tap':<5} {'layer':<10} {'x um':>8} {'y um':>8} {'peak mA':>8} {'scaled mA':>9}")
    total = 0.0
    for index, ((layer, x, y, *_), (_, box)) in enumerate(zip(points, boxes), 1):
        current = tap_current(rows, layer, box) if box else 0.0
        total += current
        print(f"  {index:<5} {layer:<10} {x:>8.2f} {y:>8.2f} {1000 * current:>8.2f} {1000 * current * args.scale:>9.2f}")
        if current == 0:
            faults.append(f"{net} tap at ({x:.1f}, {y:.1f}) carries no current in {path}")
    print(f"  {'all':<5} {'':<10} {'':>8} {'':>8} {1000 * total:>8.2f} {1000 * total * args.scale:>9.2f}")

    # Macro hookups: the macro's current from its power, and its via arrays
    print(f"  {'macro':<16} {'power mW':>9} {'peak mA':>8} {'scaled mA':>9} {args.via_layer + ' arrays':>12} {'worst':>6}")
    hookups = {}
    for name, box in sorted(macros.items()):
        hookup = [array for array in by_cut.get(args.via_layer, []) if array["rows"]
                  and box[0] <= array["at"][0] <= box[2] and box[1] <= array["at"][1] <= box[3]]
        hookups.update({id(array): array for array in hookup})
        heaviest = max((array["current"] * 1000 * args.scale / (layers[array["cut"]]["dc_density"] * array["cuts"])
                        for array in hookup), default=0.0)
        power = powers.get(name) if powers else None
        current = f"{power / volts * 1000:>8.2f} {power / volts * 1000 * args.scale:>9.2f}" \
            if power is not None else f"{'-':>8} {'-':>9}"
        print(f"  {name:<16} {'-' if power is None else format(power * 1000, '.2f'):>9} {current} "
              f"{len(hookup):>12} {100 * heaviest:>5.1f}%")
        if not hookup:
            faults.append(f"{net} has no {args.via_layer} array over {name} that carries current in {path}")
    if not powers:
        print("  not read: macro power, as no instance power file was given")

    # Balance of every node
    inside_macro = np.zeros(len(nodes), dtype=bool)
    for box in macros.values():
        inside_macro |= (node_x >= box[0]) & (node_x <= box[2]) & (node_y >= box[1]) & (node_y <= box[3])
    inside_macro &= np.isin(layer_of, below_via)
    print(f"  Node balance, within {100 * BALANCE_SHARE:g}% of the currents at the node plus "
          f"{1e6 * BALANCE_FLOOR:g} uA, cell and macro currents included")
    print(f"  {'layer':<10} {'nodes':>8} {'unbalanced':>10} {'worst mA':>9}  at")
    for layer in [name for name in layers if name in set(layer_of)]:
        members = layer_of == layer
        bad = members & unbalanced
        if bad.any():
            node = int(np.argmax(np.where(bad, residual, -1.0)))
            where = f"({nodes[node][1]:.3f}, {nodes[node][2]:.3f})"
        else:
            node, where = None, "-"
        print(f"  {layer:<10} {int(members.sum()):>8} {int(bad.sum()):>10} "
              f"{(1000 * residual[node] if node is not None else 0.0):>9.3f}  {where}")
    unsupported = unbalanced & (layer_of != rail_layer) & ~inside_macro
    if unsupported.any():
        node = int(np.argmax(np.where(unsupported, residual, -1.0)))
        faults.append(f"{net} has {int(unsupported.sum())} unbalanced nodes off the rails and macro pins, "
                      f"worst {1000 * residual[node]:.3f} mA on {nodes[node][0]} at ({nodes[node][1]:.3f}, {nodes[node][2]:.3f})")

    # Worst per layer on the file's rows
    row_faults = []
    print("  On the file's rows")
    print(f"  {'layer':<10} {'limit':>10} {'worst mA':>9} {'limit mA':>9} {'share':>7} {'over':>6}  at")
    for layer in [name for name in layers if name in worst]:
        entry = worst[layer]
        print(f"  {layer:<10} {entry['basis']:>10} {entry['current']:>9.3f} {entry['limit']:>9.3f} "
              f"{100 * entry['share']:>6.1f}% {entry['over']:>6}  ({entry['where'][0]:.2f}, {entry['where'][1]:.2f}) "
              f"{entry['line']}")
        if entry["share"] > args.derate:
            row_faults.append(f"{net} {layer} at {100 * entry['share']:.1f}% of its limit on the file's rows, "
                              f"over {100 * args.derate:.0f}%")

    # Bound on the rails, the stacks and the macro hookups
    cell_count = sum(len(piece["cells"]) for piece in pieces)
    pin_count = sum(len(piece["pins"]) for piece in pieces)
    print(f"  On the cells' currents and the run's voltages: {len(pieces)} rails, {len(stacks)} stacks, "
          f"{cell_count} cells, {pin_count} pin voltages{' from ' + os.path.basename(voltage_path) if pieces else ''}")
    print(f"  {'layer':<10} {'limit':>10} {'worst mA':>9} {'cells mA':>9} {'lateral':>8} {'limit mA':>9} "
          f"{'share':>7} {'over':>6}  at")
    bounded = []
    for span in spans:
        limit = layers[rail_layer]["dc_density"] * span["width"]
        bounded.append((rail_layer, f"{span['width']:g} um", span["current"], span["cells"], span["lateral"], limit,
                        f"({span['x0']:.2f} to {span['x1']:.2f}, {span['y']:.2f})"))
    at_stack = {(round(item["at"][0], 3), round(item["at"][1], 3)): item["current"] for item in stacks}
    for cut in stack_cuts:
        for array in by_cut[cut]:
            key = (round(array["at"][0], 3), round(array["at"][1], 3))
            if key in at_stack:
                bounded.append((cut, f"{array['cuts']} cuts", at_stack[key], None, None,
                                layers[cut]["dc_density"] * array["cuts"], f"({key[0]:.2f}, {key[1]:.2f}) stack"))
            elif cut == args.via_layer and array["rows"]:
                current = hookup_bound(array, hookup_metal, rows, table, unbalanced)
                if current is None:
                    faults.append(f"{net} {cut} array at ({key[0]:.2f}, {key[1]:.2f}) has no balanced "
                                  f"{hookup_metal} nodes, so it has no bound")
                    continue
                bounded.append((cut, f"{array['cuts']} cuts", current, None, None,
                                layers[cut]["dc_density"] * array["cuts"], f"({key[0]:.2f}, {key[1]:.2f}) "
                                f"{'macro' if id(array) in hookups else 'hookup'}"))
    for layer in [rail_layer] + stack_cuts:
        entries = [entry for entry in bounded if entry[0] == layer]
        if not entries:
            print(f"  {layer:<10} {'-':>10} no {'rails' if layer == rail_layer else 'arrays'} to bound")
            continue
        shares = [1000 * args.scale * entry[2] / entry[5] for entry in entries]
        over = sum(share > args.derate for share in shares)
        index = int(np.argmax(shares))
        _, basis, current, cells, lateral, limit, where = entries[index]
        cells_text = f"{1000 * args.scale * cells:>9.3f} {1000 * args.scale * lateral:>8.3f}" if cells is not None \
            else f"{'-':>9} {'-':>8}"
        print(f"  {layer:<10} {basis:>10} {1000 * args.scale * current:>9.3f} {cells_text} {limit:>9.3f} "
              f"{100 * shares[index]:>6.1f}% {over:>6}  {where}")
        for entry, share in zip(entries, shares):
            if share > args.derate:
                faults.append(f"{net} {layer} {'rail' if layer == rail_layer else 'array'} at {entry[6]} at "
                              f"{100 * share:.1f}% of its limit on the bound, over {100 * args.derate:.0f}%")
    return row_faults + faults


def hookup_bound(array, metal, rows, table, unbalanced):
    # A hookup array carries what the other rows at its upper nodes bring, as
    # long as those nodes balance
    mine = {row["index"] for row in array["members"]}
    upper = {int(node) for number in mine for node in table["ends"][number] if table["layer"][node] == metal}
    if not upper or any(unbalanced[node] for node in upper):
        return None
    starts, members = table["starts"], table["rows"]
    others = {int(number) for node in upper for number in members[starts[node]:starts[node + 1]]} - mine
    return sum(rows[number]["current"] for number in others)


def voltage_file(args, net, current_path):
    for item in args.voltage:
        name, _, path = item.partition("=")
        if name == net and path:
            return path
    folder, base = os.path.split(current_path)
    if ".current." not in base:
        raise CheckError(f"no voltage file for {net}: give --voltage {net}=FILE")
    return os.path.join(folder, base.replace(".current.", ".voltage.", 1))


def main():
    parser = argparse.ArgumentParser(description="Supply EM at a derated limit and a scaled peak current.")
    parser.add_argument("--current", action="append", required=True, metavar="NET=FILE",
                        help="per-segment currents of the IR run, in amperes")
    parser.add_argument("--voltage", action="append", default=[], metavar="NET=FILE",
                        help="pin voltages of the IR run (default: NET.voltage.csv beside the current file)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--config", help="sign-off configuration, for [power] sources")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the peak workload's current")
    parser.add_argument("--derate", type=float, default=0.60, help="allowed share of DCCURRENTDENSITY")
    parser.add_argument("--via-layer", default="Via4", help="cut layer of the macro supply hookup")
    parser.add_argument("--power", help="power per instance of the sign-off run (instances.tsv)")
    parser.add_argument("--volts", type=float, default=1.2, help="supply of the power corner")
    parser.add_argument("--pin-layer", action="append", default=["Metal1"], help="layer of the cells' supply pins")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        layout = read_def(args.def_file, ("COMPONENTS", "PINS", "SPECIALNETS"))
        sources = read_sources(args.config) if args.config else {}
        powers = read_instance_power(args.power) if args.power else None
        macros = {name: macro_box(item, lef["macros"][item["master"]]["size"])
                  for name, item in layout["components"].items()
                  if item["master"] in lef["macros"] and (lef["macros"][item["master"]]["class"] or "").startswith("BLOCK")}
    except CheckError as error:
        print(f"supply_em: FAIL {error}")
        return 1

    print(f"read   {args.lef[0]}: DCCURRENTDENSITY in mA/um (wires) and mA/cut (vias)")
    print(f"read   {args.def_file}: {len(macros)} macros")
    if powers is not None:
        print(f"read   {args.power}: {len(powers)} instances, cell and macro current as power over {args.volts:g} V")
    print(f"limit  {100 * args.derate:.0f}% of DCCURRENTDENSITY at {args.scale:g} times the file's current")
    faults = []
    for item in args.current:
        net, _, path = item.partition("=")
        if not path:
            net, path = os.path.basename(item).split(".")[0], item
        try:
            faults += check_net(net, path, args, lef, layout, macros, sources, powers, args.volts)
        except CheckError as error:
            print(f"supply_em: FAIL {error}")
            return 1

    print()
    print("over: wires and via arrays above the limit. The bound takes each rail span's cells and the run's")
    print("voltages at its two stacks, each stack the bounds of its two spans, and each macro hookup array")
    print("the other rows at its balanced upper nodes.")
    for fault in faults:
        print(f"supply_em: FAIL {fault}")
    if faults:
        return 1
    print(f"supply_em: PASS every supply wire and via within {100 * args.derate:.0f}% at {args.scale:g} times peak, "
          "on the file's rows and on the bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())

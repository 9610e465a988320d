#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# supply_em.py  Supply wire and via currents against the EM limits
# ------------------------------------------------------------------------------
import argparse
import csv
import os
import re
import sys

from layout_files import CheckError, macro_box, read_def, read_lef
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

        row = {"line": number, "current": abs(value("current")),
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
                 "array": definition["array"], "metal": definition["metal"], "current": 0.0, "rows": 0}
        key = (int(at[0] // BUCKET), int(at[1] // BUCKET))
        arrays.setdefault((definition["cut"],) + key, []).append(array)
        for layer, pad in definition["metal"].items():
            arrays.setdefault((layer,) + key, []).append(array)
    return wires, arrays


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
# Judgement
# ------------------------------------------------------------------------------
def balanced(row, nodes):
    # A row's current must leave each of its nodes by the other rows there.
    # Rows that break this carry solver noise rather than a real current.
    for end, point in zip(row["ends"], (row["from"], row["to"])):
        others = sum(item["current"] for item in nodes[(end,) + point] if item is not row)
        if others < 0.9 * row["current"]:
            return False
    return True


def judge(rows, layers, wires, arrays, macros, pin_layers, scale, derate, path):
    worst, notes, pins, over, kept = {}, set(), [], {}, {}
    nodes = {}
    for row in rows:
        for end, point in zip(row["ends"], (row["from"], row["to"])):
            nodes.setdefault((end,) + point, []).append(row)

    def keep(layer, share, where, current, limit, basis, line, row=None):
        if share > derate:
            over[layer] = over.get(layer, 0) + 1
            if row is not None and balanced(row, nodes):
                kept[layer] = kept.get(layer, 0) + 1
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
            keep(row["layer"], current / limit, row["from"], current, limit, f"{width:g} um", row["line"], row)
        else:
            array = via_array(arrays, row)
            if array is None:
                raise CheckError(f"{path}:{row['line']}: no {row['layer']} array of the DEF within "
                                 f"{REACH:g} um of ({row['from'][0]:.3f}, {row['from'][1]:.3f})")
            array["current"] += row["current"]
            array["rows"] += 1
            row["array"] = array

    # The run splits a via array into several rows, which together carry its current
    for array in {id(array): array for items in arrays.values() for array in items}.values():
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
        worst[layer]["balanced"] = kept.get(layer, 0) if layers[layer]["type"] == "ROUTING" else None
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


def main():
    parser = argparse.ArgumentParser(description="Supply EM at a derated limit and a scaled peak current.")
    parser.add_argument("--current", action="append", required=True, metavar="NET=FILE",
                        help="per-segment currents of the IR run, in amperes")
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
        layers = lef["layers"]
        layout = read_def(args.def_file, ("COMPONENTS", "PINS", "SPECIALNETS"))
        sources = read_sources(args.config) if args.config else {}
        powers = read_instance_power(args.power) if args.power else {}
        macros = {name: macro_box(item, lef["macros"][item["master"]]["size"])
                  for name, item in layout["components"].items()
                  if item["master"] in lef["macros"] and (lef["macros"][item["master"]]["class"] or "").startswith("BLOCK")}
    except CheckError as error:
        print(f"supply_em: FAIL {error}")
        return 1

    print(f"read   {args.lef[0]}: DCCURRENTDENSITY in mA/um (wires) and mA/cut (vias)")
    print(f"read   {args.def_file}: {len(macros)} macros")
    if args.power:
        print(f"read   {args.power}: {len(powers)} instances, macro current as power over {args.volts:g} V")
    print(f"limit  {100 * args.derate:.0f}% of DCCURRENTDENSITY at {args.scale:g} times the file's current")
    faults = []
    for item in args.current:
        net, _, path = item.partition("=")
        if not path:
            net, path = os.path.basename(item).split(".")[0], item
        try:
            rows, header, unknown = read_currents(path, layers)
            wires, arrays = index_layout(layout, net)
            worst, notes = judge(rows, layers, wires, arrays, macros, args.pin_layer, args.scale, args.derate, path)
        except CheckError as error:
            print(f"supply_em: FAIL {error}")
            return 1

        print()
        print(f"{net}: {path}, {len(rows)} rows, columns {', '.join(header)}")
        if unknown:
            print(f"  not read: columns {', '.join(unknown)}")
        for note in notes:
            print(f"  not read: {note}")

        # Taps
        points = sources.get(net) or pin_points(layout, net)
        print(f"  {'tap':<5} {'layer':<10} {'x um':>8} {'y um':>8} {'peak mA':>8} {'scaled mA':>9}")
        total = 0.0
        for index, (layer, x, y, *shape) in enumerate(points, 1):
            box = shape[0] if shape else nearest_node(rows, layer, x, y)
            current = tap_current(rows, layer, box) if box else 0.0
            total += current
            print(f"  {index:<5} {layer:<10} {x:>8.2f} {y:>8.2f} {1000 * current:>8.2f} {1000 * current * args.scale:>9.2f}")
            if current == 0:
                faults.append(f"{net} tap at ({x:.1f}, {y:.1f}) carries no current in {path}")
        print(f"  {'all':<5} {'':<10} {'':>8} {'':>8} {1000 * total:>8.2f} {1000 * total * args.scale:>9.2f}")

        # Macro hookups: the macro's current from its power, and its via arrays
        print(f"  {'macro':<16} {'power mW':>9} {'peak mA':>8} {'scaled mA':>9} {args.via_layer + ' arrays':>12} {'worst':>6}")
        unique = {id(array): array for items in arrays.values() for array in items}.values()
        for name, box in sorted(macros.items()):
            hookup = [array for array in unique if array["cut"] == args.via_layer and array["rows"]
                      and box[0] <= array["at"][0] <= box[2] and box[1] <= array["at"][1] <= box[3]]
            heaviest = max((array["current"] * 1000 * args.scale / (layers[array["cut"]]["dc_density"] * array["cuts"])
                            for array in hookup), default=0.0)
            power = powers.get(name)
            current = f"{power / args.volts * 1000:>8.2f} {power / args.volts * 1000 * args.scale:>9.2f}" \
                if power is not None else f"{'-':>8} {'-':>9}"
            print(f"  {name:<16} {'-' if power is None else format(power * 1000, '.2f'):>9} {current} "
                  f"{len(hookup):>12} {100 * heaviest:>5.1f}%")
            if not hookup:
                faults.append(f"{net} has no {args.via_layer} array over {name} that carries current in {path}")
        if not powers:
            print("  not read: macro power, as no instance power file was given")

        # Worst per layer
        print(f"  {'layer':<10} {'limit':>10} {'worst mA':>9} {'limit mA':>9} {'share':>7} {'over':>6} {'balanced':>8}  at")
        for layer in [name for name in layers if name in worst]:
            entry = worst[layer]
            line = entry["line"] if isinstance(entry["line"], str) else f"line {entry['line']}"
            print(f"  {layer:<10} {entry['basis']:>10} {entry['current']:>9.3f} {entry['limit']:>9.3f} "
                  f"{100 * entry['share']:>6.1f}% {entry['over']:>6} {'-' if entry['balanced'] is None else entry['balanced']:>8}"
                  f"  ({entry['where'][0]:.2f}, {entry['where'][1]:.2f}) {line}")
            if entry["share"] > args.derate:
                faults.append(f"{net} {layer} at {100 * entry['share']:.1f}% of its limit, over {100 * args.derate:.0f}%")

    print()
    print("over: wires and via arrays above the limit; balanced: those wires whose current the other rows at both")
    print("of their nodes carry on, as a real current must")
    for fault in faults:
        print(f"supply_em: FAIL {fault}")
    if faults:
        return 1
    print(f"supply_em: PASS every supply wire and via within {100 * args.derate:.0f}% at {args.scale:g} times peak")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_derate.py  OCV derate on the clock-to-output arcs of a model
# ------------------------------------------------------------------------------
import argparse
import re
import sys

EDGE_TYPES = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")
TREE_TYPES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}


class ModelError(Exception):
    pass


def read_derates(path):
    derates = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
            elif line.startswith("set_timing_derate"):
                raise ModelError(f"{path}: derate line not understood: {line.strip()}")
    for side in ("early", "late"):
        if side not in derates:
            raise ModelError(f"{path}: no set_timing_derate -{side} line")
    return derates


# ------------------------------------------------------------------------------
# Liberty groups
# ------------------------------------------------------------------------------
def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ModelError(f"group at offset {start} is not closed")


def timing_groups(body):
    groups = []
    for match in re.finditer(r"\btiming\(\)\s*\{", body):
        groups.append((match.start(), block_end(body, match.start())))
    return groups


def attribute(group, name):
    match = re.search(rf"\b{name} : \"?([^\";]+)\"?;", group)
    return match.group(1) if match else None


def table_values(group, table):
    match = re.search(rf"\b{table}\(\w+\)\s*\{{.*?values\((.*?)\);", group, re.S)
    if not match:
        return None
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", match.group(1))]


def scale_tables(group, factor, tables):
    def scale_values(match):
        numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?",
                         lambda number: f"{float(number.group(0)) * factor:.5f}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    for table in tables:
        pattern = rf"(\b{table}\(\w+\)\s*\{{.*?values\()(.*?)(\);)"
        group, count = re.subn(pattern, scale_values, group, count=1, flags=re.S)
        if not count:
            raise ModelError(f"timing group has no {table} table")
    return group


def mean_delay(group):
    values = []
    for table in DELAY_TABLES:
        values += table_values(group, table) or []
    if not values:
        raise ModelError("clock-to-output arc without delay tables")
    return sum(values) / len(values)


# ------------------------------------------------------------------------------
# Arcs of one pin
# ------------------------------------------------------------------------------
# The model gives the early and the late clock-to-output path of a port as
# two arcs of the same clock edge. The one of lower mean delay is the early
# one. A port with one arc only gets the late derate, so setup at the chip
# is never optimistic, and is listed.
def derate_pin(name, body, derates, single):
    groups = timing_groups(body)
    sides = {}
    edges = {}
    for start, end in groups:
        group = body[start:end]
        kind = attribute(group, "timing_type")
        if kind in EDGE_TYPES:
            edges.setdefault((attribute(group, "related_pin"), kind), []).append((start, end))
        elif kind in TREE_TYPES:
            sides[(start, end)] = (TREE_TYPES[kind], ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"))
    for (related, kind), arcs in edges.items():
        if len(arcs) > 2:
            raise ModelError(f"pin {name}: {len(arcs)} {kind} arcs from {related}")
        if len(arcs) == 1:
            single.append(name)
            sides[arcs[0]] = ("late", DELAY_TABLES)
            continue
        early, late = sorted(arcs, key=lambda span: mean_delay(body[span[0]:span[1]]))
        sides[early] = ("early", DELAY_TABLES)
        sides[late] = ("late", DELAY_TABLES)

    pieces = []
    last = 0
    for start, end in sorted(sides):
        side, tables = sides[(start, end)]
        group = body[start:end]
        present = [table for table in tables if re.search(rf"\b{table}\(\w+\)", group)]
        pieces.append(body[last:start])
        pieces.append(scale_tables(group, derates[side], present))
        last = end
    pieces.append(body[last:])
    return "".join(pieces), len(sides)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="constraints that hold the set_timing_derate lines")
    parser.add_argument("model")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        derates = read_derates(arguments.sdc)
        with open(arguments.model) as handle:
            text = handle.read()
        pieces = []
        last = 0
        scaled = 0
        single = []
        for match in re.finditer(r"\n\s*pin\(\"([^\"]+)\"\)\s*\{", text):
            if match.start() < last:
                continue
            end = block_end(text, match.start())
            body, count = derate_pin(match.group(1), text[match.start():end], derates, single)
            pieces.append(text[last:match.start()])
            pieces.append(body)
            scaled += count
            last = end
        pieces.append(text[last:])
        if not scaled:
            raise ModelError(f"{arguments.model}: no clock-to-output arc found")
    except (OSError, ModelError, ValueError) as error:
        print(f"views_derate: FAIL {error}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"views_derate: {scaled} arcs scaled, early {derates['early']}, late {derates['late']}")
    if single:
        print(f"views_derate: late derate on the one arc of {' '.join(sorted(set(single)))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pins.py  Pin places by interface
# ------------------------------------------------------------------------------
import argparse
import fnmatch
import json
import re
import sys

from design import FlowError, number, read_netlist, read_settings, snap, tcl_list


def matches(pattern, port):
    """A glob, or NAME[HIGH:LOW] for a part of a bus."""
    part = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if part:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        low, high = sorted((int(part[2]), int(part[3])))
        return bool(bit) and bit[1] == part[1] and low <= int(bit[2]) <= high
    return fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", port), pattern)


def port_key(port):
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (bit[1], int(bit[2])) if bit else (port, -1)


def interleave(ports):
    """scan_in[i] next to scan_out[i], so that each chain starts and ends together."""
    by_index = {}
    for port in ports:
        name, index = port_key(port)
        by_index.setdefault(index, []).append(port)
    return [port for index in sorted(by_index) for port in sorted(by_index[index])]


def main():
    parser = argparse.ArgumentParser(description="Pin places of the block")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    ports, _ = read_netlist(args.netlist, settings["design"])
    with open(args.geometry) as file:
        geometry = json.load(file)
    die, core = geometry["die"], geometry["core"]
    halo = number(settings, "macro_halo")
    pitch = {"h": number(settings, "track_pitch_y"), "v": number(settings, "track_pitch_x")}
    least = number(settings, "pin_pitch_min")
    layers = {"h": settings["pin_layer_h"], "v": settings["pin_layer_v"]}

    # Groups in the order given; a port goes to the first group that names it
    names = [name for name, _ in ports]
    left = set(names)
    groups = tcl_list(settings["pin_groups"])
    if len(groups) % 3:
        raise FlowError("pin_groups needs edge, span and ports in each row")
    placed = []
    for edge, span, patterns in zip(groups[0::3], groups[1::3], groups[2::3]):
        members = [name for name in names if name in left and any(matches(pattern, name) for pattern in tcl_list(patterns))]
        if not members:
            raise FlowError(f"pin group {patterns} on the {edge} edge matches no port")
        left -= set(members)
        members.sort(key=port_key)
        if any(name.startswith("scan_") for name in members):
            members = interleave(members)

        # Extent along the edge
        kind = tcl_list(span)
        vertical_edge = edge in ("west", "east")
        if kind[0] == "channel":
            if edge != "west":
                raise FlowError("channel spans belong to the west edge")
            channel = geometry["channels"][int(kind[1])]
            low, high = channel["y_low"] + halo, channel["y_high"] - halo
        elif kind[0] == "logic":
            if vertical_edge:
                start, length = core["y"], core["height"]
            else:
                start, length = geometry["logic_x"], core["x"] + core["width"] - geometry["logic_x"]
            low, high = start + float(kind[1]) * length, start + float(kind[2]) * length
        else:
            raise FlowError(f"unknown span {span}")

        # Even steps on the track grid; buses read upwards and eastwards
        direction = "h" if vertical_edge else "v"
        step = (high - low) / len(members)
        if step < least:
            raise FlowError(f"{len(members)} pins of {patterns} do not fit {high - low:.1f} um at {least} um")
        for index, name in enumerate(members):
            along = snap(low + (index + 0.5) * step - pitch[direction] / 2, pitch[direction]) + pitch[direction] / 2
            if vertical_edge:
                x = 0.0 if edge == "west" else die["width"]
                placed.append((name, layers["h"], x, along, edge))
            else:
                y = 0.0 if edge == "south" else die["height"]
                placed.append((name, layers["v"], along, y, edge))

    if left:
        raise FlowError("ports in no pin group: " + " ".join(sorted(left)))

    with open(args.tcl, "w") as out:
        for name, layer, x, y, edge in placed:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")
    print(f"{len(placed)} pins placed: " + ", ".join(
        f"{edge} {sum(1 for item in placed if item[4] == edge)}" for edge in ("west", "east", "north", "south")))


if __name__ == "__main__":
    try:
        main()
    except FlowError as error:
        print(f"pins.py: {error}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# trunk_detour.py  Clock nets that a trunk round drew longer or with more vias
# ------------------------------------------------------------------------------
# A trunk round routes listed nets again. Where the only free tracks are in a
# crowded channel, the new wire can climb it in steps of a few microns, with a
# via pair at each step, and reach its loads far later than the first route
# did. This compares every clock net that the round routed again against its
# wire in the stage's first database and lists those drawn longer or with more
# vias than the bounds allow, so that the round can be made again without them.
import argparse
import re
import sys

from layout_files import CheckError, def_items, def_section, plain, read_text

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
SEGMENT = re.compile(r"(?:\+\s*)?(?:ROUTED|NEW)\s+(\w+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+)?" + POINT + r"\s*(.*)$")
NEXT_POINT = re.compile(r"^" + POINT + r"\s*(.*)$")


def wires(item, name):
    """Wire length in DEF units and via count of one routed net"""
    length = 0
    vias = 0
    for line in item.splitlines():
        line = line.strip()
        match = SEGMENT.match(line)
        if not match:
            continue
        x, y = int(match[2]), int(match[3])
        rest = match[4].strip()
        if rest.startswith("RECT") or not rest:
            continue
        following = NEXT_POINT.match(rest)
        if following:
            x2 = x if following[1] == "*" else int(following[1])
            y2 = y if following[2] == "*" else int(following[2])
            length += abs(x2 - x) + abs(y2 - y)
            rest = following[3].strip()
            if rest and not rest.startswith("("):
                vias += 1
        elif re.match(r"^[A-Za-z_]\w*", rest):
            vias += 1
        else:
            raise CheckError(f"unreadable wire of {name}: '{line[:80]}'")
    return length, vias


def clock_wires(path):
    text = read_text(path, "DEF")
    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not scale:
        raise CheckError(f"{path}: no UNITS")
    scale = float(scale[1])
    found = {}
    for item in def_items(def_section(text, "NETS")):
        if "+ USE CLOCK" not in item:
            continue
        name = plain(re.match(r"-\s+(\S+)", item)[1])
        length, vias = wires(item, name)
        found[name] = (length / scale, vias)
    if not found:
        raise CheckError(f"{path}: no clock nets")
    return found


def main():
    parser = argparse.ArgumentParser(description="Clock nets that a trunk round drew longer than the stage's first route.")
    parser.add_argument("--first", required=True, help="DEF at the start of the stage")
    parser.add_argument("--round", dest="round_def", required=True, help="DEF after the round")
    parser.add_argument("--list", required=True, help="the round's reroute list ('net NAME' lines)")
    parser.add_argument("--length-share", type=float, default=0.05, help="allowed growth of the wire, as a share")
    parser.add_argument("--length-um", type=float, default=10.0, help="allowed growth of the wire on top, in um")
    parser.add_argument("--via-share", type=float, default=0.5, help="allowed growth of the via count, as a share")
    parser.add_argument("--vias", type=int, default=10, help="allowed growth of the via count on top")
    parser.add_argument("--out", required=True, help="file for the nets over the bounds, one a line")
    args = parser.parse_args()

    try:
        listed = []
        for line in read_text(args.list, "reroute list").splitlines():
            words = line.split()
            if words and words[0] == "net":
                listed.append(words[1])
        first = clock_wires(args.first)
        after = clock_wires(args.round_def)
    except CheckError as error:
        print(f"trunk_detour: ERROR {error}")
        return 2

    over = []
    for name in listed:
        if name not in first:
            continue
        if name not in after:
            print(f"trunk_detour: ERROR clock net {name} is missing after the round")
            return 2
        (length, vias), (new_length, new_vias) = first[name], after[name]
        long = new_length > length * (1 + args.length_share) + args.length_um
        stepped = new_vias > vias * (1 + args.via_share) + args.vias
        verdict = "over" if long or stepped else "kept"
        print(f"trunk_detour: {verdict} {name} {length:.1f} -> {new_length:.1f} um, {vias} -> {new_vias} vias")
        if long or stepped:
            over.append(name)
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in over))
    print(f"trunk_detour: {len(over)} clock nets over the bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_report.py  Spare cell grid, area, reach and clock power
# ------------------------------------------------------------------------------
import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

import numpy

from dead_cells import STATE_GROUPS, counted
from layout_files import SPARE, CheckError, read_def, read_lef, read_text
from reset_noise import liberty_groups
from utilization import utilization

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+?)(\d)$")
TURNED = ("E", "W", "FE", "FW")


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def centre(component, size):
    width, height = size
    if component["orientation"] in TURNED:
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def read_spares(layout, lef):
    """Spares by cluster, each as (name, master, x, y, area)"""
    clusters = defaultdict(list)
    for name, component in layout["components"].items():
        if not SPARE_NAME.match(name):
            continue
        master = lef["macros"].get(component["master"])
        if not master or not master["size"]:
            raise CheckError(f"no LEF size for {component['master']} ({name})")
        if component["status"] == "UNPLACED":
            raise CheckError(f"{layout['path']}: spare {name} is not placed")
        x, y = centre(component, master["size"])
        match = SPARE_NAME.match(name)
        clusters[(int(match[1]), int(match[2]))].append(
            (name, component["master"], x, y, master["size"][0] * master["size"][1], component["status"]))
    if not clusters:
        raise CheckError(f"{layout['path']}: no spare cells")
    return clusters


def spare_area(path, lef):
    layout = read_def(path, ("COMPONENTS",))
    area = 0.0
    for name, component in layout["components"].items():
        if SPARE_NAME.match(name):
            width, height = lef["macros"][component["master"]]["size"]
            area += width * height
    return area


def feeding_spares(layout, lef):
    """Cells of the function whose every load is a spare, such as clock tree leaves"""
    if not layout.get("nets"):
        return None
    drivers, loads = {}, defaultdict(list)
    for name, net in layout["nets"].items():
        for owner, pin in net["connections"]:
            component = layout["components"].get(owner)
            if component is None:
                continue
            direction = lef["macros"].get(component["master"], {}).get("pins", {}).get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[name] = owner
            else:
                loads[name].append(owner)
    serving = {name for name in layout["components"] if fnmatch.fnmatchcase(name, SPARE)}
    found = set()
    while True:
        added = {drivers[net] for net, owners in loads.items()
                 if net in drivers and owners and drivers[net] not in serving and set(owners) <= serving}
        outputs = defaultdict(list)
        for net, owner in drivers.items():
            outputs[owner].append(net)
        added = {owner for owner in added if all(set(loads.get(net, [])) <= serving and loads.get(net)
                                                 for net in outputs[owner])}
        if not added:
            return found
        serving |= added
        found |= added


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
def read_library(path):
    library = liberty_groups(read_text(path, "Liberty"))["groups"][0]
    cells = {}
    for group in library["groups"]:
        if group["kind"] != "cell":
            continue
        pins = {item["args"][0]: item for item in group["groups"] if item["kind"] == "pin"}
        register = any(item["kind"] in STATE_GROUPS for item in group["groups"])
        cells[group["args"][0]] = {"register": register, "pins": pins}
    if not cells:
        raise CheckError(f"no cells in {path}")
    return cells


def condition(text, values):
    """Value of a Liberty boolean expression with every pin given"""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&|+^']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            value = not operand()
        elif token == "(":
            value = either()
            if take() != ")":
                raise CheckError(f"unbalanced condition {text}")
        elif token in values:
            value = values[token]
        else:
            raise CheckError(f"condition {text} names {token}, which has no value")
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = operand()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = operand() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            if take() == "^":
                value = value != both()
            else:
                value = both() or value
        return value

    result = either()
    if peek() is not None:
        raise CheckError(f"unread rest of condition {text}")
    return result


def table_value(group, slew):
    values = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", group["attrs"]["values"][0])]
    if "index_1" not in group["attrs"]:
        return values[0]
    index = [float(value) for value in group["attrs"]["index_1"][0].strip('"').split(",")]
    if len(values) != len(index):
        raise CheckError("clock pin power table with more than one index")
    slew = min(max(slew, index[0]), index[-1])
    for low, high, below, above in zip(index, index[1:], values, values[1:]):
        if low <= slew <= high:
            return below + (above - below) * (slew - low) / (high - low)
    return values[-1]


def clock_pin_power(cells, master, pin, held, toggles, slew, volts):
    """Internal and switching power of one clock pin, in W, with the other pins held"""
    item = cells[master]["pins"][pin]
    groups = [group for group in item["groups"] if group["kind"] == "internal_power"]
    held_groups = [group for group in groups if "when" in group["attrs"]
                   and condition(group["attrs"]["when"][0].strip('"'), held)]
    # Sign-off's power run adds the unconditional table to the one whose
    # condition holds, which doubles a flop's figure, so the estimate does too
    chosen = held_groups[:1] + [group for group in groups if "when" not in group["attrs"]]
    if not chosen:
        raise CheckError(f"{master}/{pin}: no internal power for the held state")
    energy = 0.0
    for group in chosen:
        for kind in ("rise_power", "fall_power"):
            tables = [table for table in group["groups"] if table["kind"] == kind]
            energy += table_value(tables[0], slew) if tables else 0.0
    capacitance = float(item["attrs"]["capacitance"][0])
    # Energies are in pJ and capacitances in pF, and each edge is half the toggles
    internal = energy * 1e-12 * toggles / 2
    switching = 0.5 * capacitance * 1e-12 * volts ** 2 * toggles
    return internal, switching


def clock_toggles(path, clock):
    text = read_text(path, "activity")
    match = re.search(rf'^set\s+"?::so::activity\({re.escape(clock)}\)"?\s+\{{(\S+)\s+(\S+)\}}', text, re.M)
    if not match:
        raise CheckError(f"{path}: no activity of {clock}")
    return float(match[1])


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Grid, area, reach and clock power of the spare cells.")
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--start", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty of sign-off's power corner")
    parser.add_argument("--activity", help="sign-off's activity file, with the toggle rate of the clock")
    parser.add_argument("--power", help="sign-off's power by instance, used instead of the Liberty estimate")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-slew", type=float, default=0.15, help="clock transition at the spare pins, ns")
    parser.add_argument("--volts", type=float, default=1.2)
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        layout = read_def(args.layout, ("COMPONENTS", "NETS"))
        clusters = read_spares(layout, lef)
        cells = read_library(args.liberty)
        start = utilization(args.start, lef, placed=False)
        start_spares = spare_area(args.start, lef)
        toggles = clock_toggles(args.activity, args.clock) if args.activity else None
    except CheckError as error:
        print(f"spare_report: FAIL {error}")
        return 1

    spares = [spare for members in clusters.values() for spare in members]
    loose = [spare[0] for spare in spares if spare[5] != "FIXED"]
    columns = sorted({column for column, _ in clusters})
    rows = sorted({row for _, row in clusters})
    print(f"read   {args.layout}: {len(layout['components'])} components, {counted(len(spares), 'spare')} "
          f"in {counted(len(clusters), 'cluster')}")

    # Grid
    centres = {}
    for key, members in clusters.items():
        centres[key] = (sum(member[2] for member in members) / len(members),
                        sum(member[3] for member in members) / len(members))
    print()
    print(f"Cluster centres by grid column and row, {counted(len(columns), 'column')} and "
          f"{counted(len(rows), 'row')} over the core, {len(clusters)} of {len(columns) * len(rows)} places taken.")
    print(f"{'column':>6} {'row':>4} {'x um':>9} {'y um':>9} {'cells':>6} {'area um2':>9}")
    for key in sorted(clusters):
        members = clusters[key]
        print(f"{key[0]:>6} {key[1]:>4} {centres[key][0]:>9.1f} {centres[key][1]:>9.1f} {len(members):>6} "
              f"{sum(member[4] for member in members):>9.1f}")
    print()
    print("Mean centre of each grid column and row.")
    for label, index, keys in (("column", 0, columns), ("row", 1, rows)):
        means = [numpy.mean([centre[index] for key, centre in centres.items() if key[index] == value])
                 for value in keys]
        print(f"{label:<7}" + "".join(f"{value:>8}" for value in keys))
        print(f"{'um':<7}" + "".join(f"{mean:>8.1f}" for mean in means))

    # Count by type
    print()
    print("Spares by type.")
    print(f"{'type':<8} {'master':<20} {'count':>6} {'area um2':>10}")
    kinds = defaultdict(lambda: [0, 0.0])
    for name, master, _, _, area, _ in spares:
        kind = SPARE_NAME.match(name)[3]
        kinds[(kind, master)][0] += 1
        kinds[(kind, master)][1] += area
    for (kind, master), (count, area) in sorted(kinds.items()):
        print(f"{kind:<8} {master:<20} {count:>6} {area:>10.1f}")
    total_area = sum(spare[4] for spare in spares)
    print(f"{'total':<8} {'':<20} {len(spares):>6} {total_area:>10.1f}")

    # Starting utilization
    print()
    print(f"Starting utilization on {args.start}, core {start['core']:,.0f} um2.")
    with_spares = start["utilization"]
    without = (start["area"]["cells"] - start_spares + start["area"]["macros"]) / start["core"]
    print(f"{'with spares':<16} {100 * with_spares:>6.2f}%")
    print(f"{'without spares':<16} {100 * without:>6.2f}%")
    print(f"{'spare area':<16} {start_spares:>9.1f} um2")

    # Reach from the registers
    registers = []
    for name, component in layout["components"].items():
        master = cells.get(component["master"])
        if master and master["register"] and not fnmatch.fnmatchcase(name, SPARE) and component["x"] is not None:
            registers.append((name, *centre(component, lef["macros"][component["master"]]["size"])))
    flops = [(spare[2], spare[3]) for spare in spares if cells.get(spare[1], {}).get("register")]
    if not registers or not flops:
        print(f"spare_report: FAIL {len(registers)} registers and {len(flops)} spare flip-flops placed")
        return 1
    points = numpy.array([(x, y) for _, x, y in registers])
    print()
    print("Largest straight-line distance from a register to the nearest spare, between cell centres.")
    print(f"{'to':<20} {'um':>7}  register")
    for label, targets in (("spare flip-flop", flops), ("cluster centre", list(centres.values()))):
        targets = numpy.array(targets)
        nearest = numpy.full(len(points), math.inf)
        for target in targets:
            nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - target[0], points[:, 1] - target[1]))
        farthest = int(numpy.argmax(nearest))
        print(f"{label:<20} {nearest[farthest]:>7.1f}  {registers[farthest][0]}")

    # Cells that serve the spares alone
    serving = feeding_spares(layout, lef)
    print()
    if serving is None:
        print("Cells that feed only spares: not read, the DEF has no NETS.")
    else:
        masters = defaultdict(int)
        for name in serving:
            masters[layout["components"][name]["master"]] += 1
        listed = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
        print(f"Cells that feed only spares: {len(serving)}{' (' + listed + ')' if listed else ''}.")

    # Clock pin power
    print()
    clocked = [spare for spare in spares if "CLK" in cells.get(spare[1], {}).get("pins", {})]
    try:
        if args.power:
            source = f"sign-off's power by instance, {args.power}"
            power = {}
            for line in read_text(args.power, "power report").splitlines()[1:]:
                fields = line.split("\t")
                if len(fields) == 6:
                    power[fields[0]] = float(fields[5])
            missing = [spare[0] for spare in spares if spare[0] not in power]
            if missing:
                raise CheckError(f"{args.power} has no line for {len(missing)} spares, such as {missing[0]}")
            internal, switching = sum(power[spare[0]] for spare in spares), 0.0
            feeding = sum(power.get(name, 0.0) for name in serving or ())
        else:
            if toggles is None:
                raise CheckError("neither sign-off's power report nor its activity given")
            source = (f"Liberty clock pin power at {args.clock_slew} ns, the spares' held state and "
                      f"{toggles:.4g} toggles/s of {args.clock}")
            internal = switching = 0.0
            for name, master, *_ in clocked:
                pins = cells[master]["pins"]
                held = {pin: False for pin in pins if pin != "CLK"}
                pin_internal, pin_switching = clock_pin_power(cells, master, "CLK", held, toggles,
                                                              args.clock_slew, args.volts)
                internal += pin_internal
                switching += pin_switching
    except CheckError as error:
        print(f"spare_report: FAIL {error}")
        return 1
    print(f"Power of the spares, from {source}.")
    print(f"{'clocked spares':<22} {len(clocked):>8}")
    if args.power:
        print(f"{'all spares':<22} {1e3 * internal:>8.3f} mW")
        print(f"{'cells feeding them':<22} {1e3 * feeding:>8.3f} mW")
    else:
        print(f"{'clock pin internal':<22} {1e3 * internal:>8.3f} mW")
        print(f"{'clock pin load':<22} {1e3 * switching:>8.3f} mW")
        print(f"{'total':<22} {1e3 * (internal + switching):>8.3f} mW, without the cells feeding them")

    print()
    if loose:
        print(f"spare_report: FAIL {len(loose)} spares are not fixed in place, such as {loose[0]}")
        return 1
    print(f"spare_report: PASS {counted(len(clusters), 'cluster')}, {counted(len(spares), 'spare')}, "
          f"{total_area:,.0f} um2, start {100 * with_spares:.2f}% with them and {100 * without:.2f}% without")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan.py  Core size, macro columns and channels
# ------------------------------------------------------------------------------
import argparse
import fnmatch
import json
import math
import re
import sys

from design import FlowError, number, read_lef_sizes, read_netlist, read_settings, snap, snap_up, tcl_list


def scan_area(instances, sizes, settings):
    """Standard-cell area with every flop that the flow swaps taken as its scan twin."""
    swap = tcl_list(settings["scan_swap"])
    twins = dict(zip(swap[0::2], swap[1::2]))
    excluded = tcl_list(settings["scan_exclude"])
    area = 0.0
    for name, master in instances:
        if master == settings["macro_master"]:
            continue
        if master not in sizes:
            raise FlowError(f"no LEF size for {master} ({name})")
        if master in twins and not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
            master = twins[master]
        width, height = sizes[master]
        area += width * height
    return area


def core_size(cell_area, macro_area, settings):
    """The kept core, or a smaller one of the same shape where outline_fit allows it."""
    width, height = number(settings, "core_width"), number(settings, "core_height")
    start = (cell_area + macro_area) / (width * height)
    target, margin = number(settings, "utilization"), number(settings, "utilization_margin")
    if abs(start - target) <= margin:
        return width, height
    band = f"outside {100 * target:.0f}% +/- {100 * margin:.1f} point"
    if start > target or not number(settings, "outline_fit"):
        raise FlowError(f"the scan netlist starts at {100 * start:.2f}% of the kept core, {band}")

    # Height on the row grid and width on the site grid, at the kept ratio
    row, site = number(settings, "row_height"), number(settings, "site_width")
    ratio = width / height
    height = snap(math.sqrt((cell_area + macro_area) / target / ratio), row)
    width = snap(ratio * height, site)
    fitted = (cell_area + macro_area) / (width * height)
    if abs(fitted - target) > margin:
        raise FlowError(f"the fitted core {width:.2f} x {height:.2f} um starts at {100 * fitted:.2f}%, {band}")
    print(f"floorplan.py: the scan netlist starts at {100 * start:.2f}% of the kept core, so the core "
          f"shrinks to {width:.2f} x {height:.2f} um")
    return width, height


def tap_positions(settings, core_x, width):
    """VSS trunk centres: the kept ones, or the same shares of a fitted core."""
    kept = number(settings, "core_width")
    taps = [float(value) for value in tcl_list(settings["tap_x"])]
    if abs(width - kept) < 0.005:
        return taps
    return [round(core_x + (tap - core_x) * width / kept, 2) for tap in taps]


def macro_slots(settings, core, macro_height):
    """Lower-left corners of the macro rows, bottom row first, and the channel spans."""
    row_height = number(settings, "row_height")
    back_gap = number(settings, "back_gap")
    rows = int(number(settings, "macro_rows"))
    pairs = (rows - 1) // 2
    channels = pairs + 1
    top = core["y"] + core["height"]
    channel = (core["height"] - rows * macro_height - pairs * back_gap) / channels
    if channel < 4 * row_height:
        raise FlowError(f"channels of {channel:.1f} um leave no room: the core is too low for {rows} macro rows")

    # Bottom row on the core edge, then alternately a channel and a back-to-back gap.
    # Rows snap upwards, so the lower channels shrink until the top one keeps its share.
    channel = snap(channel, row_height)
    while True:
        y = core["y"]
        bottoms = []
        for index in range(rows):
            bottoms.append(y)
            gap = channel if index % 2 == 0 else back_gap
            y = round(snap_up(y + macro_height + gap - core["y"], row_height) + core["y"], 4)
        if top - (bottoms[-1] + macro_height) >= channel - row_height:
            break
        channel -= row_height
    bottoms.reverse()

    spans = [(bottoms[0] + macro_height, core["y"] + core["height"])]
    for upper in range(1, rows, 2):
        spans.append((bottoms[upper + 1] + macro_height, bottoms[upper]))
    return bottoms, spans


def main():
    parser = argparse.ArgumentParser(description="Floorplan geometry of the block")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True, help="place commands for the layout")
    parser.add_argument("--json", required=True, help="geometry for the pin and check scripts")
    parser.add_argument("--taps", required=True, help="supply trunk places for the power grid")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    _, instances = read_netlist(args.netlist, settings["design"])
    sizes = read_lef_sizes([settings["cell_lef"], settings["macro_lef"]])

    # Sizes
    master = settings["macro_master"]
    macros = sorted(name for name, cell in instances if cell == master)
    macro_width, macro_height = sizes[master]
    cell_area = scan_area(instances, sizes, settings)
    macro_area = len(macros) * macro_width * macro_height
    width, height = core_size(cell_area, macro_area, settings)
    margin_x, margin_y = number(settings, "die_margin_x"), number(settings, "die_margin_y")
    core = {"x": margin_x, "y": margin_y, "width": width, "height": height}
    die = {"x": 0.0, "y": 0.0, "width": round(width + 2 * margin_x, 4), "height": round(height + 2 * margin_y, 4)}

    # Macro rows and channels
    bottoms, spans = macro_slots(settings, core, macro_height)
    site = number(settings, "site_width")
    west = core["x"]
    east = snap_up(west + macro_width + number(settings, "column_gap"), site)
    columns = [west, east]
    logic_x = snap_up(east + macro_width + number(settings, "macro_halo"), site)
    orientations = tcl_list(settings["row_orientations"])
    if len(orientations) != len(bottoms):
        raise FlowError("row_orientations does not give one orientation per macro row")

    # Channel rows: the top channel faces row 0, channel n faces rows 2n-1 and 2n
    placements, taken = [], set()
    for channel, pattern in enumerate(tcl_list(settings["channel_macros"])):
        members = sorted((name for name in macros if fnmatch.fnmatchcase(name, pattern)),
                         key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        rows = [0] if channel == 0 else [2 * channel - 1, 2 * channel]
        slots = [(row, column) for row in rows for column in range(2)]
        if len(members) != len(slots):
            raise FlowError(f"channel {channel} wants {len(slots)} macros matching {pattern}, found {len(members)}")
        for name, (row, column) in zip(members, slots):
            if name in taken:
                raise FlowError(f"{name} matches two channels")
            taken.add(name)
            placements.append({"name": name, "x": columns[column], "y": bottoms[row], "row": row,
                               "column": column, "channel": channel, "orientation": orientations[row]})
    if taken != set(macros):
        raise FlowError("macros in no channel: " + " ".join(sorted(set(macros) - taken)))

    taps = tap_positions(settings, core["x"], width)
    geometry = {
        "die": die, "core": core, "logic_x": logic_x, "tap_x": taps,
        "columns": columns, "row_bottoms": bottoms,
        "channels": [{"index": index, "y_low": low, "y_high": high} for index, (low, high) in enumerate(spans)],
        "macro_width": macro_width, "macro_height": macro_height,
        "cell_area": round(cell_area, 1), "macro_area": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / (width * height), 4),
        "macros": placements,
    }
    with open(args.json, "w") as out:
        json.dump(geometry, out, indent=1)

    # Place commands
    halo = number(settings, "macro_halo")
    column_right = east + macro_width
    lines = [
        f"initialize_floorplan -site {settings['site']} \\",
        f"    -die_area {{0 0 {die['width']} {die['height']}}} \\",
        f"    -core_area {{{core['x']} {core['y']} {core['x'] + width:.4f} {core['y'] + height:.4f}}}",
        "",
    ]
    for macro in placements:
        lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{macro['x']} {macro['y']}}} "
                     f"-orientation {macro['orientation']} -exact")
    lines.append("")
    lines.append(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
    lines.append("")

    # Back-to-back macro pairs, the gaps between them and between the columns take no cells
    blocked = [(bottoms[row + 1], bottoms[row] + macro_height) for row in range(0, len(bottoms) - 1, 2)]
    blocked.append((bottoms[-1], bottoms[-1] + macro_height))
    blocked = [(west, low, column_right + halo, high) for low, high in blocked]
    for x1, y1, x2, y2 in blocked:
        lines.append(f"create_blockage -region {{{x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f}}}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.taps, "w") as out:
        out.write(f"set tap_x {{{' '.join(f'{tap:.2f}' for tap in taps)}}}\n")

    print(f"die {die['width']:.2f} x {die['height']:.2f} um, VSS trunks at x " + " ".join(f"{tap:.2f}" for tap in taps) + " um")
    print(f"core {width:.2f} x {height:.2f} um, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"utilization {geometry['utilization']:.3f}, channels "
          + " ".join(f"{high - low:.1f}" for low, high in spans) + " um")


if __name__ == "__main__":
    try:
        main()
    except FlowError as error:
        print(f"floorplan.py: {error}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ------------------------------------------------------------------------------
import argparse
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from design import FlowError, number, read_lef_sizes, read_settings, tcl_list  # noqa: E402
from floorplan import core_size  # noqa: E402
from layout_files import SPARE  # noqa: E402

ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
CHAIN_BALANCE = 0.05
CHECKS = ("outline", "utilization", "macros", "pins", "scan", "layers")


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    return match[1] if match else None


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise FlowError(f"cannot read DEF {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components, pins = section(text, "COMPONENTS"), section(text, "PINS")
    if not (units and die and components is not None and pins is not None):
        raise FlowError(f"{path}: no UNITS, DIEAREA, COMPONENTS or PINS")
    scale = float(units[1])
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {}, "pins": {},
              "special_layers": None, "net_layers": set(), "nets": None}

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        layout["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    for item in statements(components):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        unplaced = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if match:
            layout["components"][plain(match[1])] = {"master": match[2], "x": int(match[4]) / scale,
                                                     "y": int(match[5]) / scale, "orientation": match[6]}
        elif unplaced:
            layout["components"][plain(unplaced[1])] = {"master": unplaced[2], "x": None, "y": None, "orientation": None}
        else:
            raise FlowError(f"{path}: cannot read component '{item[:60]}'")

    for item in statements(pins):
        name = re.match(r"-\s+(\S+)", item)[1]
        ports = []
        for port in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            ports.append({"layer": port[1], "x": int(port[6]) / scale, "y": int(port[7]) / scale})
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        layout["pins"][plain(name)] = {"ports": ports, "use": use[1] if use else "SIGNAL"}

    special = section(text, "SPECIALNETS")
    if special is not None:
        layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s+\d+", special))
    nets = section(text, "NETS")
    if nets is not None:
        layout["nets"] = {}
        for item in statements(nets):
            name = plain(re.match(r"-\s+(\S+)", item)[1])
            layout["nets"][name] = [(plain(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]
            layout["net_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s", item))
    return layout


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def macro_rows(layout, settings):
    master = settings["macro_master"]
    macros = {name: item for name, item in layout["components"].items() if item["master"] == master}
    if not macros:
        raise FlowError(f"no {master} in the DEF")
    bottoms = sorted({item["y"] for item in macros.values()}, reverse=True)
    return macros, bottoms


def start_area(settings, sizes):
    """Cell and macro area of the scan netlist before placement."""
    start = settings.get("start_layout")
    if start is None:
        raise FlowError("no start DEF (the scan netlist before placement) for the outline and utilization checks")
    area = 0.0
    for name, item in start["components"].items():
        if item["master"] not in sizes:
            raise FlowError(f"no LEF size for {item['master']} ({name})")
        if item["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[item["master"]]
        area += width * height
    return area


def wanted_core(settings, sizes):
    """The kept core, or the fitted one that the floorplan makes of a netlist below the band."""
    try:
        return core_size(start_area(settings, sizes), 0.0, settings)
    except FlowError:
        return number(settings, "core_width"), number(settings, "core_height")


def check_outline(layout, settings, sizes):
    width = layout["die"][2] - layout["die"][0]
    height = layout["die"][3] - layout["die"][1]
    area = width * height
    bound = settings["die_area_max"]
    core = wanted_core(settings, sizes)
    wanted = (core[0] + 2 * number(settings, "die_margin_x"), core[1] + 2 * number(settings, "die_margin_y"))
    kind = "kept" if abs(core[0] - number(settings, "core_width")) < 0.005 else "fitted"
    faults = []
    if area > bound:
        faults.append(f"die area {area:,.0f} um2 over the bound of {bound:,.0f} um2")
    if abs(width - wanted[0]) > 0.005 or abs(height - wanted[1]) > 0.005:
        faults.append(f"die {width:.2f} x {height:.2f} um, not the {kind} outline {wanted[0]:.2f} x {wanted[1]:.2f} um")
    return faults, f"die {width:,.2f} x {height:,.2f} um, {area:,.0f} um2, bound {bound:,.0f} um2"


def read_die_bound(path):
    try:
        with open(path, "rb") as file:
            limits = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise FlowError(f"cannot read limits {path}: {error}")
    bounds = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2" and "max" in goal]
    if len(bounds) != 1:
        raise FlowError(f"{path}: {len(bounds)} die_area_um2 goals with a max, wanted one")
    return float(bounds[0])


def check_utilization(layout, settings, sizes):
    """Start utilization: the scan netlist before placement, plus the macros, over the core."""
    faults = []
    width, height = wanted_core(settings, sizes)
    core = width * height
    area = start_area(settings, sizes)
    target = number(settings, "utilization")
    margin = number(settings, "utilization_margin")
    utilization = area / core
    if abs(utilization - target) > margin:
        faults.append(f"start utilization {100 * utilization:.2f}%, wanted {100 * target:.0f}% +/- {100 * margin:.1f} point")
    return faults, f"start utilization {100 * utilization:.2f}%"


def check_macros(layout, settings, sizes):
    faults = []
    macros, bottoms = macro_rows(layout, settings)
    orientations = [ORIENTATIONS[item] for item in tcl_list(settings["row_orientations"])]
    width, height = sizes[settings["macro_master"]]
    halo = number(settings, "macro_halo")
    if len(bottoms) != len(orientations):
        faults.append(f"macros stand in {len(bottoms)} rows, wanted {len(orientations)}")
    for name, item in sorted(macros.items()):
        row = bottoms.index(item["y"])
        if row < len(orientations) and item["orientation"] != orientations[row]:
            faults.append(f"{name} is {item['orientation']} in row {row}, wanted {orientations[row]}")

    # Each channel's macros in the rows that face it
    for channel, pattern in enumerate(tcl_list(settings["channel_macros"])):
        rows = [0] if channel == 0 else [2 * channel - 1, 2 * channel]
        for name, item in macros.items():
            if fnmatch.fnmatchcase(name, pattern) and bottoms.index(item["y"]) not in rows:
                faults.append(f"{name} stands in row {bottoms.index(item['y'])}, not facing channel {channel}")

    # Keep-outs: no row and no cell within the halo of a macro
    boxes = [(item["x"] - halo, item["y"] - halo, item["x"] + width + halo, item["y"] + height + halo)
             for item in macros.values()]
    row_height = number(settings, "row_height")
    for x1, y, x2 in layout["rows"]:
        for left, bottom, right, top in boxes:
            if x1 < right and left < x2 and y < top and bottom < y + row_height:
                faults.append(f"a row at ({x1:.2f}, {y:.2f}) enters a macro keep-out")
                break
    intruders = 0
    for name, item in layout["components"].items():
        if item["master"] == settings["macro_master"] or item["x"] is None:
            continue
        cell_width, cell_height = sizes[item["master"]]
        for left, bottom, right, top in boxes:
            if item["x"] < right and left < item["x"] + cell_width and item["y"] < top and bottom < item["y"] + cell_height:
                intruders += 1
                if intruders <= 5:
                    faults.append(f"{name} lies in a macro keep-out")
                break
    if intruders > 5:
        faults.append(f"{intruders - 5} more cells lie in macro keep-outs")
    return faults, f"{len(macros)} macros in {len(bottoms)} rows"


def check_pins(layout, settings, sizes):
    faults = []
    macros, bottoms = macro_rows(layout, settings)
    width, height = sizes[settings["macro_master"]]
    die_width, die_height = layout["die"][2], layout["die"][3]
    top = die_height - number(settings, "die_margin_y")
    channels = [(bottoms[0] + height, top)] + [(bottoms[row + 1] + height, bottoms[row]) for row in range(1, len(bottoms) - 1, 2)]
    logic_x = max(item["x"] for item in macros.values()) + width

    def edge_of(port):
        sides = {"west": port["x"], "east": die_width - port["x"], "south": port["y"], "north": die_height - port["y"]}
        return min(sides, key=sides.get)

    groups = tcl_list(settings["pin_groups"])
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    grouped = set()
    for edge, span, patterns in zip(groups[0::3], groups[1::3], groups[2::3]):
        kind = tcl_list(span)
        for name in sorted(signals):
            if name in grouped or not any(matches(pattern, name) for pattern in tcl_list(patterns)):
                continue
            grouped.add(name)
            for port in signals[name]["ports"]:
                side = edge_of(port)
                if side != edge:
                    faults.append(f"{name} is on the {side} edge, wanted {edge}")
                elif kind[0] == "channel":
                    low, high = channels[int(kind[1])]
                    if not low <= port["y"] <= high:
                        faults.append(f"{name} at y {port['y']:.2f} is outside the mouth of channel {kind[1]}")
                elif edge in ("north", "south") and port["x"] < logic_x:
                    faults.append(f"{name} at x {port['x']:.2f} lies over the macro columns")
            if not signals[name]["ports"]:
                faults.append(f"{name} is not placed")
    for name in sorted(set(signals) - grouped):
        faults.append(f"{name} belongs to no pin group")
    return faults, f"{len(grouped)} pins"


def matches(pattern, port):
    part = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if part:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        low, high = sorted((int(part[2]), int(part[3])))
        return bool(bit) and bit[1] == part[1] and low <= int(bit[2]) <= high
    return fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", port), pattern)


def check_scan(layout, settings, sizes):
    faults = []
    swap = tcl_list(settings["scan_swap"])
    plain_flops, scan_flops = set(swap[0::2]), set(swap[1::2])
    excluded = tcl_list(settings["scan_exclude"])
    scan = {name for name, item in layout["components"].items() if item["master"] in scan_flops}

    # Spare flops are on no chain, and counted apart by name
    spares = {name for name in scan if fnmatch.fnmatchcase(name, SPARE)}
    scan -= spares
    for name, item in layout["components"].items():
        if item["master"] in plain_flops and not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
            faults.append(f"{name} was left without scan")
    if not scan:
        return faults + ["no scan flops"], "no scan flops"
    if layout["nets"] is None:
        return faults + ["the DEF has no NETS, so the chains cannot be traced"], ""

    # Trace each chain from scan_in through SCD and Q, past buffers and
    # inverters that repair may have put on a net, to scan_out
    net_of, loads = {}, {}
    for net, members in layout["nets"].items():
        for owner, pin in members:
            net_of[(owner, pin)] = net
            loads.setdefault(net, []).append((owner, pin))

    def reach(net):
        """Scan inputs and ports behind a net and the buffer trees on it."""
        found, waiting, visited = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in visited:
                continue
            visited.add(net)
            for owner, pin in loads.get(net, []):
                master = layout["components"].get(owner, {}).get("master", "")
                if owner == "PIN" or pin == "SCD":
                    found.append((owner, pin))
                elif pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")):
                    output = net_of.get((owner, "Y" if master.startswith("sg13g2_inv") else "X"))
                    if output:
                        waiting.append(output)
        return found

    count = int(number(settings, "scan_chains"))
    first_stages = tcl_list(settings["scan_sync_first"])
    apart = tcl_list(settings["scan_end_exclude"])
    lengths, seen = [], set()
    for index in range(count):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length, first, last, ended = 0, None, None, False
        while net is not None and length <= len(scan):
            found = [item for item in reach(net) if item != ("PIN", f"scan_in[{index}]")]
            following = [owner for owner, pin in found if pin == "SCD"]
            if ("PIN", f"scan_out[{index}]") in found and not following:
                ended = True
                break
            if len(following) != 1:
                faults.append(f"chain {index} forks or stops after {length} flops")
                break
            last = following[0]
            first = first or last
            if last in seen:
                faults.append(f"chain {index} passes {last} twice")
                break
            seen.add(last)
            length += 1
            net = net_of.get((last, "Q"))
        if not ended:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        elif last and any(fnmatch.fnmatchcase(last, pattern) for pattern in first_stages):
            faults.append(f"chain {index} ends on the synchronizer stage {last}")
        for end, name in (("starts", first), ("ends", last)):
            if ended and name and any(fnmatch.fnmatchcase(name, pattern) for pattern in apart):
                faults.append(f"chain {index} {end} on {name}, which the tree clocks away from the mean")
        lengths.append(length)
    missing = scan - seen
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if lengths and min(lengths) < (1 - CHAIN_BALANCE) * max(lengths):
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within {CHAIN_BALANCE:.0%}")
    return faults, (f"{len(scan)} scan flops in {count} chains of {min(lengths)} to {max(lengths)}, "
                    f"{len(spares - seen)} spare flops on no chain")


def check_layers(layout, settings, sizes):
    faults = []
    wanted_signals, wanted_supply = tcl_list(settings["signal_layers"]), settings["supply_top_layer"]
    if wanted_signals != ["Metal1", "Metal5"]:
        faults.append(f"the flow routes signals on {'-'.join(wanted_signals)}, wanted Metal1-Metal5")
    if wanted_supply != "TopMetal1":
        faults.append(f"the flow's top supply layer is {wanted_supply}, wanted TopMetal1")
    signal_layers = {f"Metal{level}" for level in range(1, 6)}
    supply_layers = signal_layers | {"TopMetal1"}
    for name, pin in layout["pins"].items():
        allowed = supply_layers if pin["use"] in ("POWER", "GROUND") else signal_layers
        for port in pin["ports"]:
            if port["layer"] not in allowed:
                faults.append(f"pin {name} is on {port['layer']}")
    if layout["special_layers"] is None:
        return faults + ["the DEF has no SPECIALNETS, so the supply layers cannot be read"], ""
    for layer in sorted(layout["special_layers"] - supply_layers):
        faults.append(f"supply wires on {layer}")
    for layer in sorted(layout["net_layers"] - signal_layers):
        faults.append(f"signal wires on {layer}")
    return faults, "layers " + " ".join(sorted(layout["special_layers"]))


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", default="signoff/leros_ime.limits.toml", help="limits with the die area bound")
    parser.add_argument("--start", help="DEF of the scan netlist before placement, for the utilization check")
    parser.add_argument("--only", action="append", choices=CHECKS, help="run only these checks")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    settings["die_area_max"] = read_die_bound(args.limits)
    sizes = read_lef_sizes([settings["cell_lef"], settings["macro_lef"]])
    layout = read_def(args.def_file)
    if args.start:
        settings["start_layout"] = read_def(args.start)
    failed = 0
    for name in args.only or CHECKS:
        faults, summary = globals()[f"check_{name}"](layout, settings, sizes)
        print(f"{'FAIL' if faults else 'pass'}  {name:<12} {summary}")
        for fault in faults[:20]:
            print(f"      {fault}")
        if len(faults) > 20:
            print(f"      and {len(faults) - 20} more")
        failed += bool(faults)
    print("FLOORPLAN CHECK FAIL" if failed else "FLOORPLAN CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FlowError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan.py: cannot check: {error!r}", file=sys.stderr)
        sys.exit(2)

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_noise.py  Crosstalk on nets into asynchronous set and reset pins
# ------------------------------------------------------------------------------
import argparse
import heapq
import math
import re
import sys
from collections import defaultdict

from layout_files import CheckError, plain, read_def, read_text

SHOWN = 25

# Tie cells have no timing arcs. Their holding resistance, in ohms, comes from
# a DC simulation of the kit's SPICE netlists at the slow corner (ss, 1.08 V,
# 125 C) with 100 uA drawn from the output, which moves the tie-high output by
# 0.36 of the supply.
TIE_OHMS = {"sg13g2_tiehi": 3830.0, "sg13g2_tielo": 1610.0}


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "library", "args": [], "attrs": {}, "groups": []}
    stack, words = [root], []
    for token in TOKEN.findall(text):
        if token == "{":
            head = " ".join(words)
            match = re.match(r"(\S+)\s*\((.*)\)\s*$", head)
            if not match:
                raise CheckError(f"Liberty: unreadable group head '{head[:60]}'")
            args = [arg.strip().strip('"') for arg in match[2].split(",") if arg.strip()]
            group = {"kind": match[1], "args": args, "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            words = []
        elif token == "}":
            if len(stack) == 1:
                raise CheckError("Liberty: unbalanced braces")
            stack.pop()
            words = []
        elif token == "\n" and ":" not in words:
            continue
        elif token in (";", "\n"):
            head = " ".join(words)
            match = re.match(r"(\S+)\s*:\s*(.*)$", head) or re.match(r"(\S+)\s*\((.*)\)\s*$", head)
            if match and words:
                stack[-1]["attrs"].setdefault(match[1], []).append(match[2].strip())
            words = []
        else:
            words.append(token)
    if len(stack) != 1:
        raise CheckError("Liberty: unterminated group")
    return root


def numbers(value):
    return [float(item) for item in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", value)]


def table(group):
    index_1 = numbers(group["attrs"].get("index_1", [""])[0])
    index_2 = numbers(group["attrs"].get("index_2", [""])[0])
    values = numbers(group["attrs"].get("values", [""])[0])
    if not index_1 or not index_2 or len(values) != len(index_1) * len(index_2):
        return None
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return {"loads": index_2, "rows": rows}


def read_liberty(paths):
    cells, units = {}, None
    for path in paths:
        library = liberty_groups(read_text(path, "Liberty"))["groups"][0]
        attrs = library["attrs"]
        if units is None:
            low = float(attrs.get("slew_lower_threshold_pct_rise", ["20"])[0]) / 100
            high = float(attrs.get("slew_upper_threshold_pct_rise", ["80"])[0]) / 100
            units = {"low": low, "high": high}
        for group in library["groups"]:
            if group["kind"] != "cell":
                continue
            cell = {"pins": {}, "async": {}, "state": False, "arcs": defaultdict(list)}
            for item in group["groups"]:
                if item["kind"] in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
                    cell["state"] = True
                    for key in ("clear", "preset"):
                        for expression in item["attrs"].get(key, []):
                            for low, name in re.findall(r"(!?)\s*([A-Za-z_]\w*)", expression.strip('"')):
                                cell["async"][name] = "high" if low else "low"
            for pin in (item for item in group["groups"] if item["kind"] == "pin"):
                name = pin["args"][0]
                capacities = [float(value) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                              for value in pin["attrs"].get(key, [])]
                direction = pin["attrs"].get("direction", ["input"])[0].strip('"')
                cell["pins"][name] = {"direction": direction, "capacitance": max(capacities, default=0.0)}
                for arc in (item for item in pin["groups"] if item["kind"] == "timing"):
                    kinds = {item["kind"]: table(item) for item in arc["groups"]
                             if item["kind"] in ("rise_transition", "fall_transition") and table(item)}
                    if kinds:
                        sense = arc["attrs"].get("timing_sense", ["non_unate"])[0]
                        cell["arcs"][name].append({"sense": sense, **kinds})
            cells[group["args"][0]] = cell
    if not cells:
        raise CheckError("no cells in " + " ".join(paths))
    return cells, units


def lookup(data, load):
    # First row: the sharpest input edge of the table
    loads, row = data["loads"], data["rows"][0]
    if load <= loads[0]:
        return row[0]
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            share = (load - loads[index - 1]) / (loads[index] - loads[index - 1])
            return row[index - 1] + share * (row[index] - row[index - 1])


def holding_ohms(cell, pin, edge, units):
    # A quiet net is held by the side of the driver that made its last edge.
    # Its resistance is the slope of the output transition against load in
    # the table's linear end, over ln((1 - low) / (1 - high)) of an RC edge.
    arcs = cell["arcs"].get(pin)
    if not arcs:
        raise CheckError(f"driver pin {pin} has no transition table")
    scale = math.log((1 - units["low"]) / (1 - units["high"]))
    slopes = []
    for arc in arcs:
        for kind in ((edge,) if edge else ("rise_transition", "fall_transition")):
            if kind in arc:
                loads, row = arc[kind]["loads"], arc[kind]["rows"][0]
                slopes.append((row[-1] - row[-2]) / (loads[-1] - loads[-2]))
    if not slopes:
        raise CheckError(f"driver pin {pin} has no {edge}")
    return max(slopes) / scale * 1000.0


def ramp_ns(cell, pin, load, units):
    # Full ramp of the sharpest edge that the driver makes at this load
    arcs = cell["arcs"].get(pin)
    if not arcs:
        return None
    edges = [lookup(arc[kind], load) for arc in arcs for kind in ("rise_transition", "fall_transition") if kind in arc]
    return min(edges) / (units["high"] - units["low"])


# ------------------------------------------------------------------------------
# Reset nets
# ------------------------------------------------------------------------------
def reset_nets(layout, cells):
    nets = layout["nets"]
    components = layout["components"]
    pin_net, drivers = {}, {}
    for net, item in nets.items():
        for inst, pin in item["connections"]:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = components.get(inst, {}).get("master")
            if master is None:
                raise CheckError(f"net {net} names an unknown instance {inst}")
            cell = cells.get(master)
            if cell and cell["pins"].get(pin, {}).get("direction") == "output":
                drivers[net] = (inst, pin)

    # Back from each set and reset pin through combinational cells, which
    # pass a glitch on from any input, to registers, macros and ports.
    # The level that a net holds while the design runs follows through
    # buffers and inverters from the released pin, which is high for an
    # active-low pin. Inputs of other gates may be at either level.
    quiet, order, pins = {}, [], defaultdict(list)
    for inst, item in components.items():
        cell = cells.get(item["master"])
        if not cell or not cell["async"]:
            continue
        for pin, level in sorted(cell["async"].items()):
            net = pin_net.get((inst, pin))
            if net is None:
                raise CheckError(f"{inst}/{pin} is on no net")
            pins[net].append(f"{inst}/{pin}")
            if net not in quiet:
                quiet[net] = level
                order.append(net)
    index = 0
    while index < len(order):
        net = order[index]
        index += 1
        driver = drivers.get(net)
        if driver is None or driver[0] == "PIN":
            continue
        inst, pin = driver
        cell = cells[components[inst]["master"]]
        if cell["state"]:
            continue
        inputs = [name for name, data in cell["pins"].items() if data["direction"] == "input"]
        senses = {arc["sense"] for arc in cell["arcs"].get(pin, [])}
        for input_pin in inputs:
            source = pin_net.get((inst, input_pin))
            if source is None or source in quiet:
                continue
            if len(inputs) > 1:
                quiet[source] = "either"
            elif senses == {"negative_unate"}:
                quiet[source] = "low" if quiet[net] == "high" else "high"
            elif senses == {"positive_unate"}:
                quiet[source] = quiet[net]
            else:
                quiet[source] = "either"
            order.append(source)
    return order, quiet, drivers, pins, pin_net


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------
def read_spef(path, victims):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read SPEF {path}: {error.strerror}")
    names, nets, units = {}, {}, {"cap": None, "res": None}
    scale = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "NF": 1e3}
    current, section = None, None

    def name_of(token):
        return names.get(token, token.lstrip("*")) if token.startswith("*") else token

    def node(token):
        head, _, tail = token.rpartition(":")
        if not head:
            return (plain(name_of(token)), "")
        return (plain(name_of(head)), tail)

    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                units["cap"] = float(words[1]) * scale[words[2].upper()]
            elif key == "*R_UNIT":
                units["res"] = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif section == "names" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*NAME_MAP":
                section = "names"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = None
            elif key == "*D_NET":
                name = plain(name_of(words[1]))
                current = {"total": float(words[2]), "conn": [], "ground": defaultdict(float),
                           "couplings": [], "res": []}
                nets[name] = current
                section = "conn"
                if name not in victims:
                    current["couplings"] = None
                    current["res"] = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key[1:].lower()
            elif key == "*END":
                current, section = None, None
            elif current is None:
                continue
            elif section == "conn" and key in ("*I", "*P"):
                cell = words[words.index("*D") + 1] if "*D" in words else None
                current["conn"].append((key, node(words[1]), words[2], cell))
            elif section == "cap" and current["couplings"] is not None:
                if len(words) == 3:
                    current["ground"][node(words[1])] += float(words[2])
                elif len(words) == 4:
                    current["couplings"].append((node(words[1]), node(words[2]), float(words[3])))
                else:
                    raise CheckError(f"SPEF: unreadable capacitance '{line.strip()}'")
            elif section == "res" and current["res"] is not None:
                if len(words) != 4:
                    raise CheckError(f"SPEF: unreadable resistance '{line.strip()}'")
                current["res"].append((node(words[1]), node(words[2]), float(words[3])))
    if not nets or units["cap"] is None or units["res"] is None:
        raise CheckError(f"{path} has no nets or no units")
    return nets, units


def path_ohms(res, start):
    graph = defaultdict(list)
    for first, second, ohms in res:
        graph[first].append((second, ohms))
        graph[second].append((first, ohms))
    distance, queue = {start: 0.0}, [(0.0, start)]
    while queue:
        ohms, here = heapq.heappop(queue)
        if ohms > distance.get(here, math.inf):
            continue
        for there, step in graph[here]:
            if ohms + step < distance.get(there, math.inf):
                distance[there] = ohms + step
                heapq.heappush(queue, (ohms + step, there))
    return distance


def aggressor_ramp(item, cells, units, cap_unit, port_driver):
    # Tie cells and undriven nets never switch, so they give no ramp
    load = item["total"] * cap_unit
    for kind, (inst, pin), direction, cell in item["conn"]:
        if kind == "*I" and direction == "I":
            load += cells.get(cell, {}).get("pins", {}).get(pin, {}).get("capacitance", 0.0)
    for kind, (inst, pin), direction, cell in item["conn"]:
        if kind == "*I" and direction == "O":
            if cell not in cells:
                raise CheckError(f"neighbour driver {inst} ({cell}) is in no Liberty file")
            return ramp_ns(cells[cell], pin, load, units)
        if kind == "*P" and direction == "I":
            return ramp_ns(cells[port_driver], "X", load, units)
    return None


# ------------------------------------------------------------------------------
# Figure of one net
# ------------------------------------------------------------------------------
def measure(net, quiet, layout, cells, units, spef, spef_units, pin_net, drivers, port_driver):
    item = spef.get(net)
    if item is None:
        raise CheckError("no parasitics")
    cap_unit, res_unit = spef_units["cap"], spef_units["res"]
    own = {node for node in item["ground"]} | {node for node, *_ in item["res"]} | {node for _, node, *_ in item["res"]}
    own |= {node for _, node, _, _ in item["conn"]}

    driver = drivers.get(net)
    if driver is None:
        raise CheckError("no driver")
    if driver[0] == "PIN":
        master, pin, node = port_driver, "X", (driver[1], "")
    else:
        master, pin, node = layout["components"][driver[0]]["master"], driver[1], driver
    if master not in cells:
        raise CheckError(f"no Liberty for driver {master}")
    edge = {"high": "rise_transition", "low": "fall_transition"}.get(quiet)
    if master in TIE_OHMS and not cells[master]["arcs"].get(pin):
        driver_ohms = TIE_OHMS[master]
    else:
        driver_ohms = holding_ohms(cells[master], pin, edge, units)

    pin_load = 0.0
    loads = []
    for kind, (inst, load_pin), direction, cell in item["conn"]:
        if kind == "*I" and direction == "I":
            data = cells.get(cell, {}).get("pins", {}).get(load_pin)
            if data is None:
                raise CheckError(f"no Liberty for load {inst}/{load_pin} ({cell})")
            pin_load += data["capacitance"]
            loads.append(f"{inst}/{load_pin}")
    ground = sum(item["ground"].values()) * cap_unit

    coupled = defaultdict(list)
    for first, second, value in item["couplings"]:
        if first in own and second not in own:
            mine, other = first, second
        elif second in own and first not in own:
            mine, other = second, first
        else:
            continue
        aggressor = other[0] if other[0] in spef else pin_net.get(other)
        if aggressor is None:
            raise CheckError(f"coupling to {other[0]}:{other[1]} is on no net")
        coupled[aggressor].append((mine, value * cap_unit))
    coupling = sum(value for parts in coupled.values() for _, value in parts)
    total = ground + coupling + pin_load
    if total <= 0:
        raise CheckError("no capacitance")

    # Each neighbour's share is the charge-sharing share Cc / C, cut by the
    # holding driver: a ramp of length T into a victim of time constant tau
    # gives Cc / C * tau / T * (1 - exp(-T / tau)). The driver's resistance
    # is taken together with the wire up to where the neighbour couples.
    reach = path_ohms(item["res"], node) if item["res"] else {}
    figure, worst = 0.0, (0.0, None, None)
    for aggressor, parts in coupled.items():
        capacitance = sum(value for _, value in parts)
        if capacitance <= 0:
            continue
        wire = sum(reach.get(mine, 0.0) * value for mine, value in parts) / capacitance * res_unit
        tau = (driver_ohms + wire) * total * 1e-3
        if aggressor not in spef:
            raise CheckError(f"neighbour {aggressor} has no parasitics")
        ramp = aggressor_ramp(spef[aggressor], cells, units, cap_unit, port_driver)
        if ramp is None:
            continue
        share = capacitance / total * tau / ramp * (1 - math.exp(-ramp / tau))
        figure += share
        if share > worst[0]:
            worst = (share, aggressor, capacitance)
    return {"driver": f"{driver[0]}/{driver[1]} ({master})" if driver[0] != "PIN" else f"port {driver[1]}",
            "ohms": driver_ohms, "loads": loads, "total": total, "coupling": coupling, "figure": figure,
            "worst": worst, "quiet": quiet}


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Peak crosstalk on nets into asynchronous set and reset pins.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted parasitics with coupling capacitances")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="highest figure, as a share of the supply")
    parser.add_argument("--port-driver", default="sg13g2_buf_4", help="cell that drives the input ports")
    parser.add_argument("--report", help="file for the figure of every net")
    parser.add_argument("--nets", nargs="*", help="measure only these nets, for a look")
    parser.add_argument("--driver", action="append", default=[], metavar="NET=CELL",
                        help="measure a net as if its driver were this cell, to size a fix")
    args = parser.parse_args()

    try:
        cells, units = read_liberty(args.liberty)
        if args.port_driver not in cells:
            raise CheckError(f"port driver {args.port_driver} is in no Liberty file")
        layout = read_def(args.def_file, ("COMPONENTS", "PINS", "NETS"))
        order, quiet, drivers, pins, pin_net = reset_nets(layout, cells)
        for item in args.driver:
            net, _, cell = item.partition("=")
            if net not in drivers or drivers[net][0] == "PIN" or cell not in cells:
                raise CheckError(f"--driver {item}: no such net with a cell driver, or no such cell")
            layout["components"][drivers[net][0]]["master"] = cell
        if not pins:
            raise CheckError(f"{args.def_file} has no set or reset pin")
        if args.nets:
            order = [net for net in order if net in args.nets]
        spef, spef_units = read_spef(args.spef, set(order))
    except CheckError as error:
        print(f"reset_noise: FAIL {error}")
        return 1

    results, faults = {}, []
    for net in order:
        try:
            results[net] = measure(net, quiet[net], layout, cells, units, spef, spef_units, pin_net, drivers,
                                   args.port_driver)
        except CheckError as error:
            faults.append(f"net {net} not measured: {error}")
    over = sorted((net for net, result in results.items() if result["figure"] > args.limit),
                  key=lambda net: -results[net]["figure"])
    faults += [f"net {net} at {results[net]['figure']:.3f} of the supply, over {args.limit:.3f}" for net in over]

    rows = sorted(results.items(), key=lambda pair: -pair[1]["figure"])
    header = (f"{'net':<34} {'quiet':<6} {'driver':<52} {'ohms':>7} {'loads':>5} {'reset pins':>10} "
              f"{'C fF':>7} {'Cc fF':>7} {'figure':>7}  worst neighbour (Cc fF, share)")
    lines = [header]
    for net, result in rows:
        share, aggressor, capacitance = result["worst"]
        neighbour = f"{aggressor} ({capacitance * 1000:.2f}, {share:.3f})" if aggressor else "none"
        lines.append(f"{net:<34} {result['quiet']:<6} {result['driver']:<52} {result['ohms']:>7.0f} "
                     f"{len(result['loads']):>5} {len(pins.get(net, [])):>10} {result['total'] * 1000:>7.2f} "
                     f"{result['coupling'] * 1000:>7.2f} {result['figure']:>7.3f}  {neighbour}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    print(f"read   {args.def_file}: {len(order)} nets reach {sum(len(item) for item in pins.values())} "
          f"set and reset pins")
    print(f"read   {args.spef}")
    for line in lines[:SHOWN + 1]:
        print(line)
    for fault in faults[:SHOWN]:
        print(f"reset_noise: FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"reset_noise: FAIL and {len(faults) - SHOWN} more")
    if faults:
        return 1
    if not results:
        print("reset_noise: FAIL no net measured")
        return 1
    net, result = rows[0]
    print(f"reset_noise: PASS {len(results)} nets, worst {net} at {result['figure']:.3f} of the supply, "
          f"limit {args.limit:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gating_report.py  Gated registers by unit, with workload activity
# ------------------------------------------------------------------------------
import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import SPARE, CheckError, read_fix_list

GATE_CELL = "sg13g2_slgcp_1"
REGISTER_CELL = re.compile(r"sg13g2_s?df\w*$")
CLOCK_PATH_CELL = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)\w*$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
UNGATED_COLUMNS = ["unit", "registers", "bits", "enable", "reason"]
STOPPED_SHARE = 0.5


def fail(message):
    print(f"gating_report: FAIL {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), and net aliases from assigns"""
    if not path.is_file():
        fail(f"no netlist {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    instances = []
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if statement.startswith("assign "):
            match = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$", statement)
            if match:
                aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        if not head or head.group(1) in ("module", "input", "output", "inout", "wire", "reg"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(head.group(3).strip())}
        instances.append((head.group(1), plain(head.group(2)), pins))
    if not instances:
        fail(f"no cell instance in {path}")
    return instances, aliases


def unit_of(name):
    return name.split("/", 1)[0] if "/" in name else "(top)"


def bank_of(name):
    """Register name without the cell suffix and bit indices"""
    return re.sub(r"(\[\d+\])+$", "", name.split("$", 1)[0])


def gate_unit(name):
    """A gate at the top counts there, not as a unit of its own"""
    return unit_of(re.sub(r"/u_cell$", "", name))


def gate_path(name):
    return re.sub(r"/u_cell$", "", name).replace("/", ".")


def clock_roots(instances, aliases):
    """Nearest gate or clock source of each register's clock pin"""
    drivers = {}
    inputs = {name: pins for cell, name, pins in instances}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name)

    def root(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            net = aliases.get(net, net)
            if net not in drivers:
                return ("port", net)
            cell, name = drivers[net]
            if cell == GATE_CELL:
                return ("gate", name)
            if not CLOCK_PATH_CELL.match(cell):
                return ("source", name)
            net = inputs[name].get("A", "")
        return ("loop", net)

    registers = {}
    cache = {}
    for cell, name, pins in instances:
        if REGISTER_CELL.match(cell):
            net = pins.get("CLK", "")
            if net not in cache:
                cache[net] = root(net)
            registers[name] = cache[net]
    gates = {}
    for cell, name, pins in instances:
        if cell == GATE_CELL:
            net = pins.get("CLK", "")
            if net not in cache:
                cache[net] = root(net)
            gates[name] = cache[net]
    return registers, gates


def read_activity(path):
    if not path.is_file():
        fail(f"no activity file {path}")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit() or int(fields[1]) == 0:
            fail(f"unparsed line {number} of {path}: {line!r}")
        scope = fields[0].split(".")
        activity[".".join(scope[2:-1])] = int(fields[2]) / int(fields[1])
    if not activity:
        fail(f"empty activity file {path}")
    return activity


def read_ungated(path):
    if not path.is_file():
        fail(f"no table of ungated banks {path}")
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        if reader.fieldnames != UNGATED_COLUMNS:
            fail(f"{path} has columns {reader.fieldnames}, not {UNGATED_COLUMNS}")
        return list(reader)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--activity", type=Path, required=True)
    parser.add_argument("--ungated", type=Path, required=True)
    parser.add_argument("--fixes", help="list of a fix, whose used spares count as function")
    args = parser.parse_args()

    # Unused spares and retired cells are no function, so they are left out by name
    try:
        listed = read_fix_list(args.fixes)
    except CheckError as error:
        fail(error)
    instances, aliases = read_netlist(args.netlist)
    apart = {name: cell for cell, name, _ in instances
             if (fnmatch.fnmatchcase(name, SPARE) and name not in listed["used"]) or name in listed["retired"]}
    instances = [instance for instance in instances if instance[1] not in apart]
    registers, gate_clocks = clock_roots(instances, aliases)
    activity = read_activity(args.activity)
    ungated = read_ungated(args.ungated)
    errors = []

    # Closed share of each gate, at least that of any gate above it
    closed = {}
    for gate in gate_clocks:
        if gate_path(gate) not in activity:
            errors.append(f"gate {gate} has no activity line")
            continue
        closed[gate] = activity[gate_path(gate)]
    for path in activity:
        if path not in {gate_path(gate) for gate in gate_clocks}:
            errors.append(f"activity line {path} names no gate of the netlist")
    for gate in list(closed):
        kind, above = gate_clocks[gate]
        while kind == "gate" and above in closed:
            closed[gate] = max(closed[gate], closed[above])
            kind, above = gate_clocks[above]

    # Registers by unit and by gate
    behind = defaultdict(list)
    units = defaultdict(lambda: {"gates": 0, "gated": 0, "free": 0, "stopped": 0})
    for gate in gate_clocks:
        units[gate_unit(gate)]["gates"] += 1
    for name, (kind, root) in registers.items():
        unit = units[unit_of(name)]
        if kind == "gate":
            behind[root].append(name)
            unit["gated"] += 1
            if closed.get(root, 0.0) > STOPPED_SHARE:
                unit["stopped"] += 1
        else:
            unit["free"] += 1
    for gate in gate_clocks:
        if not behind[gate]:
            errors.append(f"gate {gate} drives no register")

    print(f"Registers by unit, from {args.netlist} and the workload activity {args.activity}.")
    spare_gates = sum(cell == GATE_CELL for cell in apart.values())
    spare_registers = sum(bool(REGISTER_CELL.match(cell)) for cell in apart.values())
    print(f"Left out by name: {len(apart)} unused spare and retired cells, {spare_gates} of them clock gates "
          f"and {spare_registers} registers.")
    print(f"{'unit':<28} {'gates':>6} {'gated':>7} {'free':>7} {'stopped':>8} {'share':>7}")
    totals = {"gates": 0, "gated": 0, "free": 0, "stopped": 0}
    for unit in sorted(units):
        counts = units[unit]
        for key in totals:
            totals[key] += counts[key]
        share = counts["stopped"] / max(1, counts["gated"] + counts["free"])
        print(f"{unit:<28} {counts['gates']:>6} {counts['gated']:>7} {counts['free']:>7} {counts['stopped']:>8} {share:>7.1%}")
    total_registers = totals["gated"] + totals["free"]
    stopped_share = totals["stopped"] / max(1, total_registers)
    print(f"{'total':<28} {totals['gates']:>6} {totals['gated']:>7} {totals['free']:>7} {totals['stopped']:>8} "
          f"{stopped_share:>7.1%}")

    print()
    print("Gates, with the share of workload cycles on which each is closed.")
    print(f"{'gate':<48} {'registers':>9} {'closed':>8}  clock from")
    for gate in sorted(gate_clocks):
        share = f"{closed[gate]:.1%}" if gate in closed else "-"
        print(f"{gate:<48} {len(behind[gate]):>9} {share:>8}  {gate_clocks[gate][1]}")

    print()
    print("Registers on a clock without a gate, by source.")
    sources = defaultdict(int)
    for kind, root in registers.values():
        if kind != "gate":
            sources[f"{kind} {root}"] += 1
    for source in sorted(sources):
        print(f"{source:<48} {sources[source]:>9}")

    # Banks left ungated, each of which must be in the netlist and not gated
    print()
    print(f"Banks left ungated, from {args.ungated}.")
    print(f"{'unit':<16} {'registers':<16} {'bits':>5} {'found':>6}  {'enable':<14} reason")
    for row in ungated:
        pattern = f"{row['unit']}/{row['registers']}"
        found = [name for name in registers if fnmatch.fnmatchcase(bank_of(name), pattern)]
        print(f"{row['unit']:<16} {row['registers']:<16} {row['bits']:>5} {len(found):>6}  {row['enable']:<14} {row['reason']}")
        if not found:
            errors.append(f"ungated bank {pattern} is not in the netlist")
        gated = [name for name in found if registers[name][0] == "gate"]
        if gated:
            errors.append(f"ungated bank {pattern} has {len(gated)} registers behind {registers[gated[0]][1]}")

    print()
    for error in errors:
        print(f"gating_report: FAIL {error}")
    if errors:
        fail(f"{len(errors)} problems in the netlist, the activity or the table of ungated banks")
    print(f"gating_report: PASS {totals['gates']} gates, {totals['gated']} of {total_registers} registers gated, "
          f"{stopped_share:.1%} stopped on more than half of the workload cycles")


if __name__ == "__main__":
    main()

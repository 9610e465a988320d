#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# dead_cells.py  Cells whose output reaches no endpoint
# ------------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

from layout_files import SPARE, CheckError, read_fix_list, read_text
from reset_noise import liberty_groups

STATE_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
def read_cells(paths):
    cells = {}
    for path in paths:
        library = liberty_groups(read_text(path, "Liberty"))["groups"][0]
        for group in library["groups"]:
            if group["kind"] != "cell":
                continue
            state = any(item["kind"] in STATE_GROUPS for item in group["groups"])
            state |= "clock_gating_integrated_cell" in group["attrs"]
            pins, clocks = {}, {}
            for item in group["groups"]:
                if item["kind"] in ("pin", "bus"):
                    direction = item["attrs"].get("direction", ["input"])[0].strip('"')
                    pins[item["args"][0]] = direction
                    clocks[item["args"][0]] = item["attrs"].get("clock", ["false"])[0].strip('"') == "true"
            cells[group["args"][0]] = {
                "state": state, "pins": pins, "clocks": clocks,
                "has_input": any(direction in ("input", "inout") for direction in pins.values()),
                "has_output": any(direction in ("output", "inout") for direction in pins.values())}
    if not cells:
        raise CheckError("no cells in " + " ".join(paths))
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
NAME = r"\\\S+\s|[A-Za-z_][\w$]*"
TOKEN = re.compile(r"(\\\S+(?:\s|$)|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|([{},])|(\S)")


def net_name(name, select=None):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name + (select.replace(" ", "") if select else "")


def connection_nets(expression):
    # One bit, a concatenation of bits, a constant or nothing
    nets = []
    for match in TOKEN.finditer(expression):
        if match[5]:
            raise CheckError(f"unreadable connection {expression.strip()[:60]}")
        if match[1]:
            nets.append(net_name(match[1], match[2]))
    return nets


def split_statements(text):
    # Statements end at ';', but not inside an escaped name, which ends at white space
    statement = []
    for match in re.finditer(r"\\\S+\s?|;|[^;\\]+", text):
        piece = match[0]
        if piece == ";":
            yield "".join(statement).strip()
            statement = []
        elif piece.startswith("\\"):
            statement.append(piece.rstrip() + " ")
        else:
            statement.append(piece)
    rest = "".join(statement).strip()
    if rest != "endmodule":
        raise CheckError(f"netlist ends in '{rest[-60:]}', not in endmodule")


def expand(declaration):
    # Port names with an optional [high:low] range
    match = re.fullmatch(r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", declaration, re.S)
    names = [net_name(name) for name in re.split(r"\s*,\s*", match[3].strip()) if name]
    if match[1] is None:
        return names
    high, low = int(match[1]), int(match[2])
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for name in names for index in range(low, high + step, step)]


def read_netlist(path):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, a flat netlist has one")

    ports, aliases, instances = {}, [], {}
    for count, statement in enumerate(split_statements(text[text.index("module"):])):
        statement = re.sub(r"^endmodule\s*", "", statement)
        if count == 0 or not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            for name in expand(statement[len(keyword):].strip()):
                ports[name] = keyword
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+\s|[^=]+?)\s*=\s*(.+)", statement, re.S)
            sides = [connection_nets(side) for side in match.groups()] if match else []
            if len(sides) != 2 or len(sides[0]) != 1 or len(sides[1]) > 1:
                raise CheckError(f"unreadable assign {statement[:60]}")
            if sides[1]:
                aliases.append((sides[0][0], sides[1][0]))
        else:
            match = re.fullmatch(rf"(\w+)\s+({NAME})\s*\((.*)\)", statement, re.S)
            if not match:
                raise CheckError(f"unreadable statement {statement[:60]}")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", match[3]):
                pins[pin[1]] = connection_nets(pin[2])
            instances[net_name(match[2])] = (match[1], pins)
    if not instances:
        raise CheckError(f"{path}: no cell instances")
    return ports, aliases, instances


# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
class Nets:
    """Drivers and loads of every net, nets joined by assign counted as one"""

    def __init__(self, ports, aliases, instances, cells):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.root(left)] = self.root(right)
        self.ports = {self.root(name): direction for name, direction in ports.items()}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            for pin, nets in pins.items():
                direction = cells[master]["pins"][pin]
                for net in nets:
                    if direction in ("output", "inout"):
                        self.drivers[self.root(net)].append(name)
                    if direction in ("input", "inout"):
                        self.loads[self.root(net)].append((name, pin))

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net


def is_tie(cell):
    directions = cell["pins"].values()
    return "output" in directions and not any(direction in ("input", "inout") for direction in directions)


def tied(net, nets, instances, cells):
    drivers = nets.drivers.get(net, [])
    return len(drivers) == 1 and is_tie(cells[instances[drivers[0]][0]])


def clock_source(net, nets, instances, cells):
    """Net reached back from a clock pin through buffers and inverters"""
    for _ in range(64):
        drivers = nets.drivers.get(net, [])
        if len(drivers) != 1:
            return net
        master, pins = instances[drivers[0]]
        cell = cells[master]
        inputs = [pin for pin in pins if cell["pins"][pin] == "input"]
        if cell["state"] or len(inputs) != 1 or len(pins[inputs[0]]) != 1:
            return net
        net = nets.root(pins[inputs[0]][0])
    return net


def state_faults(name, nets, instances, cells, listed, clock, retired):
    """Why a cell is not in the state of an unused spare or of a retired cell"""
    master, pins = instances[name]
    cell = cells[master]
    faults = []
    for pin, direction in cell["pins"].items():
        connected = [nets.root(net) for net in pins.get(pin, [])]
        if direction in ("output", "inout"):
            for net in connected:
                loads = [load for load, _ in nets.loads.get(net, [])]
                if is_tie(cell):
                    # A spare tie cell holds the inputs of spares and retired cells
                    others = [load for load in loads
                              if not fnmatch.fnmatchcase(load, SPARE) and load not in listed["retired"]]
                    if others:
                        faults.append(f"output {pin} holds {others[0]}, which is neither a spare nor a retired cell")
                elif loads or net in nets.ports:
                    faults.append(f"output {pin} drives {net}")
        elif direction == "input":
            if not is_tie(cell) and not cell["has_output"]:
                if connected:
                    faults.append(f"pin {pin} is on {connected[0]}")
            elif not connected:
                faults.append(f"input {pin} is open")
            elif cell["clocks"].get(pin) and not retired:
                source = clock_source(connected[0], nets, instances, cells)
                if source != clock or nets.ports.get(source) != "input":
                    faults.append(f"clock pin {pin} comes from {source}, not from {clock}")
            elif not tied(connected[0], nets, instances, cells):
                faults.append(f"input {pin} is on {connected[0]}, not on a tie cell")
    return faults


def find_dead(ports, aliases, instances, cells, listed, clock):
    missing = sorted({master for master, _ in instances.values() if master not in cells})
    if missing:
        raise CheckError(f"{len(missing)} cells without a Liberty view, such as {missing[0]}")
    for name, (master, pins) in instances.items():
        unknown = [pin for pin in pins if pin not in cells[master]["pins"]]
        if unknown:
            raise CheckError(f"{name}: {master} has no pin {unknown[0]}")
    for state in ("used", "retired"):
        absent = sorted(listed[state] - set(instances))
        if absent:
            raise CheckError(f"{len(absent)} cells listed as {state} are not in the netlist, such as {absent[0]}")
    nets = Nets(ports, aliases, instances, cells)

    # Unused spares and retired cells are set apart, each in its own state.
    # An unlisted spare out of that state is reported as such, and its inputs
    # count as endpoints, so that the cells before it are not reported too.
    faults, unused, unlisted = [], set(), set()
    for name in instances:
        if name in listed["retired"]:
            faults += [f"retired cell {name}: {fault}"
                       for fault in state_faults(name, nets, instances, cells, listed, clock, True)]
        elif fnmatch.fnmatchcase(name, SPARE) and name not in listed["used"]:
            found = state_faults(name, nets, instances, cells, listed, clock, False)
            faults += [f"spare {name} is not listed as used, but {fault}" for fault in found]
            (unlisted if found else unused).add(name)
    apart = unused | listed["retired"]

    # Register, macro and gate inputs are endpoints, and so are the clock
    # pins of unused spares, which the clock tree feeds on purpose
    live, checked, skipped = set(), {}, defaultdict(int)
    for name, (master, pins) in instances.items():
        cell = cells[master]
        if name in unused:
            live.update(nets.root(net) for pin in pins if cell["clocks"].get(pin) for net in pins[pin])
        if name in apart:
            continue
        if not cell["has_input"] or not cell["has_output"]:
            skipped[master] += 1
            continue
        if name not in unlisted:
            checked[name] = master
        if cell["state"] or name in unlisted:
            live.update(nets.root(net) for pin in pins if cell["pins"][pin] in ("input", "inout") for net in pins[pin])
    live.update(net for net, direction in nets.ports.items() if direction in ("output", "inout"))

    # Back from the endpoints through every driver
    reached, pending = set(), list(live)
    while pending:
        net = pending.pop()
        for name in nets.drivers.get(net, ()):
            if name in reached or name in apart:
                continue
            reached.add(name)
            master, pins = instances[name]
            if cells[master]["state"]:
                continue
            for pin, connected in pins.items():
                if cells[master]["pins"][pin] in ("input", "inout"):
                    for input_net in connected:
                        if nets.root(input_net) not in live:
                            live.add(nets.root(input_net))
                            pending.append(nets.root(input_net))

    dead = sorted(name for name in checked if name not in reached)
    retired_shape = {name for name in dead if not fnmatch.fnmatchcase(name, SPARE)
                     and not state_faults(name, nets, instances, cells, listed, clock, True)}
    return checked, dead, retired_shape, skipped, unused, faults


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def main():
    parser = argparse.ArgumentParser(description="List cells whose output reaches no register, macro or output port.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--fixes", help="list of a fix, with lines 'used NAME' and 'retired NAME'")
    parser.add_argument("--clock", default="clk", help="clock port of the unused spares")
    parser.add_argument("--list", help="write the names of the offenders to this file")
    args = parser.parse_args()

    try:
        cells = read_cells(args.liberty)
        listed = read_fix_list(args.fixes)
        ports, aliases, instances = read_netlist(args.netlist)
        checked, dead, retired_shape, skipped, unused, faults = find_dead(ports, aliases, instances, cells, listed,
                                                                          args.clock)
    except CheckError as error:
        print(f"dead_cells: FAIL {error}")
        return 1

    spares = [name for name in instances if fnmatch.fnmatchcase(name, SPARE)]
    clusters = {name.rsplit("_", 1)[0] for name in spares}
    print(f"read     {args.netlist}: {len(instances)} cells, {len(ports)} port bits")
    if args.fixes:
        print(f"fixes    {args.fixes}: {counted(len(listed['used']), 'used spare')}, "
              f"{counted(len(listed['retired']), 'retired cell')}")
    else:
        print("fixes    none given, so no spare is used and no cell retired")
    print(f"spares   {counted(len(spares), 'cell')} in {counted(len(clusters), 'cluster')}: {len(unused)} unused, "
          f"{len(listed['used'])} used, {len(spares) - len(unused) - len(listed['used'])} in neither state")
    aside = ", ".join(f"{count} {master}" for master, count in sorted(skipped.items()))
    print(f"judged   {len(checked)} cells, set aside {aside or 'none'}")
    if args.list:
        with open(args.list, "w") as listing:
            listing.writelines(name + "\n" for name in dead)

    if dead:
        print(f"{'cell':<56} master")
        for name in dead:
            shape = "  inputs tied and output open, but not listed as retired" if name in retired_shape else ""
            print(f"{name:<56} {checked[name]}{shape}")
        example = dead[0] + (" (not listed as retired)" if dead[0] in retired_shape else "")
        verb = "reaches" if len(dead) == 1 else "reach"
        print(f"dead_cells: FAIL {counted(len(dead), 'cell')} {verb} no register, macro or output port, such as {example}")
    for fault in faults:
        print(f"dead_cells: FAIL {fault}")
    if faults or dead:
        return 1
    print(f"dead_cells: PASS 0 of {len(checked)} cells without a path to a register, macro or output port, "
          f"{counted(len(unused), 'unused spare')}, {counted(len(listed['retired']), 'retired cell')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

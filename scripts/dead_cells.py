#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# dead_cells.py  Cells whose output reaches no endpoint
# ------------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

from layout_files import CheckError, read_text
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
            pins = {}
            for item in group["groups"]:
                if item["kind"] in ("pin", "bus"):
                    direction = item["attrs"].get("direction", ["input"])[0].strip('"')
                    pins[item["args"][0]] = direction
            cells[group["args"][0]] = {"state": state, "pins": pins}
    if not cells:
        raise CheckError("no cells in " + " ".join(paths))
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
NAME = r"\\\S+\s|[A-Za-z_][\w$]*"
TOKEN = re.compile(r"(\\\S+\s|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|([{},])|(\S)")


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
def find_dead(ports, aliases, instances, cells):
    # Nets joined by assign statements count as one
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    missing = sorted({master for master, _ in instances.values() if master not in cells})
    if missing:
        raise CheckError(f"{len(missing)} cells without a Liberty view, such as {missing[0]}")

    drivers = defaultdict(list)
    live, checked, skipped = set(), {}, defaultdict(int)
    for name, (master, pins) in instances.items():
        cell = cells[master]
        inputs = [pin for pin in pins if cell["pins"].get(pin) in ("input", "inout")]
        outputs = [pin for pin in pins if cell["pins"].get(pin) in ("output", "inout")]
        unknown = [pin for pin in pins if pin not in cell["pins"]]
        if unknown:
            raise CheckError(f"{name}: {master} has no pin {unknown[0]}")

        # Tie cells have no input, fill, decap and diodes no output
        has_input = any(direction in ("input", "inout") for direction in cell["pins"].values())
        has_output = any(direction in ("output", "inout") for direction in cell["pins"].values())
        if not has_input or not has_output:
            skipped[master] += 1
            continue

        checked[name] = master
        for pin in outputs:
            for net in pins[pin]:
                drivers[root(net)].append(name)
        if cell["state"]:
            for pin in inputs:
                live.update(root(net) for net in pins[pin])
    live.update(root(name) for name, direction in ports.items() if direction in ("output", "inout"))

    # Back from the endpoints through every driver
    reached, pending = set(), list(live)
    while pending:
        net = pending.pop()
        for name in drivers.get(net, ()):
            if name in reached:
                continue
            reached.add(name)
            master, pins = instances[name]
            if cells[master]["state"]:
                continue
            for pin, nets in pins.items():
                if cells[master]["pins"][pin] in ("input", "inout"):
                    for input_net in nets:
                        if root(input_net) not in live:
                            live.add(root(input_net))
                            pending.append(root(input_net))

    dead = sorted(name for name in checked if name not in reached)
    return checked, dead, skipped


def main():
    parser = argparse.ArgumentParser(description="List cells whose output reaches no register, macro or output port.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--list", help="write the names of the offenders to this file")
    args = parser.parse_args()

    try:
        cells = read_cells(args.liberty)
        ports, aliases, instances = read_netlist(args.netlist)
        checked, dead, skipped = find_dead(ports, aliases, instances, cells)
    except CheckError as error:
        print(f"dead_cells: FAIL {error}")
        return 1

    print(f"read   {args.netlist}: {len(instances)} cells, {len(ports)} port bits")
    aside = ", ".join(f"{count} {master}" for master, count in sorted(skipped.items()))
    print(f"judged {len(checked)} cells, set aside {aside or 'none'}")
    if args.list:
        with open(args.list, "w") as listing:
            listing.writelines(name + "\n" for name in dead)
    if dead:
        print(f"{'cell':<56} master")
        for name in dead:
            print(f"{name:<56} {checked[name]}")
        print(f"dead_cells: FAIL {len(dead)} cells reach no register, macro or output port")
        return 1
    print(f"dead_cells: PASS 0 of {len(checked)} cells without a path to a register, macro or output port")
    return 0


if __name__ == "__main__":
    sys.exit(main())

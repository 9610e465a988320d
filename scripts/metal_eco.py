#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_eco.py  Metal-only change resolved against the base layout
# ------------------------------------------------------------------------------
import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

from layout_files import CheckError, read_def, read_lef

SPARE = "spare_*"
SPARE_TIE = re.compile(r"^(spare_\d+_\d+_)tielo0$")
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")


class ChangeError(Exception):
    pass


# ------------------------------------------------------------------------------
# Change file
# ------------------------------------------------------------------------------
def read_change(path):
    """Statements as (line, verb, words)."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ChangeError(f"cannot read {path}: {error.strerror}")
    statements = []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if words:
            statements.append((number, words[0], words[1:]))
    if not statements:
        raise ChangeError(f"{path} holds no change")
    return statements


def parse_target(number, words):
    kind = words[0] if words else ""
    if kind == "pin" and len(words) == 3:
        return ("pin", words[1], words[2])
    if kind in ("net", "new") and len(words) == 2:
        return (kind, words[1])
    if kind in ("tie", "open") and len(words) == 1:
        return (kind,)
    raise ChangeError(f"line {number}: target '{' '.join(words)}' is none of: pin INST PIN, net NAME, new NAME, tie, open")


# ------------------------------------------------------------------------------
# Base layout
# ------------------------------------------------------------------------------
class Base:
    def __init__(self, layout, lef):
        self.components = layout["components"]
        self.nets = layout["nets"]
        self.macros = lef["macros"]
        self.pin_net = {}
        for net, entry in self.nets.items():
            for inst, pin in entry["connections"]:
                self.pin_net[(inst, pin)] = net
        self.port_direction = {name: pin["direction"] for name, pin in layout["pins"].items()}

        # Tie-low net of every spare cluster, at the tie cell's place
        self.ties = []
        for name, component in self.components.items():
            match = SPARE_TIE.match(name)
            net = self.pin_net.get((name, "L_LO"))
            if match and net and component["x"] is not None:
                self.ties.append((component["x"], component["y"], net))

    def master(self, number, inst):
        if inst not in self.components:
            raise ChangeError(f"line {number}: no cell {inst} in the base")
        master = self.components[inst]["master"]
        if master not in self.macros:
            raise ChangeError(f"line {number}: no LEF for {master} of {inst}")
        return self.macros[master]

    def signal_pin(self, number, inst, pin):
        pins = self.master(number, inst)["pins"]
        if pin not in pins:
            raise ChangeError(f"line {number}: {self.components[inst]['master']} has no pin {pin}")
        if pins[pin]["use"] in ("POWER", "GROUND"):
            raise ChangeError(f"line {number}: {inst}/{pin} is a supply pin")
        return pins[pin]

    def nearest_tie(self, inst):
        if not self.ties:
            raise ChangeError("the base has no spare tie-low cell")
        component = self.components[inst]
        return min(self.ties, key=lambda tie: math.hypot(tie[0] - component["x"], tie[1] - component["y"]))[2]

    def direction(self, inst, pin):
        if inst == "PIN":
            # An input port drives its net, an output port loads it
            return "OUTPUT" if self.port_direction.get(pin) == "INPUT" else "INPUT"
        return self.macros[self.components[inst]["master"]]["pins"][pin]["direction"]


# ------------------------------------------------------------------------------
# Resolution
# ------------------------------------------------------------------------------
def resolve(statements, base):
    """Pin assignments, new nets, used spares and retired cells."""
    assigned = {}
    origin = {}
    new_nets = []
    retired = []
    errors = []

    def assign(number, inst, pin, net):
        if (inst, pin) in assigned:
            raise ChangeError(f"line {number}: {inst}/{pin} is changed again, first on line {origin[(inst, pin)]}")
        assigned[(inst, pin)] = net
        origin[(inst, pin)] = number

    for number, verb, words in statements:
        try:
            if verb == "connect":
                if len(words) < 3:
                    raise ChangeError(f"line {number}: connect wants INST PIN and a target")
                inst, pin = words[0], words[1]
                base.signal_pin(number, inst, pin)
                target = parse_target(number, words[2:])
                if target[0] == "pin":
                    base.signal_pin(number, target[1], target[2])
                    net = base.pin_net.get((target[1], target[2]))
                    if net is None:
                        raise ChangeError(f"line {number}: {target[1]}/{target[2]} is on no net in the base")
                elif target[0] == "net":
                    net = target[1]
                    if net not in base.nets:
                        raise ChangeError(f"line {number}: no net {net} in the base")
                elif target[0] == "new":
                    net = target[1]
                    if net in base.nets:
                        raise ChangeError(f"line {number}: new net {net} is already in the base")
                    if net not in new_nets:
                        new_nets.append(net)
                elif target[0] == "tie":
                    net = base.nearest_tie(inst)
                else:
                    net = None
                assign(number, inst, pin, net)
            elif verb == "retire":
                if len(words) != 1:
                    raise ChangeError(f"line {number}: retire wants one cell")
                inst = words[0]
                master = base.master(number, inst)
                if fnmatch.fnmatchcase(inst, SPARE):
                    raise ChangeError(f"line {number}: {inst} is a spare, and a spare is used, never retired")
                if inst in retired:
                    raise ChangeError(f"line {number}: {inst} is retired twice")
                signal = {pin: entry for pin, entry in master["pins"].items() if entry["use"] not in ("POWER", "GROUND")}
                if not signal or master["class"] and master["class"].split()[0] != "CORE":
                    raise ChangeError(f"line {number}: {inst} is no logic cell")
                tie = base.nearest_tie(inst)
                for pin, entry in sorted(signal.items()):
                    if entry["direction"] == "INPUT":
                        assign(number, inst, pin, tie)
                    elif entry["direction"] == "OUTPUT":
                        assign(number, inst, pin, None)
                    else:
                        raise ChangeError(f"line {number}: {inst}/{pin} is {entry['direction']}")
                retired.append(inst)
            else:
                raise ChangeError(f"line {number}: '{verb}' is neither connect nor retire")
        except ChangeError as error:
            errors.append(str(error))
    if errors:
        raise ChangeError("\n".join(errors))

    used = sorted({inst for inst, pin in assigned if fnmatch.fnmatchcase(inst, SPARE)})
    return assigned, new_nets, used, sorted(retired)


# ------------------------------------------------------------------------------
# Nets after the change
# ------------------------------------------------------------------------------
def changed_nets(assigned, new_nets, base):
    """Connections of every net that gains or loses a pin."""
    nets = {net: list(base.nets[net]["connections"]) for (inst, pin) in assigned
            for net in [base.pin_net.get((inst, pin))] if net}
    for net in set(assigned.values()) | set(new_nets):
        if net is not None and net not in nets:
            nets[net] = list(base.nets[net]["connections"]) if net in base.nets else []
    for (inst, pin), target in assigned.items():
        old = base.pin_net.get((inst, pin))
        if old == target:
            continue
        if old:
            nets[old].remove((inst, pin))
        if target:
            nets[target].append((inst, pin))
    return nets


# A tie cell may keep a net that nothing loads, as the open tie of each
# revision pair does in the base, so that the cell stays in the netlist
def tie_driven(connections, base):
    return len(connections) == 1 and connections[0][0] in base.components \
        and base.components[connections[0][0]]["master"] in TIE_MASTERS


def check_nets(nets, base, assigned, used):
    errors = []

    # A used spare drives something
    for inst in used:
        pins = base.macros[base.components[inst]["master"]]["pins"]
        for pin, entry in sorted(pins.items()):
            if entry["direction"] == "OUTPUT" and entry["use"] == "SIGNAL" and not assigned.get((inst, pin)):
                errors.append(f"used spare {inst} has its output {pin} open")

    for net, connections in sorted(nets.items()):
        drivers = [f"{inst}/{pin}" for inst, pin in connections if base.direction(inst, pin) == "OUTPUT"]
        loads = [f"{inst}/{pin}" for inst, pin in connections if base.direction(inst, pin) != "OUTPUT"]
        if len(drivers) > 1:
            errors.append(f"net {net} has {len(drivers)} drivers: {' '.join(drivers)}")
        elif loads and not drivers:
            errors.append(f"net {net} has {len(loads)} loads and no driver")
        elif drivers and not loads and not tie_driven(connections, base):
            errors.append(f"net {net} is left with its driver {drivers[0]} and no load")
        elif not connections and net not in base.nets:
            errors.append(f"new net {net} connects nothing")
    return errors


def moved_cells(assigned, used, retired, base):
    """Retired cells whose output a used spare now drives, as (retired, spare)."""
    moves = []
    for inst in retired:
        for pin, entry in sorted(base.macros[base.components[inst]["master"]]["pins"].items()):
            net = base.pin_net.get((inst, pin))
            if entry["direction"] != "OUTPUT" or not net:
                continue
            for (spare, spare_pin), target in sorted(assigned.items()):
                if target == net and spare in used and base.direction(spare, spare_pin) == "OUTPUT":
                    moves.append((inst, spare))
    return moves


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\;\"]", text) else text


def write_tcl(path, source, assigned, new_nets, nets, used, retired, raw):
    lines = [f"# Written by metal_eco.py from {source}"]
    lines.append("set metal_eco_new_nets {" + " ".join(tcl_word(net) for net in new_nets) + "}")
    lines.append("set metal_eco_pins {")
    for (inst, pin), net in sorted(assigned.items()):
        target = tcl_word(raw.get(net, net)) if net else "{}"
        lines.append(f"    {{{tcl_word(raw[inst])} {pin} {target}}}")
    lines.append("}")
    lines.append("set metal_eco_nets {" + " ".join(tcl_word(raw.get(net, net)) for net in sorted(nets)) + "}")
    lines.append("set metal_eco_used {" + " ".join(tcl_word(raw[inst]) for inst in used) + "}")
    lines.append("set metal_eco_retired {" + " ".join(tcl_word(raw[inst]) for inst in retired) + "}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--moved", help="list of retired cells whose function a spare took, as 'moved CELL SPARE'")
    args = parser.parse_args()

    try:
        layout = read_def(args.def_path, sections=("COMPONENTS", "PINS", "NETS"))
        base = Base(layout, read_lef(args.lef))
        statements = read_change(args.change)
        assigned, new_nets, used, retired = resolve(statements, base)
        nets = changed_nets(assigned, new_nets, base)
        errors = check_nets(nets, base, assigned, used)
        if errors:
            raise ChangeError("\n".join(errors))
    except (CheckError, ChangeError) as error:
        for line in str(error).splitlines():
            print(f"metal_eco: FAIL {line}")
        return 1

    # Names in the layout keep their escapes
    raw = {}
    text = Path(args.def_path).read_text()
    for name in re.findall(r"^\s*-\s+(\S+)", text, re.M):
        raw.setdefault(name.replace("\\", ""), name)
    write_tcl(args.tcl, args.change, assigned, new_nets, nets, used, retired, raw)
    moves = moved_cells(assigned, used, retired, base)
    if args.moved:
        Path(args.moved).write_text("".join(f"moved {inst} {spare}\n" for inst, spare in moves))

    moved = sum(1 for (inst, pin), net in assigned.items() if base.pin_net.get((inst, pin)) != net)
    print(f"metal_eco: {moved} pins change, {len(nets)} nets change ({len(new_nets)} new), "
          f"{len(used)} spares used, {len(retired)} cells retired")
    for inst in used:
        print(f"used {inst}")
    for inst in retired:
        print(f"retired {inst}")
    for inst, spare in moves:
        print(f"moved {inst} {spare}")
    for net, connections in sorted(nets.items()):
        print(f"net {net}: " + " ".join(f"{inst}/{pin}" for inst, pin in sorted(connections)))
    print(f"metal_eco: PASS {args.change}, {args.tcl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

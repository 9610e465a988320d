#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch.py  Functional patch between two synthesized netlists
# ------------------------------------------------------------------------------
# Every register, macro and output port of the new netlist is compared with the
# old one by the structure of its fan-in cone. The cones of those that differ
# are written out as a patch for the routed database: new cells, new nets, and
# the pins of old registers and ports that take a new net. Cone inputs that
# are registers, macros or input ports are named by register or port, so that
# the layout resolves them however it buffered or renamed their nets.
import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w,\s]+);", re.M)
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")
DRIVE_SUFFIX = re.compile(r"_\d+$")
INVERTED_OUTPUTS = ("Q_N", "QN")
PATTERN_BITS = 8192
CONTROL_PINS = ("CLK", "RESET_B", "SET_B")


class PatchError(Exception):
    pass


def base(pin):
    return pin.split("[")[0]


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# ------------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# ------------------------------------------------------------------------------
def group_body(text, start):
    depth = 1
    position = start
    while depth and position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        position += 1
    return text[start:position - 1]


def compile_function(expression):
    """A Liberty function as a Python expression over bit vectors."""
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", python):
        raise PatchError(f"function {expression!r} is not read")
    return compile(python, expression, "eval")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            outputs = {}
            inputs = set()
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction[1] == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin[2]] = function[1] if function else None
                else:
                    inputs.add(pin[2])
            sequential = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            functions = {}
            if not sequential:
                for name, function in outputs.items():
                    if function is None:
                        raise PatchError(f"{name} of cell {match[1]} has no function")
                    functions[name] = compile_function(function)
            cells[match[1]] = {"outputs": set(outputs), "inputs": inputs,
                               "sequential": sequential, "functions": functions}
    if not cells:
        raise PatchError("no cells in the Liberty files")
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def read_netlist(path, library):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"^\s*assign\b", text, re.M):
        raise PatchError(f"{path}: assign statements are not read")

    ports = {}
    for match in PORT_DECLARATION.finditer(text):
        names = [name.strip() for name in match[5].split(",") if name.strip()]
        for name in names:
            if match[2]:
                high, low = int(match[3]), int(match[4])
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match[1]
            else:
                ports[name] = match[1]

    instances = {}
    driver = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        kind = match[1]
        if kind in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        if kind not in library:
            raise PatchError(f"{path}: cell {kind} is not in the Liberty files")
        name = plain(match[2])
        pins = {}
        for pin in CONNECTION.finditer(match[3]):
            if pin[2].startswith("{"):
                bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^{},\s]+", pin[2])]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin[1]}[{index}]"] = net
            else:
                pins[pin[1]] = plain(pin[2])
        instances[name] = (kind, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if base(pin) in library[kind]["outputs"]:
                if net in driver:
                    raise PatchError(f"{path}: net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not instances:
        raise PatchError(f"{path}: no instances")
    return {"ports": ports, "instances": instances, "driver": driver, "loads": loads}


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def function(kind):
    """A cell's kind without its drive strength, which synthesis picks anew."""
    return DRIVE_SUFFIX.sub("", kind)


# ------------------------------------------------------------------------------
# Cone signatures
# ------------------------------------------------------------------------------
class Patterns:
    """Random input patterns, the same for both netlists."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}

    def of(self, boundary):
        if boundary[0] == "constant":
            return self.mask if boundary[1].endswith("1") else 0
        if boundary[0] == "register" and boundary[2] in INVERTED_OUTPUTS:
            return self.of(("register", boundary[1], "Q")) ^ self.mask
        if boundary not in self.values:
            digest = hashlib.sha256(repr((self.seed, boundary)).encode()).digest()
            self.values[boundary] = random.Random(digest).getrandbits(self.width)
        return self.values[boundary]


class Signatures:
    def __init__(self, netlist, library, patterns):
        self.netlist = netlist
        self.library = library
        self.patterns = patterns
        self.memo = {}

    def boundary(self, net):
        driver = self.netlist["driver"].get(net)
        if driver is None:
            if self.netlist["ports"].get(net) == "input":
                return ("port", net)
            if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                return ("constant", net)
            return ("undriven", net)
        instance, pin = driver
        kind = self.netlist["instances"][instance][0]
        if self.library[kind]["sequential"]:
            return ("register", register_name(instance), pin)
        return None

    def of(self, net):
        """The net's values over the random patterns of its cone's inputs."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            found = self.boundary(current)
            if found is not None:
                self.memo[current] = self.patterns.of(found)
                stack.pop()
                continue
            instance, pin = self.netlist["driver"][current]
            kind, pins = self.netlist["instances"][instance]
            inputs = {name: value for name, value in pins.items()
                      if base(name) not in self.library[kind]["outputs"] and value}
            waiting = [value for value in inputs.values() if value not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {name: self.memo[value] for name, value in inputs.items()}
            result = eval(self.library[kind]["functions"][pin], {}, values)
            self.memo[current] = result & self.patterns.mask
            stack.pop()
        return self.memo[net]

    def cone(self, net, cells):
        if self.boundary(net) is not None:
            return
        instance, _ = self.netlist["driver"][net]
        if instance in cells:
            return
        cells.add(instance)
        kind, pins = self.netlist["instances"][instance]
        for name, value in pins.items():
            if base(name) not in self.library[kind]["outputs"] and value:
                self.cone(value, cells)


def sequential_inputs(netlist, library):
    """Input pins of every register and macro, keyed by register name."""
    found = {}
    for instance, (kind, pins) in netlist["instances"].items():
        if not library[kind]["sequential"]:
            continue
        name = register_name(instance)
        if name in found:
            raise PatchError(f"two instances of register {name}")
        inputs = {pin: net for pin, net in pins.items()
                  if base(pin) not in library[kind]["outputs"] and net}
        found[name] = (instance, kind, inputs)
    return found


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
def make_patch(old, new, library):
    patterns = Patterns(PATTERN_BITS, seed=1)
    old_signatures = Signatures(old, library, patterns)
    new_signatures = Signatures(new, library, patterns)
    old_registers = sequential_inputs(old, library)
    new_registers = sequential_inputs(new, library)

    removed = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))
    changed = {}
    for name, (instance, kind, inputs) in new_registers.items():
        if name in added:
            continue
        old_instance, old_kind, old_inputs = old_registers[name]
        if function(kind) != function(old_kind) or set(inputs) != set(old_inputs):
            raise PatchError(f"register {name} changed its cell or pins ({old_kind} to {kind})")
        pins = sorted(pin for pin, net in inputs.items()
                      if new_signatures.of(net) != old_signatures.of(old_inputs[pin]))
        if pins:
            changed[name] = pins

    outputs = []
    for port, direction in sorted(new["ports"].items()):
        if direction != "output":
            continue
        if old["ports"].get(port) != "output":
            raise PatchError(f"port {port} is new or turned round; ports are fixed in an ECO")
        if new_signatures.of(port) != old_signatures.of(port):
            outputs.append(port)
    for port, direction in old["ports"].items():
        if new["ports"].get(port) != direction:
            raise PatchError(f"port {port} is gone or turned round; ports are fixed in an ECO")

    # A new register's clock and reset pins join the net of an old register
    # that shares them, so that the layout hangs it on that register's leaf
    # of the clock or reset tree rather than on a copy of its logic
    sharing = defaultdict(list)
    for name, (instance, kind, inputs) in new_registers.items():
        if name in added:
            continue
        for pin, net in inputs.items():
            if pin in CONTROL_PINS:
                sharing[(pin, net)].append(name)
    controls = {}
    cells = set()
    for name in added:
        instance, kind, inputs = new_registers[name]
        cells.add(instance)
        for pin, net in inputs.items():
            if pin in CONTROL_PINS and sharing.get((pin, net)):
                controls.setdefault(name, {})[pin] = sorted(sharing[(pin, net)])
            else:
                new_signatures.cone(net, cells)
    for name, pins in changed.items():
        instance, kind, inputs = new_registers[name]
        for pin in pins:
            new_signatures.cone(inputs[pin], cells)
    for port in outputs:
        new_signatures.cone(port, cells)
        driver = new["driver"].get(port)
        if driver and new_registers.get(register_name(driver[0]), (None,))[0] == driver[0]:
            cells.add(driver[0])

    # Nets: driven inside the patch, or a boundary named for the layout
    def reference(net):
        driver = new["driver"].get(net)
        if driver is not None and driver[0] in cells:
            return {"new": net}
        found = new_signatures.boundary(net)
        if found is None:
            raise PatchError(f"net {net} is driven by logic outside the patch")
        if found[0] == "register":
            if found[1] in added:
                raise PatchError(f"register {found[1]} is new but not in the patch")
            return {"register": found[1], "pin": found[2]}
        if found[0] == "port":
            return {"port": net}
        if found[0] == "constant":
            return {"constant": net}
        raise PatchError(f"net {net} has no driver")

    patch_cells = []
    for instance in sorted(cells):
        kind, pins = new["instances"][instance]
        connections = {}
        register = register_name(instance)
        for pin, net in sorted(pins.items()):
            if not net:
                continue
            if pin in controls.get(register, {}):
                connections[pin] = {"shared": register}
            elif base(pin) in library[kind]["outputs"]:
                connections[pin] = {"new": net}
            else:
                connections[pin] = reference(net)
        entry = {"name": instance, "cell": kind, "pins": connections}
        if library[kind]["sequential"]:
            entry["register"] = register_name(instance)
        patch_cells.append(entry)

    rewired = []
    for name, pins in sorted(changed.items()):
        instance, kind, inputs = new_registers[name]
        for pin in pins:
            rewired.append({"register": name, "pin": pin, "net": reference(inputs[pin])})
    for port in outputs:
        rewired.append({"port": port, "net": reference(port)})

    return {
        "registers_added": added,
        "registers_removed": removed,
        "registers_changed": {name: pins for name, pins in sorted(changed.items())},
        "outputs_changed": outputs,
        "cells": patch_cells,
        "rewired": rewired,
        "controls": controls,
    }


def tcl_word(text):
    return "{" + text + "}"


def tcl_reference(reference):
    kind, = [key for key in reference if key != "pin"]
    words = [kind, tcl_word(reference[kind])]
    if "pin" in reference:
        words.append(reference["pin"])
    return "{" + " ".join(words) + "}"


def write_tcl(patch, path):
    """The patch as Tcl lists for the layout's ECO stage."""
    with open(path, "w") as stream:
        stream.write("# Generated by scripts/eco_patch.py from two synthesized netlists\n")
        stream.write("set eco_cells {\n")
        for cell in patch["cells"]:
            pins = " ".join(f"{pin} {tcl_reference(reference)}"
                            for pin, reference in cell["pins"].items())
            register = tcl_word(cell.get("register", ""))
            stream.write(f"    {{{tcl_word(cell['name'])} {cell['cell']} {register} {{{pins}}}}}\n")
        stream.write("}\n")
        stream.write("set eco_rewired {\n")
        for entry in patch["rewired"]:
            if "register" in entry:
                stream.write(f"    {{register {tcl_word(entry['register'])} {entry['pin']} "
                             f"{tcl_reference(entry['net'])}}}\n")
            else:
                stream.write(f"    {{port {tcl_word(entry['port'])} {{}} {tcl_reference(entry['net'])}}}\n")
        stream.write("}\n")
        stream.write("set eco_controls {\n")
        for register, pins in patch["controls"].items():
            for pin, sharers in pins.items():
                names = " ".join(tcl_word(name) for name in sharers)
                stream.write(f"    {{{tcl_word(register)} {pin} {{{names}}}}}\n")
        stream.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist synthesized from the layout's RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="the patch as JSON")
    parser.add_argument("--tcl", required=True, help="the patch as Tcl lists")
    arguments = parser.parse_args()

    try:
        library = read_liberty(arguments.liberty)
        old = read_netlist(arguments.old, library)
        new = read_netlist(arguments.new, library)
        patch = make_patch(old, new, library)
    except (PatchError, OSError) as error:
        print(f"eco_patch: FAIL {error}")
        return 1

    if patch["registers_removed"]:
        print(f"eco_patch: FAIL registers removed: {' '.join(patch['registers_removed'])}")
        return 1
    if not patch["cells"] and not patch["rewired"]:
        print("eco_patch: FAIL the two netlists have the same function")
        return 1

    with open(arguments.out, "w") as stream:
        json.dump(patch, stream, indent=1)
    write_tcl(patch, arguments.tcl)
    print(f"eco_patch: {len(patch['cells'])} cells, {len(patch['registers_added'])} registers added, "
          f"{len(patch['registers_changed'])} changed, {len(patch['outputs_changed'])} outputs changed")
    for name, pins in patch["registers_changed"].items():
        print(f"  changed {name} {' '.join(pins)}")
    for name in patch["registers_added"]:
        print(f"  added   {name}")
    for port in patch["outputs_changed"]:
        print(f"  output  {port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# activity_rename.py  Workload activity moved onto another synthesis
# ------------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter, defaultdict

NUMBERED = re.compile(r"^_\d+_$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[(){},;.]")


def fail(message):
    print(f"activity_rename: FAIL {message}")
    sys.exit(1)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_cells(path):
    """Cells of a flat netlist in file order, as (master, name, [(pin, [nets])])."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    cells = []
    index = 0
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    while index < len(tokens):
        token = tokens[index]
        if token in skip:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
            continue
        if index + 2 < len(tokens) and tokens[index + 2] == "(" and token not in "(){},;.":
            master, name = token, plain(tokens[index + 1])
            index += 3
            pins = []
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    depth, nets = 1, []
                    while depth:
                        item = tokens[index]
                        if item == "(":
                            depth += 1
                        elif item == ")":
                            depth -= 1
                        elif item not in "{},":
                            nets.append(plain(item))
                        index += 1
                    pins.append((pin, nets))
                else:
                    index += 1
            cells.append((master, name, pins))
            index += 2
            continue
        index += 1
    if not cells:
        fail(f"{path} has no cell")
    return cells


def read_outputs(paths):
    """Output pins and buses of every cell of the Liberty files."""
    outputs = defaultdict(set)
    for path in paths:
        cell = pin = None
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)", line)
                if match:
                    cell = match[1]
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)", line)
                if match:
                    pin = match[1]
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    if not outputs:
        fail("no output pin in the Liberty files")
    return outputs


def function(master):
    """A master without its drive strength, which synthesis picks anew each run."""
    return re.sub(r"_\d+$", "", master)


def signatures(cells, outputs, ids):
    """Each numbered cell's signature: its master and, for every input, the
    signature of the net, traced back to named cells, ports and constants.
    Signatures are numbered in ids, which both netlists share."""
    driver = {}
    for master, name, pins in cells:
        for pin, nets in pins:
            if re.sub(r"\[\d+\]$", "", pin) in outputs.get(master, ()):
                for bit, net in enumerate(nets):
                    driver[net] = (master, name, pin, bit, pins)

    net_signature = {}

    def intern(value):
        return ids.setdefault(value, len(ids))

    def inputs(master, pins):
        return tuple(sorted((pin, tuple(nets)) for pin, nets in pins
                            if re.sub(r"\[\d+\]$", "", pin) not in outputs.get(master, ())))

    def resolve(net):
        stack = [net]
        pending = {net}
        while stack:
            current = stack[-1]
            if current in net_signature:
                pending.discard(stack.pop())
                continue
            source = driver.get(current)
            if not NUMBERED.match(current) or source is None:
                net_signature[current] = intern(("net", current))
                pending.discard(stack.pop())
                continue
            master, name, pin, bit, pins = source
            if not NUMBERED.match(name):
                net_signature[current] = intern(("named", name, pin, bit))
                pending.discard(stack.pop())
                continue
            waiting = [item for _, nets in inputs(master, pins) for item in nets
                       if item not in net_signature and item not in pending]
            if waiting:
                stack.extend(waiting)
                pending.update(waiting)
                continue
            # A loop, or every input known
            net_signature[current] = intern(("cell", function(master), pin, bit, tuple(
                (input_pin, tuple(net_signature.get(item, -1) for item in nets))
                for input_pin, nets in inputs(master, pins))))
            pending.discard(stack.pop())

    result = {}
    for master, name, pins in cells:
        if not NUMBERED.match(name):
            continue
        for _, nets in inputs(master, pins):
            for net in nets:
                resolve(net)
        result[name] = intern(("cell", function(master), tuple(
            (pin, tuple(net_signature[item] for item in nets)) for pin, nets in inputs(master, pins))))
    return result


def pair_cells(old, new, outputs):
    """Numbered cells of the two netlists paired by the logic behind their inputs."""
    ids = {}
    old_signatures = signatures(old, outputs, ids)
    new_signatures = signatures(new, outputs, ids)
    groups = defaultdict(lambda: ([], []))
    for name, signature in old_signatures.items():
        groups[signature][0].append(name)
    for name, signature in new_signatures.items():
        groups[signature][1].append(name)

    # Cells of one signature compute the same function of the same inputs,
    # so any pairing among them gives each the right activity
    names = {}
    for old_names, new_names in groups.values():
        for old_name, new_name in zip(old_names, new_names):
            names[old_name] = new_name
    return names, len(old_signatures), len(new_signatures)


def escaped(name):
    return re.sub(r"([\\\[\]$])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="activity file of the old layout")
    parser.add_argument("--old-netlist", required=True, help="synthesized netlist of the old layout")
    parser.add_argument("--new-netlist", required=True, help="synthesized netlist of the new layout")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file of the cells and macros, for their output pins")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    old = read_cells(args.old_netlist)
    new = read_cells(args.new_netlist)
    names, old_count, new_count = pair_cells(old, new, read_outputs(args.liberty))
    known = {name.replace("/", ".") for _, name, _ in old}

    # Numbered cells take their new name, named cells keep theirs, and cells
    # that the old layout added are dropped, because the new layout numbers
    # its own from the same start
    counts = Counter()
    with open(args.activity) as source, open(args.output, "w") as target:
        for line in source:
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                continue
            name = re.sub(r"\\(.)", r"\1", match[1])
            instance, _, pin = name.rpartition(".")
            if not instance:
                counts["ports"] += 1
            elif NUMBERED.match(instance):
                if instance not in names:
                    counts["numbered, unpaired"] += 1
                    continue
                name = f"{names[instance]}.{pin}"
                counts["numbered, renamed"] += 1
            elif instance in known:
                counts["named"] += 1
            else:
                counts["added by the layout"] += 1
                continue
            target.write(f'set "::so::activity({escaped(name)})" {{{match[2]} {match[3]}}}\n')

    print(f"numbered cells: {old_count} old, {new_count} new, {len(names)} paired by their logic")
    for label in ["ports", "named", "numbered, renamed", "numbered, unpaired", "added by the layout"]:
        print(f"  {label:<22} {counts[label]:>8} pins")
    if counts["numbered, renamed"] == 0:
        fail("no numbered cell was paired")


if __name__ == "__main__":
    main()

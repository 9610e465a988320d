#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_ndr.py  Double-width, double-spacing rule on clock trunks
# ------------------------------------------------------------------------------
import argparse
import re
import sys

from layout_files import CheckError, read_def, read_lef

# Cells that pass a clock on, by master pattern: clock input pins and output
TREE_CELLS = (
    (re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$"), ("A",), None),
    (re.compile(r"sg13g2_s?lgcp_\d+$"), ("CLK",), "GCLK"),
    (re.compile(r"sg13g2_mux2_\d+$"), ("A0", "A1"), "X"),
)


def tree_pins(master, pins):
    for pattern, inputs, output in TREE_CELLS:
        if pattern.match(master):
            if output is None:
                output = next((name for name in ("X", "Y") if name in pins), None)
            return inputs, output
    return (), None


def doubled_rules(rules, layers, signal_layers):
    good, notes = set(), []
    for name, rule in rules.items():
        short = [layer for layer in signal_layers if layer not in rule["layers"]]
        narrow = [layer for layer in signal_layers if layer in rule["layers"] and (
            rule["layers"][layer][0] < 2 * layers[layer]["width"] - 1e-6
            or (rule["layers"][layer][1] or 0) < 2 * layers[layer]["spacing"] - 1e-6)]
        if short or narrow:
            notes.append(f"rule {name} is not double width and spacing on {', '.join(short + narrow)}")
        else:
            good.add(name)
    return good, notes


def classify(layout, lef, roots):
    nets = layout["nets"]
    components = layout["components"]
    pin_net = {}
    for net, item in nets.items():
        for inst, pin in item["connections"]:
            pin_net[(inst, pin)] = net

    trunks, leaves, ports, mixed, seen = {}, {}, {}, set(), set()
    for root in roots:
        if "/" in root:
            inst, pin = root.rsplit("/", 1)
            start = pin_net.get((inst, pin))
        else:
            start = pin_net.get(("PIN", root))
        if not start:
            raise CheckError(f"clock root {root} is on no net of the DEF")
        queue = [start]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            onward, sinks = [], 0
            for inst, pin in nets[net]["connections"]:
                if inst == "PIN":
                    continue
                if inst not in components:
                    raise CheckError(f"net {net} names an unknown instance {inst}")
                master = components[inst]["master"]
                if master not in lef["macros"]:
                    raise CheckError(f"no LEF for {master}")
                inputs, output = tree_pins(master, lef["macros"][master]["pins"])
                if pin in inputs and output and (inst, output) in pin_net:
                    onward.append(pin_net[(inst, output)])
                elif lef["macros"][master]["pins"].get(pin, {}).get("direction") == "INPUT":
                    sinks += 1
            if onward:
                trunks[net] = root
            elif sinks:
                leaves[net] = root
            else:
                ports[net] = root
            if onward and sinks:
                mixed.add(net)
            queue.extend(onward)
    return trunks, leaves, ports, mixed


def main():
    parser = argparse.ArgumentParser(description="Clock trunks on the doubled rule, leaves on the default.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--root", action="append", required=True, help="clock port, or INSTANCE/PIN of a generated clock")
    parser.add_argument("--layers", default="Metal1 Metal2 Metal3 Metal4 Metal5")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        layout = read_def(args.def_file, ("COMPONENTS", "NETS", "NONDEFAULTRULES"))
        if layout["rules"] is None:
            raise CheckError(f"{args.def_file} has no NONDEFAULTRULES section")
        good, notes = doubled_rules(layout["rules"], lef["layers"], args.layers.split())
        trunks, leaves, ports, mixed = classify(layout, lef, args.root)
    except CheckError as error:
        print(f"clock_ndr: FAIL {error}")
        return 1

    print(f"read   {args.def_file}: {len(layout['nets'])} nets, rules {', '.join(layout['rules']) or 'none'}")
    for note in notes:
        print(f"note   {note}")
    if mixed:
        print(f"note   {len(mixed)} nets drive both tree cells and registers ({', '.join(sorted(mixed))}); "
              "they lead to a later buffer level, so they count as trunks")
    for net, root in ports.items():
        print(f"note   {net} of {root} drives only ports, so either rule may stand; it has "
              f"{layout['nets'][net]['rule'] or 'the default rule'}")
    faults = []
    print(f"{'root':<28} {'trunk nets':>10} {'on rule':>8} {'leaf nets':>10} {'default':>8}")
    for root in args.root:
        root_trunks = [net for net, owner in trunks.items() if owner == root]
        root_leaves = [net for net, owner in leaves.items() if owner == root]
        ruled = [net for net in root_trunks if layout["nets"][net]["rule"] in good]
        plain = [net for net in root_leaves if layout["nets"][net]["rule"] is None]
        print(f"{root:<28} {len(root_trunks):>10} {len(ruled):>8} {len(root_leaves):>10} {len(plain):>8}")
        faults += [f"trunk net {net} of {root} has rule {layout['nets'][net]['rule'] or 'default'}"
                   for net in root_trunks if net not in ruled]
        faults += [f"leaf net {net} of {root} has rule {layout['nets'][net]['rule']}"
                   for net in root_leaves if net not in plain]
    if not trunks:
        faults.append("no clock net drives a buffer, so the layout has no clock tree")

    for fault in faults[:20]:
        print(f"clock_ndr: FAIL {fault}")
    if len(faults) > 20:
        print(f"clock_ndr: FAIL and {len(faults) - 20} more")
    if faults:
        return 1
    print(f"clock_ndr: PASS {len(trunks)} trunk nets on {', '.join(sorted(good))}, {len(leaves)} leaf nets on the default rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())

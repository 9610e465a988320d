#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_chains.py  Scan chains traced through a gate netlist
# ------------------------------------------------------------------------------
import argparse
import fnmatch
import os
import re
import sys

from layout_files import SPARE, CheckError, read_fix_list, read_text

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from design import FlowError, read_settings, tcl_list  # noqa: E402

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if not re.search(r"\bmodule\b", text):
        raise CheckError(f"{path}: no module")

    # Net aliases from assign statements, scan_out[i] = net
    aliases = {}
    for match in re.finditer(r"\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]\.]+)\s*;", text):
        aliases[plain(match[1])] = plain(match[2])

    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in pattern.finditer(text):
        if match[1] in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match[3]):
            pins[pin[1]] = plain(pin[2])
        instances[plain(match[2])] = (match[1], pins)
    if not instances:
        raise CheckError(f"{path}: no cell instances")
    return instances, aliases


def trace(instances, aliases, chains):
    # Driver of every net on the pins that a chain passes through
    drivers = {}
    for name, (master, pins) in instances.items():
        if "SCD" in pins:
            for pin, flip in (("Q", False), ("Q_N", True)):
                if pins.get(pin):
                    drivers[pins[pin]] = (name, "SCD", flip)
        elif PASS_THROUGH.match(master) or INVERTER.match(master):
            output = pins.get("X") or pins.get("Y")
            if output:
                drivers[output] = (name, "A", bool(INVERTER.match(master)))
    scan_flops = {name for name, (_, pins) in instances.items() if "SCD" in pins}

    # Each chain is walked back from its scan_out, where every net has one driver
    found, seen = [], set()
    for index in range(chains):
        port = f"scan_out[{index}]"
        net, inverted, length = aliases.get(port, port), False, 0
        first, last = "", ""
        while net != f"scan_in[{index}]":
            if net not in drivers:
                raise CheckError(f"chain {index}: net {net} after {length} flops from {port} "
                                 "is driven by neither a scan flop nor a buffer")
            inst, pin, flip = drivers[net]
            if pin == "SCD":
                if inst in seen:
                    raise CheckError(f"chain {index}: {inst} is reached twice")
                seen.add(inst)
                length += 1
                last = last or inst
                first = inst
            inverted ^= flip
            net = instances[inst][1].get(pin)
            if not net:
                raise CheckError(f"chain {index}: {inst} has no {pin} connection")
        found.append((index, length, inverted, first, last))
    return found, scan_flops - seen


def ends_apart(found, patterns):
    """Chains whose first or last flop is one that the tree clocks away from the mean."""
    faults = []
    for index, _, _, first, last in found:
        for end, name in (("starts", first), ("ends", last)):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                faults.append(f"chain {index} {end} on {name}, which the clock tree clocks away from the mean")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains from scan_in to scan_out.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--settings", required=True, help="flow settings with scan_end_exclude")
    parser.add_argument("--out", help="chain table for the shift testbench ($readmemh, length and inversion a line)")
    parser.add_argument("--fixes", help="list of a fix, whose retired cells are on no chain")
    args = parser.parse_args()

    try:
        patterns = tcl_list(read_settings(args.settings)["scan_end_exclude"])
        listed = read_fix_list(args.fixes)
        instances, aliases = read_netlist(args.netlist)
        found, loose = trace(instances, aliases, args.chains)
    except (CheckError, FlowError, KeyError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    # Spares and retired cells are on no chain, and counted apart by name
    spares = {name for name in loose if fnmatch.fnmatchcase(name, SPARE)}
    retired = loose & listed["retired"]
    stitched = sum(fnmatch.fnmatchcase(name, SPARE) and "SCD" in pins and name not in loose
                   for name, (_, pins) in instances.items())
    loose -= spares | retired

    print(f"read   {args.netlist}: {len(instances)} instances")
    print(f"{'chain':>5}  {'flops':>5}  {'inverted':<8}  {'first':<40}  last")
    for index, length, inverted, first, last in found:
        print(f"{index:>5}  {length:>5}  {'yes' if inverted else 'no':<8}  {first:<40}  {last}")
    lengths = [length for _, length, *_ in found]
    print(f"total  {sum(lengths)} flops on {len(found)} chains, {min(lengths)} to {max(lengths)}")
    print(f"apart  {len(spares)} spare scan flops and {len(retired)} retired ones on no chain, "
          f"{stitched} spares on a chain")
    if loose:
        print(f"scan_chains: FAIL {len(loose)} scan flops are on no chain, such as {sorted(loose)[0]}")
        return 1
    apart = ends_apart(found, patterns)
    for fault in apart:
        print(f"scan_chains: FAIL {fault}")
    if apart:
        return 1
    if args.out:
        with open(args.out, "w") as table:
            for _, length, inverted, *_ in found:
                table.write(f"{length:04x}{int(inverted):04x}\n")
        print(f"wrote  {args.out}")
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

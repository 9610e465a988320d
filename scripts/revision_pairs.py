#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# revision_pairs.py  Revision tie pairs side by side, one net each
# ------------------------------------------------------------------------------
import argparse
import re
import sys

from layout_files import CheckError, read_def, read_lef

PAIR = re.compile(r"^u_axil_regs/g_revision\[(\d+)\]\.u_revision/u_(high|low)$")
TIES = {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"}
OUTPUT = {"high": "L_HI", "low": "L_LO"}


def check(layout, lef, bits):
    faults = []
    pairs = {}
    for name, component in layout["components"].items():
        match = PAIR.match(name)
        if match:
            pairs.setdefault(int(match[1]), {})[match[2]] = (name, component)
    if sorted(pairs) != list(range(bits)):
        return [f"revision pairs found for bits {sorted(pairs)}, wanted 0 to {bits - 1}"], []

    loaded = {}
    for net, entry in layout["nets"].items():
        for inst, pin in entry["connections"]:
            loaded[(inst, pin)] = (net, len(entry["connections"]) - 1)

    rows = []
    for bit in range(bits):
        if set(pairs[bit]) != {"high", "low"}:
            faults.append(f"bit {bit} lacks a tie of its pair")
            continue
        used = []
        for side, (name, component) in pairs[bit].items():
            if component["master"] != TIES[side]:
                faults.append(f"bit {bit}: {name} is {component['master']}, not {TIES[side]}")
            if component["status"] != "FIXED":
                faults.append(f"bit {bit}: {name} is {component['status']}, not fixed")
            net, loads = loaded.get((name, OUTPUT[side]), (None, 0))
            if loads:
                used.append((side, net, loads))
        if len(used) != 1:
            faults.append(f"bit {bit}: {len(used)} ties of the pair drive a load, wanted exactly one")
        elif used[0][2] != 1:
            faults.append(f"bit {bit}: net {used[0][1]} of its {used[0][0]} tie has {used[0][2]} loads, "
                          "so the bit cannot be flipped alone")

        high, low = pairs[bit]["high"][1], pairs[bit]["low"][1]
        if None in (high["x"], low["x"]):
            faults.append(f"bit {bit}: a tie is not placed")
            continue
        left, right = sorted((high, low), key=lambda component: component["x"])
        width = lef["macros"][left["master"]]["size"][0]
        if abs(left["y"] - right["y"]) > 1e-3 or abs(left["x"] + width - right["x"]) > 1e-3:
            faults.append(f"bit {bit}: the ties at ({high['x']:.2f}, {high['y']:.2f}) and "
                          f"({low['x']:.2f}, {low['y']:.2f}) do not abut")
        rows.append((bit, used[0][0] if len(used) == 1 else "-", high["x"], high["y"], low["x"], low["y"]))

    nets = [loaded.get((pairs[bit][side][0], OUTPUT[side]), (None, 0))[0]
            for bit in pairs for side in pairs[bit]]
    shared = {net for net in nets if net and nets.count(net) > 1}
    for net in sorted(shared):
        faults.append(f"net {net} joins ties of more than one revision bit")
    return faults, rows


def main():
    parser = argparse.ArgumentParser(description="Revision tie pairs of the final layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bits", type=int, default=8)
    args = parser.parse_args()
    try:
        lef = read_lef(args.lef)
        layout = read_def(args.def_file, sections=("COMPONENTS", "PINS", "NETS"))
        faults, rows = check(layout, lef, args.bits)
    except (CheckError, OSError, KeyError) as error:
        print(f"revision_pairs: FAIL {error}")
        return 1

    print(f"{'bit':>3}  {'tie in use':<10}  {'tiehi x, y um':>20}  {'tielo x, y um':>20}")
    for bit, side, high_x, high_y, low_x, low_y in rows:
        print(f"{bit:>3}  {side:<10}  {high_x:>9.2f} {high_y:>10.2f}  {low_x:>9.2f} {low_y:>10.2f}")
    for fault in faults:
        print(f"revision_pairs: FAIL {fault}")
    if faults:
        return 1
    print(f"revision_pairs: PASS {args.bits} pairs abut and are fixed, each bit on a net of its own with one load")
    return 0


if __name__ == "__main__":
    sys.exit(main())

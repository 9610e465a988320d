#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# port_slack.py  Port group slack of one layout and of releases
# ------------------------------------------------------------------------------
import argparse
import hashlib
import json
import sys
from pathlib import Path

MODES = ("func", "mbist", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SIDES = ("max", "min")

# Sign-off's table gives its slack to 1 fs and the sessions print theirs the
# same way, so any difference beyond rounding is a difference of setup
TOLERANCE_NS = 0.0005

NAMES = {
    "cur_* ref_*": "streams",
    "fv_*": "final vectors",
    "res_*": "results",
    "fv_* res_*": "final vectors, results",
    "axil_aw* axil_w* axil_b* axil_ara* axil_arv* axil_arr* axil_r*": "AXI4-Lite",
    "axil_*": "AXI4-Lite",
    "scan_en scan_in* scan_out* test_mode": "scan",
    "rst_n scan_en scan_in* scan_out*": "scan, reset",
    "tms tdi tdo trst_n": "TAP",
}


class SlackError(Exception):
    pass


def group_name(patterns):
    return NAMES.get(patterns, patterns)


def read_lines(path, what):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SlackError(f"cannot read {what} {path}: {error.strerror}")
    if not lines:
        raise SlackError(f"empty {what} {path}")
    return lines


def read_report(signoff):
    path = Path(signoff) / "report.json"
    try:
        return json.loads(path.read_text())
    except OSError as error:
        raise SlackError(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise SlackError(f"{path} is not JSON: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Inputs of one layout
# ------------------------------------------------------------------------------
def check_inputs(args):
    report = read_report(args.signoff)
    parasitics = report.get("checks", {}).get("parasitics", {})
    if parasitics.get("status") != "pass":
        raise SlackError(f"the parasitics check of {args.signoff} is '{parasitics.get('status', 'absent')}', not pass")

    final_def = Path(args.flow) / "6_final.def"
    if not final_def.is_file():
        raise SlackError(f"no final DEF {final_def}")
    digest = sha256(final_def)
    judged = {name: value for name, value in report.get("inputs", {}).items() if name.endswith("6_final.def")}
    if not judged:
        raise SlackError(f"report.json of {args.signoff} lists no final DEF among its inputs")
    if digest not in judged.values():
        raise SlackError(f"{final_def} (sha256 {digest[:12]}) is not the layout that {args.signoff} judged "
                         f"({', '.join(f'{name} {value[:12]}' for name, value in judged.items())})")

    signoff = Path(args.signoff)
    needed = [signoff / "layout" / "final.odb"]
    needed += [signoff / "parasitics" / f"{corner}.spef" for corner in args.corners]
    needed += [signoff / "timing" / mode / corner / "sta.tsv" for mode in args.modes for corner in args.corners]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise SlackError(f"missing {len(missing)} of sign-off's files, first {missing[0]}")

    print(f"port_slack: {final_def} (sha256 {digest[:12]}) is the layout of {args.signoff}, "
          f"verdict {report.get('verdict', '?')}")
    return 0


# ------------------------------------------------------------------------------
# Sessions and sign-off's tables
# ------------------------------------------------------------------------------
def read_session(path, mode, corner):
    lines = read_lines(path, "session table")
    if lines[-1] != "end":
        raise SlackError(f"{path}: no end line, the timing session did not finish")
    if lines[0] != f"session\t{mode}\t{corner}":
        raise SlackError(f"{path}: written as '{lines[0]}', not as {mode} {corner}")
    groups = []
    ports = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if fields[0] == "group" and len(fields) == 4:
            groups.append((fields[1], fields[2], fields[3]))
        elif fields[0] == "port" and len(fields) == 4 and fields[3] == "none":
            ports[(fields[1], fields[2])] = None
        elif fields[0] == "port" and len(fields) == 7:
            try:
                slack = float(fields[3])
            except ValueError:
                raise SlackError(f"{path}:{number}: slack is not a number: '{fields[3]}'")
            ports[(fields[1], fields[2])] = (slack, fields[4], fields[5], fields[6])
        elif fields[0] not in ("layout", "parasitics"):
            raise SlackError(f"{path}:{number}: unknown line '{line}'")
    if not groups:
        raise SlackError(f"{path}: no port group")
    for _, port, _ in groups:
        for side in SIDES:
            if (port, side) not in ports:
                raise SlackError(f"{path}: port {port} has no {side} line")
    return groups, ports


# Sign-off's table holds the worst path of every end and side:
# 'slack SIDE ROLE IS_OUTPUT SLACK END START'
def read_signoff_table(path):
    by_end = {}
    by_start = {}
    for number, line in enumerate(read_lines(path, "sign-off timing table"), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise SlackError(f"{path}:{number}: {len(fields)} fields in a slack line, not 7")
        try:
            slack = float(fields[4])
        except ValueError:
            raise SlackError(f"{path}:{number}: slack is not a number: '{fields[4]}'")
        side, end, start = fields[1], fields[5], fields[6]
        by_end[(end, side)] = min(by_end.get((end, side), slack), slack)
        by_start[(start, side)] = min(by_start.get((start, side), slack), slack)
    if not by_end:
        raise SlackError(f"{path}: no slack lines")
    return by_end, by_start


# An output is an end of its own, so its figure must equal sign-off's row. An
# input's worst path must be no better than sign-off's worst from that input,
# and no worse than sign-off's worst at the end where it arrives.
def agreement(groups, ports, by_end, by_start, label):
    faults = []
    compared = 0
    for port, direction in sorted({(port, direction) for _, port, direction in groups}):
        for side in SIDES:
            mine = ports[(port, side)]
            if direction == "output":
                theirs = by_end.get((port, side))
                if mine is None and theirs is None:
                    continue
                if mine is None or theirs is None:
                    faults.append(f"{label} {port} {side}: timed by {'sign-off' if mine is None else 'the session'} only")
                elif abs(mine[0] - theirs) > TOLERANCE_NS:
                    faults.append(f"{label} {port} {side}: {mine[0]:.6f} ns, sign-off {theirs:.6f} ns")
                compared += 1
                continue
            started = by_start.get((port, side))
            if mine is None:
                if started is not None:
                    faults.append(f"{label} {port} {side}: sign-off times a path from it at {started:.6f} ns, the session none")
                continue
            slack, _, _, end = mine
            at_end = by_end.get((end, side))
            if at_end is None:
                faults.append(f"{label} {port} {side}: sign-off's table has no row at {end}")
            elif at_end > slack + TOLERANCE_NS:
                faults.append(f"{label} {port} {side}: {slack:.6f} ns at {end}, where sign-off's worst is {at_end:.6f} ns")
            if started is not None and started < slack - TOLERANCE_NS:
                faults.append(f"{label} {port} {side}: {slack:.6f} ns, sign-off has {started:.6f} ns from it")
            compared += 1
    return compared, faults


def summarize(groups, ports):
    rows = {}
    for patterns, port, direction in groups:
        row = rows.setdefault((patterns, direction), {"ports": 0, "max": None, "min": None})
        row["ports"] += 1
        for side in SIDES:
            figure = ports[(port, side)]
            if figure is not None and (row[side] is None or figure[0] < row[side][0]):
                row[side] = (figure[0], port, figure[1])
    rows_in_order = {}
    for patterns in dict.fromkeys(patterns for patterns, _ in rows):
        for direction in ("input", "output"):
            if (patterns, direction) in rows:
                rows_in_order[(patterns, direction)] = rows[(patterns, direction)]
    return rows_in_order


def figure_text(figure):
    return "--" if figure is None else f"{figure[0]:+.3f}"


def make_table(args):
    faults = []
    compared = 0
    lines = []
    header = f"{'mode':<6} {'corner':<16} {'group':<24} {'dir':<6} {'ports':>5} {'setup ns':>9} {'hold ns':>9}  worst ports"
    print(header)
    for mode in args.modes:
        for corner in args.corners:
            label = f"{mode} {corner}"
            try:
                groups, ports = read_session(Path(args.sessions) / f"{mode}_{corner}.tsv", mode, corner)
                by_end, by_start = read_signoff_table(Path(args.signoff) / "timing" / mode / corner / "sta.tsv")
            except SlackError as error:
                faults.append(f"{label}: {error}")
                continue
            count, found = agreement(groups, ports, by_end, by_start, label)
            compared += count
            faults += found
            for (patterns, direction), row in summarize(groups, ports).items():
                setup, hold = row["max"], row["min"]
                worst = " / ".join("--" if figure is None else f"{figure[1]} ({figure[2]})" for figure in (setup, hold))
                print(f"{mode:<6} {corner:<16} {group_name(patterns):<24} {direction:<6} {row['ports']:>5} "
                      f"{figure_text(setup):>9} {figure_text(hold):>9}  {worst}")
                fields = [mode, corner, patterns, direction, str(row["ports"])]
                for figure in (setup, hold):
                    fields += ["none", "", ""] if figure is None else [f"{figure[0]:.6f}", figure[1], figure[2]]
                    if figure is not None and figure[0] < 0:
                        faults.append(f"{label} {group_name(patterns)} {direction}: {figure[0]:.6f} ns at {figure[1]}")
                lines.append("\t".join(["row"] + fields))

    Path(args.out).write_text("\n".join(lines + ["end"]) + "\n")
    print()
    for fault in faults:
        print(f"port_slack: FAIL {fault}")
    if faults:
        return 1
    if not lines:
        print("port_slack: FAIL no port group was timed")
        return 1
    print(f"port_slack: PASS {len(lines)} group rows met, {compared} port figures agree with sign-off's table")
    return 0


# ------------------------------------------------------------------------------
# Releases side by side
# ------------------------------------------------------------------------------
def read_summary(path):
    lines = read_lines(path, "port slack table")
    if lines[-1] != "end":
        raise SlackError(f"{path}: no end line")
    rows = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] != "row" or len(fields) != 12:
            raise SlackError(f"{path}: not a row: '{line}'")
        setup = None if fields[6] == "none" else float(fields[6])
        hold = None if fields[9] == "none" else float(fields[9])
        rows[tuple(fields[1:5])] = (setup, hold)
    return rows


def join_tables(args):
    releases = []
    for label, path in args.release:
        try:
            releases.append((label, read_summary(path)))
        except SlackError as error:
            print(f"port_slack: FAIL {error}")
            return 1
    keys = []
    for _, rows in releases:
        keys += [key for key in rows if key not in keys]
    order = {mode: number for number, mode in enumerate(MODES)}
    keys.sort(key=lambda key: (order.get(key[0], len(MODES)), CORNERS.index(key[1]) if key[1] in CORNERS else 9))

    width = 9 * len(releases)
    print(f"{'':<6} {'':<6} {'':<24} {'':<4}  {'setup (ns)':<{width}}  {'hold (ns)':<{width}}")
    print(f"{'mode':<6} {'corner':<6} {'group':<24} {'dir':<4}  "
          + "".join(f"{label:>9}" for label, _ in releases) + "  "
          + "".join(f"{label:>9}" for label, _ in releases))
    for key in keys:
        mode, corner, patterns, direction = key
        cells = []
        for column in (0, 1):
            for _, rows in releases:
                figure = rows.get(key, (None, None))[column]
                cells.append(f"{'--' if figure is None else f'{figure:+.3f}':>9}")
        print(f"{mode:<6} {corner.split('_')[0]:<6} {group_name(patterns):<24} {direction[:3]:<4}  "
              + "".join(cells[:len(releases)]) + "  " + "".join(cells[len(releases):]))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("inputs", help="the layout and sign-off's files belong together")
    inputs.add_argument("--flow", required=True, help="flow folder with the final DEF")
    inputs.add_argument("--signoff", required=True, help="sign-off output folder of that layout")

    table = commands.add_parser("table", help="group slack of one layout, held to sign-off's table")
    table.add_argument("--signoff", required=True)
    table.add_argument("--sessions", required=True, help="folder of the MODE_CORNER.tsv session tables")
    table.add_argument("--out", required=True, help="group table to write")

    for command in (inputs, table):
        command.add_argument("--modes", nargs="+", default=list(MODES))
        command.add_argument("--corners", nargs="+", default=list(CORNERS))

    join = commands.add_parser("join", help="group tables of several releases side by side")
    join.add_argument("--release", nargs=2, action="append", required=True, metavar=("LABEL", "TABLE"))

    args = parser.parse_args()
    try:
        if args.command == "inputs":
            return check_inputs(args)
        if args.command == "table":
            return make_table(args)
        return join_tables(args)
    except SlackError as error:
        print(f"port_slack: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_slack.py  Port group slack of the views against sign-off
# ------------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

CHECKS = {
    "setup": ("setup", "output setup"),
    "hold": ("hold", "output hold"),
}
OUTPUT_ROLES = ("output setup", "output hold")


class TableError(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {what} {path}: {error.strerror}")
    if not lines:
        raise TableError(f"{path}: empty {what}")
    return lines


def read_groups(path):
    lines = read_lines(path, "port group list")
    if lines[-1] != "end":
        raise TableError(f"{path}: no end line, the constraints session did not finish")
    groups = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] != "group":
            raise TableError(f"{path}:{number}: not a group line: '{line}'")
        groups.setdefault(fields[2], []).append(fields[1])
    return groups


def read_view_table(path, corner):
    lines = read_lines(path, "slack table")
    if lines[-1] != "end":
        raise TableError(f"{path}: no end line, the timing session did not finish")
    if lines[0] != f"corner\t{corner}":
        raise TableError(f"{path}: written at '{lines[0]}', not at corner {corner}")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] != "slack":
            raise TableError(f"{path}:{number}: not a slack line: '{line}'")
        rows.append(slack_row(path, number, fields[1], fields[2], fields[3], fields[4]))
    return rows


# Sign-off's table of the mode and corner: one row for each end and check,
# 'slack MIN_MAX ROLE IS_OUTPUT SLACK END START', among rows of other kinds
def read_signoff_table(path):
    rows = []
    for number, line in enumerate(read_lines(path, "sign-off timing table"), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise TableError(f"{path}:{number}: {len(fields)} fields in a slack line, not 7: '{line}'")
        rows.append(slack_row(path, number, fields[2], fields[4], fields[5], fields[6]))
    if not rows:
        raise TableError(f"{path}: no slack lines")
    return rows


def slack_row(path, number, role, slack, end, start):
    try:
        return (role, float(slack), end, start)
    except ValueError:
        raise TableError(f"{path}:{number}: slack is not a number: '{slack}'")


def group_worst(rows, groups, sides=False):
    worst = {}
    for role, slack, end, start in rows:
        for check, roles in CHECKS.items():
            if role not in roles:
                continue
            port = end if role in OUTPUT_ROLES else start
            for group in groups.get(port, ()):
                key = (group, check)
                if sides:
                    key += ("out" if role in OUTPUT_ROLES else "in",)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, port)
    return worst


def port_worst(rows):
    worst = {}
    for role, slack, end, start in rows:
        for check, roles in CHECKS.items():
            if role in roles:
                key = (end if role in OUTPUT_ROLES else start, check)
                worst[key] = min(worst.get(key, slack), slack)
    return worst


# Sign-off's table keeps the worst path of each end only, so a port whose
# paths are never the worst at their ends is missing from it (tdi and tms
# hold). The per-port table of the model's timing session fills these in,
# and where sign-off has the group it must not lie above sign-off's figure.
def reference(signoff, ports, faults, label):
    chosen = {}
    for key in sorted(signoff.keys() | ports.keys()):
        if key not in ports:
            faults.append(f"{label} {' '.join(key)}: timed by sign-off only")
            continue
        if key in signoff and ports[key][0] > signoff[key][0] + 1e-5:
            faults.append(f"{label} {' '.join(key)}: per-port table {ports[key][0]:.6f} ns above sign-off's "
                          f"{signoff[key][0]:.6f} ns")
            continue
        same = key in signoff and abs(ports[key][0] - signoff[key][0]) <= 1e-5
        chosen[key] = ports[key] + ("sign-off" if same else "per port",)
    return chosen


# report.json gives the worst output path of each mode and corner. It must
# equal the worst output row of the timing table, or the table is not that
# run's.
def confirm_report(report, mode, corner, rows, path):
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    for check, role in (("setup", "output setup"), ("hold", "output hold")):
        name = f"output_{check}/{mode}/{corner}"
        if name not in items:
            raise TableError(f"report.json has no item {name}")
        match = re.match(r"(-?[0-9.]+) ns", items[name]["text"])
        if not match:
            raise TableError(f"report.json item {name}: no figure in '{items[name]['text']}'")
        figures = [slack for row_role, slack, _, _ in rows if row_role == role]
        if not figures:
            raise TableError(f"{path}: no {role} rows")
        if abs(min(figures) - float(match.group(1))) > 0.001:
            raise TableError(f"{path}: worst {role} {min(figures):.6f} ns, report.json {name} {match.group(1)} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the block")
    parser.add_argument("--view", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "GROUPS", "TABLE"),
                        help="mode, corner, port group list and slack table of the written views")
    parser.add_argument("--ports", nargs=2, action="append", default=[], metavar=("CORNER", "TABLE"),
                        help="per-port slack table of a corner, which splits the groups by direction")
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--label", default="views_slack", help="name that starts each verdict line")
    args = parser.parse_args()

    faults = []
    try:
        with open(os.path.join(args.signoff, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"{args.label}: FAIL cannot read report.json of {args.signoff}: {error}")
        return 1

    print(f"{'mode':<6} {'corner':<16} {'group and check':<32} {'sign-off ns':>11} {'view ns':>9} "
          f"{'diff ps':>8}  port")
    compared = 0
    for mode, corner, groups_path, table_path in args.view:
        signoff_path = os.path.join(args.signoff, "timing", mode, corner, "sta.tsv")
        try:
            groups = read_groups(groups_path)
            signoff_rows = read_signoff_table(signoff_path)
            confirm_report(report, mode, corner, signoff_rows, signoff_path)
            view_rows = read_view_table(table_path, corner)
        except (TableError, KeyError) as error:
            faults.append(f"{mode} {corner}: {error}")
            continue

        sides = corner in dict(args.ports)
        signoff = group_worst(signoff_rows, groups, sides)
        view = group_worst(view_rows, groups, sides)
        source = {}
        if sides:
            try:
                port_rows = read_view_table(dict(args.ports)[corner], corner)
            except TableError as error:
                faults.append(f"{mode} {corner}: {error}")
                continue
            signoff = reference(signoff, group_worst(port_rows, groups, sides), faults, f"{mode} {corner}")
            source = {key: value[2] for key, value in signoff.items()}
        for key in sorted(signoff.keys() | view.keys()):
            name = " ".join(key)
            if key not in view:
                faults.append(f"{mode} {corner} {name}: timed by sign-off only")
                continue
            if key not in signoff:
                faults.append(f"{mode} {corner} {name}: timed by the view only")
                continue
            before, port = signoff[key][:2]
            after, _ = view[key]
            difference = 1000 * (after - before)
            compared += 1
            print(f"{mode:<6} {corner:<16} {name:<32} {before:>11.6f} {after:>9.6f} "
                  f"{difference:>8.2f}  {port} {source.get(key, '')}".rstrip())
            if abs(difference) > args.limit_ps:
                faults.append(f"{mode} {corner} {name}: {after:.6f} ns, "
                              f"{difference:+.2f} ps from sign-off's {before:.6f} ns")

        # Every port on its own, against the per-port table
        if sides:
            expected = port_worst(port_rows)
            found = port_worst(view_rows)
            spread = [(1000 * (found[key] - expected[key]), key) for key in expected if key in found]
            missing = sorted(key for key in expected if key not in found and key[0] in groups)
            for port, check in missing:
                faults.append(f"{mode} {corner} {port} {check}: no arc in the model")
            if spread:
                low, high = min(spread), max(spread)
                print(f"{mode:<6} {corner:<16} every port: {len(spread)} figures, {low[0]:+.2f} ps at "
                      f"{' '.join(low[1])} to {high[0]:+.2f} ps at {' '.join(high[1])}")
                for difference, (port, check) in spread:
                    if abs(difference) > args.limit_ps:
                        faults.append(f"{mode} {corner} {port} {check}: {difference:+.2f} ps from the per-port table")

    print()
    for fault in faults:
        print(f"{args.label}: FAIL {fault}")
    if faults:
        return 1
    if not compared:
        print(f"{args.label}: FAIL no port group was compared")
        return 1
    print(f"{args.label}: PASS {compared} port group figures within {args.limit_ps:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())

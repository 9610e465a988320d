#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_slack.py  Slack of written constraints against the block's own
# ------------------------------------------------------------------------------
import argparse
import sys

FIELDS = ("check", "corner", "group", "kind", "slack", "ends")


class TableError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read slack table {path}: {error.strerror}")

    if not lines or lines[-1] != "end":
        raise TableError(f"{path}: no end line, the timing session did not finish")
    rows = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            raise TableError(f"{path}:{number}: {len(fields)} fields, not {len(FIELDS)}: '{line}'")
        row = dict(zip(FIELDS, fields))
        try:
            row["slack"] = float(row["slack"])
            row["ends"] = int(row["ends"])
        except ValueError:
            raise TableError(f"{path}:{number}: slack or end count is not a number: '{line}'")
        key = (row["check"], row["corner"], row["group"], row["kind"])
        if key in rows:
            raise TableError(f"{path}:{number}: {' '.join(key)} given twice")
        rows[key] = row
    if not rows:
        raise TableError(f"{path}: no slack rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("MODE", "OWN", "WRITTEN"),
                        help="mode, slack table of its own constraints, slack table of the written ones")
    parser.add_argument("--limit-ps", type=float, default=1.0)
    args = parser.parse_args()

    faults = []
    print(f"{'mode':<6} {'check':<6} {'corner':<16} {'group':<13} {'kind':<8} "
          f"{'own ns':>10} {'written ns':>10} {'diff ps':>8} {'ends':>6}")
    for mode, own_path, written_path in args.mode:
        try:
            own = read_table(own_path)
            written = read_table(written_path)
        except TableError as error:
            faults.append(str(error))
            continue

        for key in sorted(own.keys() | written.keys()):
            check, corner, group, kind = key
            if key not in written:
                faults.append(f"{mode} {check} {group} {kind}: timed under the own constraints only")
                continue
            if key not in own:
                faults.append(f"{mode} {check} {group} {kind}: timed under the written constraints only")
                continue
            before, after = own[key], written[key]
            difference = 1000 * (after["slack"] - before["slack"])
            ends = str(before["ends"]) if before["ends"] == after["ends"] else f"{before['ends']}/{after['ends']}"
            print(f"{mode:<6} {check:<6} {corner:<16} {group:<13} {kind:<8} "
                  f"{before['slack']:>10.6f} {after['slack']:>10.6f} {difference:>8.3f} {ends:>6}")
            if abs(difference) > args.limit_ps:
                faults.append(f"{mode} {check} {group} {kind}: slack {after['slack']:.6f} ns, "
                              f"{difference:+.3f} ps from {before['slack']:.6f} ns")
            if before["ends"] != after["ends"]:
                faults.append(f"{mode} {check} {group} {kind}: {after['ends']} timed ends, not {before['ends']}")

    print()
    for fault in faults:
        print(f"sdc_slack: FAIL {fault}")
    if faults:
        return 1
    modes = ", ".join(mode for mode, _, _ in args.mode)
    print(f"sdc_slack: PASS {modes}: every group within {args.limit_ps:g} ps, with the same timed ends")
    return 0


if __name__ == "__main__":
    sys.exit(main())

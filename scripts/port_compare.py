#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# port_compare.py  Port traces of two releases, cycle by cycle
# ------------------------------------------------------------------------------
import argparse
import json
import sys
from pathlib import Path

PARAMS_ADDRESS = 0x18
REVISION_MASK = 0x00FF0000
REVISION_SHIFT = 16
TRANSFERS = {"cur", "ref", "fv", "res", "aw", "w", "b", "ar", "r"}


def test_names(manifest):
    plusargs = json.loads(Path(manifest).read_text())["bench"]["plusargs"]
    return [line.split()[0].split("=", 1)[1] for line in plusargs]


def read_trace(path):
    if not path.is_file():
        return None, f"no trace {path}"
    lines = path.read_text().splitlines()
    if not lines:
        return None, f"empty trace {path}"
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) < 2 or not fields[0].isdigit():
            return None, f"unparsed line {number} of {path}: {line!r}"
    return lines, None


def fields_of(line):
    fields = line.split()
    values = dict(field.split("=", 1) for field in fields[2:])
    return fields[0], fields[1], values


def params_read(old_line, new_line, old_revision, new_revision):
    """True when two R transfers of PARAMS differ in nothing but the revision
    field, and each reads the revision of its own release"""
    old_cycle, old_kind, old_values = fields_of(old_line)
    new_cycle, new_kind, new_values = fields_of(new_line)
    if old_kind != "r" or new_kind != "r" or old_cycle != new_cycle:
        return False
    if {key: value for key, value in old_values.items() if key != "data"} != \
       {key: value for key, value in new_values.items() if key != "data"}:
        return False
    try:
        old_data = int(old_values["data"], 16)
        new_data = int(new_values["data"], 16)
    except (KeyError, ValueError):
        return False
    return (old_data & ~REVISION_MASK) == (new_data & ~REVISION_MASK) \
        and (old_data & REVISION_MASK) >> REVISION_SHIFT == old_revision \
        and (new_data & REVISION_MASK) >> REVISION_SHIFT == new_revision


def compare(old_lines, new_lines, old_revision, new_revision, old_name, new_name):
    """Returns (transfers, samples, PARAMS reads, first difference or None)"""
    transfers = 0
    samples = 0
    params_reads = 0
    read_addresses = []
    for index in range(max(len(old_lines), len(new_lines))):
        if index >= len(old_lines) or index >= len(new_lines):
            shorter = old_name if index >= len(old_lines) else new_name
            extra = new_lines[index] if index >= len(old_lines) else old_lines[index]
            return transfers, samples, params_reads, f"line {index + 1}: {shorter} trace ends, the other has '{extra}'"
        old_line = old_lines[index]
        new_line = new_lines[index]
        kind = old_line.split()[1]

        # R transfers answer the AR transfers in order
        if kind == "ar":
            read_addresses.append(int(fields_of(old_line)[2]["addr"], 16))
        address = None
        if kind == "r" and read_addresses:
            address = read_addresses.pop(0)

        # A PARAMS read must show both revisions, even where they are equal
        if address == PARAMS_ADDRESS:
            if not params_read(old_line, new_line, old_revision, new_revision):
                return transfers, samples, params_reads, \
                    f"line {index + 1}: PARAMS read '{old_line}' against '{new_line}', " \
                    f"revisions {old_revision} and {new_revision} expected"
            params_reads += 1
        elif old_line != new_line:
            return transfers, samples, params_reads, f"line {index + 1}: '{old_line}' against '{new_line}'"
        if kind in TRANSFERS:
            transfers += 1
        else:
            samples += 1
    return transfers, samples, params_reads, None


def bench_summary(path):
    if not path.is_file():
        return "no log", []
    lines = [line for line in path.read_text().splitlines() if not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    figures = [line.split(None, 1)[1] for line in lines if line.startswith("FIGURE ")]
    return ("pass" if passed else "FAIL"), figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", type=Path, required=True, help="folder of the old release's traces and logs")
    parser.add_argument("--new", type=Path, required=True, help="folder of the new release's traces and logs")
    parser.add_argument("--manifest", default="design.json")
    parser.add_argument("--runs", nargs="*")
    parser.add_argument("--old-name", default="release 2.1")
    parser.add_argument("--new-name", default="release 2.2")
    parser.add_argument("--old-revision", type=int, default=3)
    parser.add_argument("--new-revision", type=int, default=4)
    args = parser.parse_args()

    runs = args.runs or test_names(args.manifest)
    print(f"port_compare: allowed difference: PARAMS (0x{PARAMS_ADDRESS:02X}) bits [23:16] read "
          f"{args.old_revision} in {args.old_name} and {args.new_revision} in {args.new_name}, nothing else")
    failed = 0
    for run in runs:
        old_lines, old_error = read_trace(args.old / f"{run}.trace")
        new_lines, new_error = read_trace(args.new / f"{run}.trace")
        old_bench, old_figures = bench_summary(args.old / f"{run}.log")
        new_bench, new_figures = bench_summary(args.new / f"{run}.log")
        bench = f"bench {old_bench}/{new_bench}"

        if old_error or new_error:
            print(f"{run:<14} FAIL {old_error or new_error}, {bench}")
            failed += 1
            continue
        transfers, samples, params_reads, difference = compare(old_lines, new_lines, args.old_revision,
                                                               args.new_revision, args.old_name, args.new_name)
        if difference:
            print(f"{run:<14} FAIL after {transfers} equal transfers, first difference at {difference}, {bench}")
            failed += 1
        elif old_bench != "pass" or new_bench != "pass" or old_figures != new_figures:
            print(f"{run:<14} FAIL {transfers} transfers equal, but {bench}, figures differ or a run failed")
            failed += 1
        else:
            print(f"{run:<14} equal {transfers} transfers and {samples} samples, {params_reads} PARAMS reads, {bench}")

        for index in range(max(len(old_figures), len(new_figures))):
            old_figure = old_figures[index] if index < len(old_figures) else "-"
            new_figure = new_figures[index] if index < len(new_figures) else "-"
            print(f"    FIGURE {old_figure:<36} | {new_figure}")

    if failed:
        print(f"port_compare: FAIL {failed} of {len(runs)} runs differ or could not be compared")
        sys.exit(1)
    print(f"port_compare: PASS {len(runs)} runs equal at the ports")


if __name__ == "__main__":
    main()

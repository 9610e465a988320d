#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_ir.py  IR drop report of the peak workload
# ------------------------------------------------------------------------------
import argparse
import hashlib
import json
import re
import sys


class ReportError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {what} {path}: {error.strerror}")


def read_signoff(path, layout):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError(f"cannot read the sign-off report {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not JSON ({error})")

    digest = hashlib.sha256()
    try:
        with open(layout, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ReportError(f"cannot read the final layout {layout}: {error.strerror}")
    digest = digest.hexdigest()
    if digest not in report.get("inputs", {}).values():
        raise ReportError(f"{path}: sign-off did not read this layout ({layout}, sha256 {digest[:12]})")

    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        raise ReportError(f"{path}: no ir or power check, sign-off ran only some checks")
    return report, digest


# Item text of the ir check: '1.0183 % (at most 1.6), 12.2 mV at NAME (X, Y)'
DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")


def rail_drops(check, path):
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: ir item {item['name']} not understood: '{item.get('text')}'")
        percent, limit, millivolts, place, x, y = match.groups()
        drops[net] = {"percent": float(percent), "limit": float(limit), "mv": float(millivolts),
                      "place": f"{place} ({x}, {y})", "status": item.get("status", "")}
    if not drops:
        raise ReportError(f"{path}: the ir check has no drop/NET item")
    return drops


def ir_block(lines, path):
    start = next((index for index, line in enumerate(lines) if line.startswith("#") and "IR report" in line), None)
    if start is None:
        raise ReportError(f"{path}: no IR report block")
    end = next((index for index in range(start + 1, len(lines)) if lines[index].startswith("#")), None)
    block = lines[start + 1:end]
    if end is None or not any(line.startswith("Worstcase IR drop") for line in block):
        raise ReportError(f"{path}: IR report block without its worst-case drop")
    return block


def tap_tables(lines, path):
    scale = None
    for line in lines:
        match = re.match(r"^limit\s+.* at ([\d.]+) times", line)
        if match:
            scale = float(match.group(1))
    if scale is None:
        raise ReportError(f"{path}: no limit line giving the current scale")

    tables = {}
    net = None
    for line in lines:
        match = re.match(r"^(\w+): \S+, \d+ rows", line)
        if match:
            net = match.group(1)
        elif net and line.split()[:2] == ["tap", "layer"]:
            tables[net] = [line]
        elif net in tables and tables[net][-1].split()[0] != "all":
            tables[net].append(line)
    if not tables or any(table[-1].split()[0] != "all" for table in tables.values()):
        raise ReportError(f"{path}: no complete tap table")
    return scale, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--ir-log", action="append", required=True, metavar="NET=LOG")
    parser.add_argument("--supply-em", required=True, help="log of the supply EM check")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    args = parser.parse_args()

    try:
        report, digest = read_signoff(args.signoff, args.def_file)
        drops = rail_drops(report["checks"]["ir"], args.signoff)
        logs = {}
        for item in args.ir_log:
            net, path = item.split("=", 1)
            logs[net] = (path, ir_block(read_text(path, "IR log"), path))
        scale, taps = tap_tables(read_text(args.supply_em, "supply EM log"), args.supply_em)
    except ReportError as error:
        print(f"ir: FAIL {error}")
        return 1
    missing = sorted((set(drops) | set(logs)) - (set(drops) & set(logs) & set(taps)))
    if missing:
        print(f"ir: FAIL no drop, IR log or tap table for {', '.join(missing)}")
        return 1

    workload = next((item["text"] for item in report["checks"]["power"].get("items", [])
                     if item.get("name") == "total"), "not given")
    print(f"sign-off  {args.signoff}, verdict {report.get('verdict')}")
    print(f"layout    {args.def_file}, sha256 {digest[:12]}, the one that sign-off read")
    print(f"workload  {workload}")
    for note in report["checks"]["ir"].get("notes", []):
        print(f"supplies  {note}")

    print()
    print(f"Worst static drop of each rail at the workload's power, and scaled to {scale:g} times it")
    print(f"  {'rail':<5} {'drop %':>7} {'drop mV':>8} {'limit %':>8} {f'at {scale:g} %':>10} {f'limit {scale:g} %':>13}  worst place")
    for net, drop in sorted(drops.items()):
        print(f"  {net:<5} {drop['percent']:>7.3f} {drop['mv']:>8.1f} {drop['limit']:>8.2f} "
              f"{drop['percent'] * scale:>10.3f} {drop['limit'] * scale:>13.2f}  {drop['place']}")

    for net in sorted(drops):
        print()
        print(f"Taps of {net}, peak current and {scale:g} times it ({args.supply_em})")
        for line in taps[net]:
            print(line)

    for net, (path, block) in sorted(logs.items()):
        print()
        print(f"IR report of {net} ({path})")
        for line in block:
            print(f"  {line}")

    print()
    figures = ", ".join(f"{net} {drop['percent']:.3f}%" for net, drop in sorted(drops.items()))
    limit = max(drop["limit"] for drop in drops.values())
    verdict = "PASS" if report["checks"]["ir"].get("status") == "pass" else "FAIL"
    print(f"ir: {verdict} {figures}, limit {limit:g}% at the workload's power ({limit * scale:g}% at {scale:g} times)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

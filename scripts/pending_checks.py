#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pending_checks.py  Own-check misses against the pending list
# ------------------------------------------------------------------------------
import argparse
import re
import sys


class VerdictError(Exception):
    pass


# ------------------------------------------------------------------------------
# Items of a check
# ------------------------------------------------------------------------------
CLOCK_RULES = {"double width": "width", "double table spacing": "spacing", "pin access reach": "pin_reach",
               "pin access spacing": "pin_spacing", "via cuts": "via_cuts"}
CLOCK_ROW = re.compile(r"^(" + "|".join(CLOCK_RULES) + r")\s+\d+\s.*\s(?:pass|FAIL (\d+))\s*$")


def clock_ndr_items(text):
    """Failing rules of the clock rule check, and the faults that no rule of its table holds."""
    counts = {}
    for line in text.splitlines():
        match = CLOCK_ROW.match(line)
        if match:
            counts[CLOCK_RULES[match[1]]] = int(match[2] or 0)
    if len(counts) != len(CLOCK_RULES):
        return None
    faults = len(re.findall(r"^clock_ndr: FAIL (?!and \d+ more$)", text, re.M))
    more = re.search(r"^clock_ndr: FAIL and (\d+) more$", text, re.M)
    faults += int(more[1]) if more else 0
    failing = {item for item, count in counts.items() if count}
    return failing, faults - sum(counts.values())


ITEM_READERS = {"clock_ndr": clock_ndr_items}

# A check's own verdict line, which the echoed make commands never start with
VERDICT = re.compile(r"^[\w.]+: FAIL\b.*$", re.M)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise VerdictError(f"cannot read {what} {path}: {error.strerror}")


def read_status(path):
    checks = {}
    for number, line in enumerate(read_text(path, "status file").splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].startswith("check-") or not fields[1].isdigit():
            raise VerdictError(f"{path}:{number}: not 'check-NAME STATUS LOG': '{line}'")
        key = fields[0].removeprefix("check-").replace("-", "_")
        checks[key] = {"target": fields[0], "status": int(fields[1]), "log": fields[2]}
    if not checks:
        raise VerdictError(f"{path} names no check")
    return checks


def read_pending(path):
    """Rows of the own checks: a key without a colon, then the figure and cause."""
    rows = {}
    for number, line in enumerate(read_text(path, "pending list").splitlines(), 1):
        if not line.strip():
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" in key:
            continue
        if not reason.strip():
            raise VerdictError(f"{path}:{number}: row {key} gives no figure or cause")
        rows[key] = reason.strip()
    return rows


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
def judge(checks, rows):
    """Lines of open, missed, stale and unjudged keys, each as (kind, key, text)."""
    lines = []
    judged = set()
    for name, check in checks.items():
        own_rows = {key: reason for key, reason in rows.items() if key.split("/")[0] == name}
        judged.update(own_rows)
        whole = name in own_rows
        item_rows = {key.split("/", 1)[1]: key for key in own_rows if "/" in key}

        if check["status"] == 0:
            lines += [("stale", key, "listed, but the check passes") for key in sorted(own_rows)]
            continue

        text = read_text(check["log"], f"log of {check['target']}")
        verdicts = VERDICT.findall(text)
        if not verdicts:
            lines.append(("error", name, f"{check['target']} stopped without a verdict, see {check['log']}"))
            continue

        reader = ITEM_READERS.get(name)
        items = reader(text) if reader else None
        if items is None:
            if item_rows:
                lines += [("error", item_rows[item], f"{check['target']} names no items in {check['log']}")
                          for item in sorted(item_rows)]
            lines.append(("open", name, own_rows[name]) if whole else ("miss", name, f"not listed, {verdicts[0]}"))
            continue

        failing, outside = items
        for item in sorted(failing):
            key = f"{name}/{item}"
            if key in own_rows:
                lines.append(("open", key, own_rows[key]))
            elif not whole:
                lines.append(("miss", key, f"not listed, the item fails in {check['log']}"))
        for item in sorted(set(item_rows) - failing):
            lines.append(("stale", item_rows[item], "listed, but the check passes this item"))
        if outside > 0 and not whole:
            lines.append(("miss", name, f"not listed, {outside} faults beyond the rule table of {check['log']}"))
        if whole:
            lines.append(("open", name, own_rows[name]))
    return lines, sorted(set(rows) - judged)


def main():
    parser = argparse.ArgumentParser(description="Holds the misses of the own checks against the pending list.")
    parser.add_argument("--status", required=True, help="lines of 'check-NAME STATUS LOG'")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--title", default="OWN CHECKS")
    args = parser.parse_args()

    try:
        checks = read_status(args.status)
        rows = read_pending(args.pending)
        lines, others = judge(checks, rows)
    except VerdictError as error:
        print(f"{args.title} FAIL: {error}")
        return 1

    for kind, key, text in lines:
        print(f"{kind:<6} {key:<24} {text}")
    if others:
        print(f"note   rows of other checks, not judged here: {' '.join(others)}")
    words = {"miss": "not listed", "stale": "stale", "error": "unjudged"}
    faults = [f"{key} {words[kind]}" for kind, key, _ in lines if kind in words]
    listed = [key for kind, key, _ in lines if kind == "open"]
    if faults:
        print(f"{args.title} FAIL: {', '.join(faults)}")
        return 1
    if listed:
        print(f"{args.title} OPEN: {', '.join(listed)}")
        return 0
    print(f"{args.title} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# random_start.py  Verdict of the bench runs from random start states
# ------------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

START = re.compile(r"^RANDOM START core reset starts (released|asserted)$", re.M)
ACTS = re.compile(r"^RANDOM START core reset acts at (\d+) ps$", re.M)
BENCH_FAIL = re.compile(r"^BENCH FAIL.*$", re.M)
BENCH_PASS = re.compile(r"^BENCH PASS$", re.M)
DESIGN_SCOPE = "leros_ime_tb.dut."


# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------
def read_fired(path):
    """Each simulator report as (time in ps, scope inside the engine, message)."""
    fired = []
    for line in path.read_text().splitlines():
        fields = line.split(" ", 3)
        if len(fields) < 3 or fields[0] != "fired" or not fields[1].isdigit():
            raise ValueError(f"{path}: not 'fired TIME SCOPE MESSAGE': '{line}'")
        scope = fields[2].removeprefix(DESIGN_SCOPE)
        fired.append((int(fields[1]), scope, fields[3] if len(fields) > 3 else ""))
    return fired


def judge_run(folder, seed, run):
    """Reset start, reset time, firings before and after it, and other failures."""
    base = folder / f"seed_{seed}" / run
    result = {"start": None, "acts": None, "before": [], "after": [], "failures": []}
    try:
        status = int((base.with_suffix(".status")).read_text().strip())
        log = base.with_suffix(".log").read_text(errors="replace")
        fired = read_fired(base.with_suffix(".fired"))
    except (OSError, ValueError) as error:
        result["failures"].append(("error", f"not judged: {error}"))
        return result

    start = START.search(log)
    acts = ACTS.search(log)
    result["start"] = start[1] if start else None
    result["acts"] = int(acts[1]) if acts else None
    if acts is None:
        result["failures"].append(("error", "no time at which the core reset acts"))

    # A report at the edge where the reset acts sampled the start values
    for time, scope, message in fired:
        if result["acts"] is not None and time <= result["acts"]:
            result["before"].append((time, scope, message))
        else:
            result["after"].append((time, scope, message))
    result["failures"] += [("after", f"fired at {time} ps in {scope}: {message}")
                           for time, scope, message in result["after"]]

    result["failures"] += [("after", line) for line in BENCH_FAIL.findall(log)]
    if not BENCH_PASS.search(log):
        result["failures"].append(("after", "no BENCH PASS line"))
    if status != 0 and not fired:
        result["failures"].append(("error", f"stopped with exit {status} and no report"))
    return result


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Judges the bench runs from random start states.")
    parser.add_argument("--folder", required=True, type=Path, help="seed_N/RUN.status, .log and .fired")
    parser.add_argument("--seeds", required=True, nargs="+", type=int)
    parser.add_argument("--runs", required=True, nargs="+")
    args = parser.parse_args()

    results = {(seed, run): judge_run(args.folder, seed, run) for seed in args.seeds for run in args.runs}

    print(f"{'seed':>4}  {'core reset':<10}  {'acts at ps':>10}  {'pass':>4}  {'before':>6}  {'fail':>4}  "
          f"fired before the reset acts")
    for seed in args.seeds:
        own = [results[(seed, run)] for run in args.runs]
        starts = {result["start"] for result in own}
        times = {result["acts"] for result in own}
        start = starts.pop() if len(starts) == 1 else "mixed"
        acts = times.pop() if len(times) == 1 else "mixed"
        passed = sum(1 for result in own if not result["before"] and not result["failures"])
        before = sum(1 for result in own if result["before"] and not result["failures"])
        failing = sum(1 for result in own if result["failures"])
        scopes = sorted({scope for result in own for _, scope, _ in result["before"]})
        print(f"{seed:>4}  {start or '-':<10}  {acts if acts is not None else '-':>10}  {passed:>4}  {before:>6}  "
              f"{failing:>4}  {' '.join(scopes)}")

    checks = {}
    for (seed, run), result in results.items():
        for _, scope, message in result["before"]:
            entry = checks.setdefault(scope, {"seeds": set(), "runs": set(), "message": message})
            entry["seeds"].add(seed)
            entry["runs"].add((seed, run))
    if checks:
        print()
        print(f"{'fired before the reset acts':<36}  {'seeds':>5}  {'runs':>4}  first message")
        for scope, entry in sorted(checks.items()):
            print(f"{scope:<36}  {len(entry['seeds']):>5}  {len(entry['runs']):>4}  {entry['message']}")

    failed = [(seed, run, result) for (seed, run), result in results.items() if result["failures"]]
    if failed:
        print()
    for seed, run, result in failed:
        for kind, text in result["failures"][:3]:
            print(f"{kind:<5}  seed {seed} {run}: {text}")

    total = len(results)
    before_only = sum(1 for result in results.values() if result["before"] and not result["failures"])
    if before_only or failed:
        print(f"random_start: FAIL {before_only + len(failed)} of {total} runs: {before_only} fired only before the "
              f"core reset acts, {len(failed)} failed after it or could not be judged")
        return 1
    print(f"random_start: PASS {total} runs, {len(args.seeds)} start seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())

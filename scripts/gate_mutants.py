#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gate_mutants.py  Clock gate enables held at 0 and at 1
# ------------------------------------------------------------------------------
import argparse
import csv
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

INSTANCE = re.compile(r"\bclock_gate\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*(\[[^\]]*\]\s*)?\(")
MODULE = re.compile(r"\bmodule\s+(?:automatic\s+|static\s+)?(\w+)")
ENABLE = re.compile(r"\.enable\s*\(")


def fail(message):
    print(f"gate_mutants: FAIL {message}")
    sys.exit(1)


def blank_comments(text):
    """Comments become spaces, so that offsets stay those of the source"""
    def spaces(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", spaces, text, flags=re.S)


def closing(text, start):
    """Offset of the parenthesis that closes the one before start"""
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def find_gates(path):
    source = path.read_text()
    text = blank_comments(source)
    modules = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    gates = []
    for match in INSTANCE.finditer(text):
        if re.search(r"\bmodule\s*$", text[:match.start()]):
            continue
        end = closing(text, match.end())
        enable = ENABLE.search(text, match.end(), end)
        if end < 0 or not enable:
            fail(f"{path}: clock_gate {match.group(1)} has no readable .enable connection")
        enable_end = closing(text, enable.end())
        module = [name for offset, name in modules if offset < match.start()]
        gates.append({
            "file": path,
            "module": module[-1] if module else "",
            "instance": match.group(1),
            "enable": " ".join(source[enable.end():enable_end].split()),
            "span": (enable.end(), enable_end),
        })
    return gates


def classify(gates, classes):
    unclassified = 0
    for gate in gates:
        matches = [entry for entry in classes
                   if re.fullmatch(entry["module"], gate["module"]) and re.fullmatch(entry["instance"], gate["instance"])]
        gate["class"] = matches[0]["name"] if len(matches) == 1 else None
        if len(matches) != 1:
            which = "no class" if not matches else "classes " + ", ".join(entry["name"] for entry in matches)
            print(f"gate {gate['module']}.{gate['instance']} ({gate['file']}) matches {which}")
            unclassified += 1
    if unclassified:
        fail(f"{unclassified} gates need exactly one class in the table")


def run(command, log, limit):
    """Exit status of a command, or None when it ran past its time limit"""
    with open(log, "a") as output:
        output.write("$ " + " ".join(command) + "\n")
        output.flush()
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        try:
            text, _ = process.communicate(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            text, _ = process.communicate()
            output.write(text + f"\ntime limit of {limit} s reached\n")
            return None, text
        output.write(text)
    return process.returncode, text


def make_copy(folder, manifest, extra_rtl, gates, value):
    """Sources of one mutant, with a manifest that names the copied files"""
    source = folder / "src"
    if folder.exists():
        shutil.rmtree(folder)
    source.mkdir(parents=True)
    places = {name: name for name in manifest["files"]}
    places.update({name: f"extra/{Path(name).name}" for name in extra_rtl})
    for name, place in places.items():
        (source / place).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, source / place)
    # The unit benches and cases are copied too, so that a change to the tree
    # in the middle of a run reaches no mutant
    for name in ("tb", "tests"):
        shutil.copytree(name, source / name, symlinks=True)

    # Enables replaced from the end of each file, so that earlier offsets hold
    for name in sorted({str(gate["file"]) for gate in gates}):
        text = (source / places[name]).read_text()
        for gate in sorted((gate for gate in gates if str(gate["file"]) == name), key=lambda item: -item["span"][0]):
            start, end = gate["span"]
            text = text[:start] + f"1'b{value}" + text[end:]
        (source / places[name]).write_text(text)

    copied = dict(manifest)
    copied["files"] = [f"{source}/{place}" for place in places.values()]
    (source / "design.json").write_text(json.dumps(copied, indent=2) + "\n")
    return copied["files"]


def judge(folder, rtl, tests, units, limit, jobs):
    """First failing run of a mutant, or None when every run passes"""
    log = folder / "runs.log"
    common = [f"SIM_DIR={folder}/bench", f"SIM_RTL={' '.join(rtl)}", f"SIM_JOBS={jobs}"]
    status, text = run(["make", "--no-print-directory", "bench-build"] + common, log, 3 * limit)
    if status != 0:
        fail(f"the bench of {folder.name} does not build, see {log}")

    for test in tests:
        status, text = run(["make", "--no-print-directory", f"bench-{test}"] + common, log, limit)
        if status is None:
            return f"{test} (time limit)"
        if status != 0:
            return test

    if units:
        status, text = run(["make", "--no-print-directory", "unit", f"UNIT_ROOT={folder}/src",
                            f"UNIT_DIR={folder}/unit", f"SIM_JOBS={jobs}"], log, 4 * limit)
        if status is None:
            return "unit (time limit)"
        failed = [line.split()[0] for line in text.splitlines() if re.match(r"\S+ FAIL\b", line)]
        if failed:
            return f"unit-{failed[0]}"
        if status != 0:
            fail(f"the unit benches of {folder.name} stopped without a verdict, see {log}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", type=Path, action="append",
                        help="tables of gate classes, read in order (scripts/gate_classes.toml by default)")
    parser.add_argument("--manifest", type=Path, default=Path("design.json"))
    parser.add_argument("--extra-rtl", action="append", default=[], help="more RTL, built after the manifest's")
    parser.add_argument("--out", type=Path, default=Path("build/gate_mutants"))
    parser.add_argument("--only", action="append", help="classes to mutate, all by default")
    parser.add_argument("--stuck", nargs="+", type=int, default=[0, 1], choices=[0, 1])
    parser.add_argument("--tests", nargs="+", help="bench runs, all of the manifest by default")
    parser.add_argument("--no-units", action="store_true")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds for one bench run")
    parser.add_argument("--jobs", type=int, default=3, help="threads of one mutant's builds and runs")
    parser.add_argument("--parallel", type=int, default=1, help="mutants judged at a time")
    parser.add_argument("--list", action="store_true", help="list the gates and their classes, and stop")
    args = parser.parse_args()

    manifest = json.loads(args.manifest.read_text())
    classes = []
    for table in args.classes or [Path("scripts/gate_classes.toml")]:
        entries = tomllib.loads(table.read_text()).get("class", [])
        if not entries:
            fail(f"{table} has no class")
        classes += entries
    tests = args.tests or [line.split()[0].split("=", 1)[1] for line in manifest["bench"]["plusargs"]]

    # Gates and their classes
    gates = []
    for name in manifest["files"] + args.extra_rtl:
        gates += find_gates(Path(name))
    if not gates:
        fail("no clock_gate instance in the RTL")
    classify(gates, classes)
    for gate in gates:
        print(f"gate {gate['module']}.{gate['instance']:<28} class {gate['class']:<18} enable {gate['enable']}")
    if args.list:
        return

    # Mutants, held at 0 before held at 1, several at a time
    args.out.mkdir(parents=True, exist_ok=True)
    mutants = []
    for entry in classes:
        members = [gate for gate in gates if gate["class"] == entry["name"]]
        if not members:
            print(f"class {entry['name']}: no instance in this tree")
            continue
        if args.only and entry["name"] not in args.only:
            continue
        for value in args.stuck:
            folder = args.out / f"{entry['name']}_{value}"
            rtl = make_copy(folder, manifest, args.extra_rtl, members, value)
            mutants.append((entry, value, folder, rtl))

    with ThreadPoolExecutor(max_workers=args.parallel) as pool:
        firsts = list(pool.map(lambda mutant: judge(mutant[2], mutant[3], tests, not args.no_units,
                                                    args.time_limit, args.jobs), mutants))

    rows = []
    failed = 0
    for (entry, value, folder, rtl), first in zip(mutants, firsts):
        if first:
            outcome = "caught"
        elif value == 1 and not entry["replaces_mux"]:
            outcome = "survived, power only"
        else:
            outcome = "SURVIVED"
            failed += 1
        rows.append({"class": entry["name"], "stuck": value, "caught": "yes" if first else "no",
                     "first_failing_run": first or "", "outcome": outcome})
        print(f"mutant {entry['name']:<20} held at {value}: {outcome}" + (f" by {first}" if first else ""))

    if not rows:
        fail("no mutant was run")
    with open(args.out / "gate_mutants.csv", "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"wrote {args.out / 'gate_mutants.csv'}")
    if failed:
        fail(f"{failed} of {len(rows)} mutants survived where they must be caught")
    print(f"gate_mutants: PASS {len(rows)} mutants, every held-at-0 and every function-changing held-at-1 caught")


if __name__ == "__main__":
    main()

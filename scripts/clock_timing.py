#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_timing.py  Insertion delay and skew per clock
# ------------------------------------------------------------------------------
import argparse
import sys

from layout_files import CheckError, read_text


def read_arrivals(path):
    clocks, parasitics, liberty, ended = {}, None, None, False
    for number, line in enumerate(read_text(path, "arrival report").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "parasitics":
            parasitics = " ".join(words[1:])
        elif words[0] == "liberty":
            liberty = " ".join(words[1:])
        elif words[0] == "clock" and len(words) == 6 and words[2] == "sinks" and words[4] == "generated":
            clocks[words[1]] = {"declared": int(words[3]), "generated": words[5] in ("1", "true"), "sinks": []}
        elif words[0] == "sink" and len(words) == 5 and words[1] in clocks:
            try:
                clocks[words[1]]["sinks"].append((words[2], float(words[3]), float(words[4])))
            except ValueError:
                raise CheckError(f"{path}:{number}: no arrival at {words[2]} ({words[3]}, {words[4]})")
        elif words == ["end"]:
            ended = True
        else:
            raise CheckError(f"{path}:{number}: unread line '{line[:80]}'")
    if not ended:
        raise CheckError(f"{path}: no end line, so the timing session did not finish")
    if not clocks:
        raise CheckError(f"{path}: no clocks")
    for name, clock in clocks.items():
        if len(clock["sinks"]) != clock["declared"]:
            raise CheckError(f"{path}: clock {name} lists {len(clock['sinks'])} of {clock['declared']} sinks")

    # A register of a generated clock is also listed under its master, and
    # belongs to the generated one
    owned = {sink[0] for clock in clocks.values() if clock["generated"] for sink in clock["sinks"]}
    for clock in clocks.values():
        if not clock["generated"]:
            kept = [sink for sink in clock["sinks"] if sink[0] not in owned]
            clock["handed"] = len(clock["sinks"]) - len(kept)
            clock["sinks"] = kept
    if not liberty:
        raise CheckError(f"{path}: no liberty line")
    return f"parasitics {parasitics}, {liberty}", clocks


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew per clock from a timing session.")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--layout", default="", help="file that the session read, for the record")
    args = parser.parse_args()

    try:
        session, clocks = read_arrivals(args.arrivals)
    except CheckError as error:
        print(f"clock_timing: FAIL {error}")
        return 1

    print(f"read   {args.arrivals} ({args.layout or 'layout not named'})")
    print(f"read   {session}")
    print(f"{'clock':<10} {'sinks':>6} {'earliest ns':>12} {'mean ns':>8} {'latest ns':>10} {'spread ns':>10} "
          f"{'skew ns':>8}  earliest and latest sink")
    for name, clock in clocks.items():
        if not clock["sinks"]:
            print(f"{name:<10} {0:>6}  (no register is clocked by it)")
            continue
        early = min(clock["sinks"], key=lambda sink: sink[1])
        late = max(clock["sinks"], key=lambda sink: sink[2])
        mean = sum(sink[2] for sink in clock["sinks"]) / len(clock["sinks"])
        spread = late[2] - min(sink[2] for sink in clock["sinks"])
        print(f"{name:<10} {len(clock['sinks']):>6} {early[1]:>12.3f} {mean:>8.3f} {late[2]:>10.3f} {spread:>10.3f} "
              f"{late[2] - early[1]:>8.3f}  {early[0]}, {late[0]}")
    for name, clock in clocks.items():
        if clock.get("handed"):
            print(f"{name}: {clock['handed']} sinks of its generated clocks are counted under those")
    print("spread: latest less earliest late arrival; skew: latest late less earliest early arrival, derates included")
    print("clock_timing: PASS measured")
    return 0


if __name__ == "__main__":
    sys.exit(main())

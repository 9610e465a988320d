#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_liberty.py  Timing model of one corner from port paths
# ------------------------------------------------------------------------------
import argparse
import re
import sys

MASTER_CLOCKS = ("clk", "tck")
FORWARDED_PIN = "axil_aclk"
INNER_CLOCK = "lite_clk"
NUMBER = re.compile(r"^-?\d+\.\d+$")


class ModelError(Exception):
    pass


# ------------------------------------------------------------------------------
# Timer reports
# ------------------------------------------------------------------------------
def read_blocks(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error.strerror}")
    blocks = re.split(r"^=== ", text, flags=re.M)[1:]
    if not blocks or blocks[-1].strip() != "end":
        raise ModelError(f"{path}: no end line, the timing session did not finish")
    return [block.split("\n", 1) for block in blocks[:-1]]


def table_line(line):
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    edge = words.pop(0) if words and words[0] in ("^", "v") else None
    return numbers, edge, " ".join(words)


# One path of a report, split at the data arrival time into its launch and
# capture sides. Each side maps a description to its (delay, time) pair.
def read_path(text):
    path = {"launch": {}, "capture": {}}
    side = "launch"
    for line in text.splitlines():
        if line.startswith("Endpoint: "):
            path["end"] = line.split()[1]
        elif line.startswith("Startpoint: "):
            path["start"] = line.split()[1]
        elif line.startswith("Path Type: "):
            path["delay"] = line.split()[2]
        numbers, edge, description = table_line(line)
        if not numbers:
            continue
        # An inverted clock is named with a quote, and its rise edge is the
        # fall edge of the clock pin
        match = re.match(r"clock (\S+?)('?) \((rise|fall) edge\)$", description)
        if match:
            edge = match.group(3)
            if match.group(2):
                edge = "fall" if edge == "rise" else "rise"
            path[f"{side}_clock"] = match.group(1)
            path[f"{side}_edge"] = (edge, numbers[-1])
        if description == "data arrival time":
            path.setdefault("arrival", numbers[-1])
            side = "capture"
        elif description == "data required time" and "required" not in path:
            path["required"] = numbers[-1]
        elif description == "slack (MET)" or description == "slack (VIOLATED)":
            path["slack"] = numbers[-1]
        else:
            delay = numbers[-2] if len(numbers) >= 2 else None
            path[side].setdefault(description, (delay, numbers[-1], numbers[0] if len(numbers) == 3 else None, edge))
    for key in ("start", "end", "delay", "arrival", "required", "slack"):
        if key not in path:
            raise ModelError(f"path without {key}: {text.strip().splitlines()[:2]}")
    return path


def paths_of(text):
    return [read_path(part) for part in re.split(r"^(?=Startpoint: )", text, flags=re.M) if part.startswith("Startpoint: ")]


def time_at(path, side, description):
    if description not in path[side]:
        raise ModelError(f"{path['start']} to {path['end']}: no '{description}' on the {side} side")
    return path[side][description][1]


def delay_at(path, side, description, default=None):
    if description not in path[side]:
        if default is not None:
            return default
        raise ModelError(f"{path['start']} to {path['end']}: no '{description}' on the {side} side")
    return path[side][description][0]


# ------------------------------------------------------------------------------
# Arc values
# ------------------------------------------------------------------------------
# A value is written so that the chip's timer, which sees the model pin and
# adds its own driver, reproduces sign-off's slack. The reference is the
# arrival at the model's clock pin. Where a check runs between the forwarded
# clock and a clock generated from it, both sides share the model's clk to
# axil_aclk arc, and the chip's reconvergence credit removes it, so the
# reference is the clock edge plus the launch latency instead.
def input_arc(path, port, forwarded):
    launch, capture = path["launch_clock"], path["capture_clock"]
    uncertainty = delay_at(path, "capture", "clock uncertainty", 0.0)
    internal = path["arrival"] - time_at(path, "launch", f"{port} (in)")
    if capture in MASTER_CLOCKS and launch in MASTER_CLOCKS:
        related, reference = capture, time_at(path, "capture", f"{capture} (in)")
    elif capture == INNER_CLOCK and launch == FORWARDED_PIN:
        latency = delay_at(path, "launch", "clock network delay (propagated)")
        related, reference = FORWARDED_PIN, path["capture_edge"][1] + latency
    elif capture == INNER_CLOCK and launch in MASTER_CLOCKS:
        related, reference = FORWARDED_PIN, time_at(path, "capture", "clk (in)") + forwarded
    else:
        raise ModelError(f"{port}: no model pin for a path from {launch} to {capture}")
    if path["delay"] == "max":
        value = reference + uncertainty - path["required"] + internal
    else:
        value = path["required"] - reference - uncertainty - internal
    check = "recovery" if "library recovery time" in path["capture"] else \
            "removal" if "library removal time" in path["capture"] else \
            "setup" if path["delay"] == "max" else "hold"
    edge = "rising" if path["capture_edge"][0] == "rise" else "falling"
    return related, f"{check}_{edge}", value


def output_arc(path, port, forwarded):
    launch, capture = path["launch_clock"], path["capture_clock"]
    if launch in MASTER_CLOCKS:
        related, value = launch, path["arrival"] - time_at(path, "launch", f"{launch} (in)")
    elif launch == INNER_CLOCK and capture == FORWARDED_PIN:
        uncertainty = delay_at(path, "capture", "clock uncertainty", 0.0)
        external = delay_at(path, "capture", "output external delay")
        related = FORWARDED_PIN
        value = path["arrival"] - path["required"] + path["capture_edge"][1] - path["launch_edge"][1] \
            + uncertainty + external
    elif launch == INNER_CLOCK and capture in MASTER_CLOCKS:
        related, value = FORWARDED_PIN, path["arrival"] - time_at(path, "launch", "clk (in)") - forwarded
    else:
        raise ModelError(f"{port}: no model pin for a path from {launch} to {capture}")
    edge = "rising_edge" if path["launch_edge"][0] == "rise" else "falling_edge"
    slew = path["launch"][f"{port} (out)"][2] if f"{port} (out)" in path["launch"] else None
    return related, edge, value, slew


# Delay of the written driving cell at a port, as sign-off's timer gave it
def driver_delays(path, side, port, derates, found):
    point = path[side].get(f"{port} (in)")
    if not point or point[0] is None:
        return
    transition = "rise" if point[3] == "^" else "fall"
    late = (path["delay"] == "max") == (side == "launch")
    found.setdefault((port, transition), point[0] / derates["late" if late else "early"])


def forwarded_latency(blocks):
    for header, text in blocks:
        if header.startswith("forwarded ") and header.split()[3] == "min":
            for path in paths_of(text):
                point = path["capture"].get("axil_aclk (out)")
                if not point:
                    break
                return point[1] - time_at(path, "capture", "clk (in)"), point[2]
    raise ModelError("no forwarded clock path in the report")


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
def collect(blocks, derates):
    forwarded, forwarded_slew = forwarded_latency(blocks)
    drivers = {}
    ports = {"clk": "input", "tck": "input", FORWARDED_PIN: "output"}
    capacitance = {}
    checks = {}
    delays = {}
    rows = []
    unclocked = set()
    for header, text in blocks:
        words = header.split()
        if words[0] == "net":
            match = re.search(r"Total capacitance: (\S+?)-(\S+)", text) or re.search(r"Total capacitance: (\S+)", text)
            if not match:
                raise ModelError(f"net {words[1]}: no total capacitance")
            capacitance[words[1]] = float(match.group(match.lastindex))
            continue
        if words[0] != "path":
            continue
        _, port, direction, delay, transition = words
        ports[port] = direction
        for path in paths_of(text):
            if path["delay"] != delay:
                raise ModelError(f"{port}: {path['delay']} path under a {delay} header")
            # The resets have no launch clock. The chip bounds them with the
            # set_max_delay lines of the written constraints.
            if "launch_edge" not in path or "capture_edge" not in path:
                unclocked.add(port)
                continue
            driver_delays(path, "launch", port, derates, drivers)
            for clock in MASTER_CLOCKS:
                driver_delays(path, "launch", clock, derates, drivers)
                driver_delays(path, "capture", clock, derates, drivers)
            if direction == "input":
                related, kind, value = input_arc(path, port, forwarded)
                checks.setdefault((port, related, kind), {})
                table = checks[(port, related, kind)]
                table[transition] = max(table.get(transition, value), value)
                role = kind.split("_")[0]
                rows.append((role, path["slack"], path["end"], port))
            else:
                related, kind, value, slew = output_arc(path, port, forwarded)
                side = "late" if delay == "max" else "early"
                arcs = delays.setdefault((port, related, kind, side), {})
                keep = max if side == "late" else min
                if transition not in arcs or keep(arcs[transition][0], value) == value:
                    arcs[transition] = (value, slew)
                rows.append((f"output {'setup' if delay == 'max' else 'hold'}", path["slack"], port, path["start"]))
    missing = [port for port, direction in ports.items() if direction == "input" and port not in capacitance]
    if missing:
        raise ModelError(f"no net capacitance of {' '.join(missing[:5])}")
    return ports, capacitance, drivers, checks, delays, (forwarded, forwarded_slew), rows, unclocked


# ------------------------------------------------------------------------------
# Driving cell
# ------------------------------------------------------------------------------
def read_constraints(path):
    derates = {}
    drivers = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
            elif line.startswith("set_timing_derate"):
                raise ModelError(f"{path}: derate line not understood: {line.strip()}")
            match = re.match(r"set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}? -input_transition_rise 0\.0+ "
                             r"-input_transition_fall 0\.0+ ", line)
            if match:
                drivers.add(match.groups())
            elif line.startswith("set_driving_cell"):
                raise ModelError(f"{path}: driving cell line not understood: {line.strip()}")
    if set(derates) != {"early", "late"}:
        raise ModelError(f"{path}: no set_timing_derate -early and -late lines")
    if len(drivers) != 1:
        raise ModelError(f"{path}: {len(drivers)} kinds of driving cell, not one")
    return derates, drivers.pop()


def driver_tables(path, cell, pin):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise ModelError(f"{path}: no cell {cell}")
    body = text[start:text.find("\n  cell (", start + 1)]
    pin_start = body.find(f"pin ({pin})")
    tables = {}
    for transition in ("rise", "fall"):
        match = re.search(rf"cell_{transition}\s*\(\w+\)\s*\{{\s*index_1\s*\(\"([^\"]+)\"\);\s*"
                          rf"index_2\s*\(\"([^\"]+)\"\);\s*values\s*\((.*?)\);", body[pin_start:], re.S)
        if pin_start < 0 or not match:
            raise ModelError(f"{path}: no cell_{transition} table of {cell}/{pin}")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        values = [float(value) for value in re.findall(r"-?\d+\.\d+(?:[eE]-?\d+)?", match.group(3))]
        tables[transition] = (slews, loads, [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))])
    return tables


def interpolate(table, slew, load):
    slews, loads, values = table

    def segment(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, across = segment(slews, slew)
    column, down = segment(loads, load)
    return ((1 - across) * (1 - down) * values[row][column] + across * (1 - down) * values[row + 1][column]
            + (1 - across) * down * values[row][column + 1] + across * down * values[row + 1][column + 1])


# The timer adds to the port arrival the driving cell's delay into the pin's
# load less its delay into no load. The pin's rise and fall capacitance are
# set to the load that gives the delay sign-off's timer found into the
# block's RC net, which differs from the lumped total by up to 7 ps at clk.
def effective_load(table, delay):
    low, high = 0.0, 2.0
    if interpolate(table, 0.0, high) - interpolate(table, 0.0, 0.0) < delay:
        raise ModelError(f"driver delay {delay:.6f} ns beyond the driving cell's table")
    for _ in range(60):
        middle = (low + high) / 2
        if interpolate(table, 0.0, middle) - interpolate(table, 0.0, 0.0) < delay:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def scalar(name, value):
    return f'{name} (scalar) {{ values ("{value:.6f}"); }}'


def pin_lines(port, direction, capacitance, checks, delays, forwarded, indent):
    pad = " " * indent
    lines = [f'{pad}pin("{port}") {{', f"{pad}  direction : {direction};"]
    if port in MASTER_CLOCKS:
        lines.append(f"{pad}  clock : true;")
    if direction == "input":
        lines.append(f"{pad}  capacitance : {capacitance[port][0]:.6f};")
        for transition in ("rise", "fall"):
            lines.append(f"{pad}  {transition}_capacitance : {capacitance[port][1][transition]:.6f};")
    if port == FORWARDED_PIN:
        latency, slew = forwarded
        lines += [f"{pad}  timing () {{", f'{pad}    related_pin : "clk";', f"{pad}    timing_type : rising_edge;"]
        for transition in ("rise", "fall"):
            lines += [f"{pad}    {scalar('cell_' + transition, latency)}", f"{pad}    {scalar(transition + '_transition', slew)}"]
        lines.append(f"{pad}  }}")
    for (name, related, kind), table in sorted(checks.items()):
        if name != port:
            continue
        lines += [f"{pad}  timing () {{", f'{pad}    related_pin : "{related}";', f"{pad}    timing_type : {kind};"]
        for transition, value in sorted(table.items(), reverse=True):
            lines.append(f"{pad}    {scalar(transition + '_constraint', value)}")
        lines.append(f"{pad}  }}")
    for (name, related, kind, side), arcs in sorted(delays.items(), key=lambda item: (item[0][:3], item[0][3] != "late")):
        if name != port:
            continue
        lines += [f"{pad}  timing () {{", f'{pad}    related_pin : "{related}";', f"{pad}    timing_type : {kind};"]
        # Without a condition the timer keeps one of two arcs between the
        # same pins, so the late arc carries an always-true one
        if side == "late":
            lines.append(f'{pad}    sdf_cond : "1\'b1";')
        for transition, (value, slew) in sorted(arcs.items(), reverse=True):
            lines.append(f"{pad}    {scalar('cell_' + transition, value)}")
            lines.append(f"{pad}    {scalar(transition + '_transition', slew or 0.0)}")
        lines.append(f"{pad}  }}")
    lines.append(f"{pad}}}")
    return lines


def write_model(path, library, cell, corner, ports, capacitance, checks, delays, forwarded):
    match = re.match(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    if not match:
        raise ModelError(f"corner name not understood: {corner}")
    voltage = float(f"{match.group(1)}.{match.group(2)}")
    temperature = -float(match.group(4)) if match.group(3) else float(match.group(4))

    buses = {}
    plain = []
    for port in sorted(ports):
        bit = re.match(r"(\w+)\[(\d+)\]$", port)
        if bit:
            buses.setdefault(bit.group(1), []).append(int(bit.group(2)))
        else:
            plain.append(port)

    lines = [f"library ({library}) {{",
             "  delay_model : table_lookup;",
             '  time_unit : "1ns";',
             '  voltage_unit : "1V";',
             '  current_unit : "1mA";',
             '  pulling_resistance_unit : "1kohm";',
             '  leakage_power_unit : "1nW";',
             "  capacitive_load_unit (1, pf);",
             "  nom_process : 1.0;",
             f"  nom_voltage : {voltage};",
             f"  nom_temperature : {temperature};"]
    for name, bits in sorted(buses.items()):
        lines += [f'  type ("bus_{name}") {{', "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {len(bits)};", f"    bit_from : {max(bits)};", f"    bit_to : {min(bits)};",
                  "    downto : true;", "  }"]
    lines += [f"  cell ({cell}) {{", "    area : 0;", "    dont_use : true;", "    dont_touch : true;"]
    for port in plain:
        lines += pin_lines(port, ports[port], capacitance, checks, delays, forwarded, 4)
    for name, bits in sorted(buses.items()):
        direction = ports[f"{name}[{bits[0]}]"]
        lines += [f'    bus("{name}") {{', f"      bus_type : bus_{name};", f"      direction : {direction};"]
        for bit in sorted(bits, reverse=True):
            lines += pin_lines(f"{name}[{bit}]", direction, capacitance, checks, delays, forwarded, 6)
        lines.append("    }")
    lines += ["  }", "}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(path, corner, rows):
    with open(path, "w") as handle:
        handle.write(f"corner\t{corner}\n")
        for role, slack, end, start in rows:
            handle.write(f"slack\t{role}\t{slack:.6f}\t{end}\t{start}\n")
        handle.write("end\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--library", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--ports", required=True, help="port slack table in the rows of the view check")
    parser.add_argument("--sdc", required=True, help="constraints of the timing session")
    parser.add_argument("--cell-library", required=True, help="cell Liberty of the corner")
    parser.add_argument("paths", help="port path reports of the corner's timing session")
    parser.add_argument("model")
    arguments = parser.parse_args()

    try:
        derates, (driver, driver_pin) = read_constraints(arguments.sdc)
        tables = driver_tables(arguments.cell_library, driver, driver_pin)
        blocks = read_blocks(arguments.paths)
        ports, totals, drivers, checks, delays, forwarded, rows, unclocked = collect(blocks, derates)
        capacitance = {}
        for port, total in totals.items():
            loads = {}
            for transition in ("rise", "fall"):
                delay = drivers.get((port, transition))
                loads[transition] = total if delay is None else effective_load(tables[transition], delay)
            capacitance[port] = (total, loads)
        if not checks or not delays:
            raise ModelError("no input check or output arc found")
        write_model(arguments.model, arguments.library, arguments.cell, arguments.corner,
                    ports, capacitance, checks, delays, forwarded)
        write_table(arguments.ports, arguments.corner, rows)
    except ModelError as error:
        print(f"views_liberty: FAIL {error}")
        return 1

    timed = {key[0] for key in checks} | {key[0] for key in delays}
    untimed = sorted(port for port in ports if port not in timed and port not in ("clk", "tck", FORWARDED_PIN))
    print(f"views_liberty: {arguments.model}, {len(checks)} check arcs, {len(delays)} delay arcs, "
          f"forwarded clock {forwarded[0]:.6f} ns after clk")
    if unclocked:
        print(f"views_liberty: no arc for the unclocked paths of {' '.join(sorted(unclocked))}")
    if untimed:
        print(f"views_liberty: no arc at {' '.join(untimed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

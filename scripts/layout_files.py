# ------------------------------------------------------------------------------
# layout_files.py  LEF, DEF and report readers for the own checks
# ------------------------------------------------------------------------------
import fnmatch
import re


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef(paths):
    layers, macros, sites = {}, {}, {}
    for path in paths:
        text = read_text(path, "LEF")
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            body = match[2]
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            if not kind:
                continue
            layer = {"type": kind[1]}
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]+?WIDTH\s+[\d.]+\s+([\d.]+)", body)
            density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body, re.M)
            layer["width"] = float(width[1]) if width else None
            layer["spacing"] = float(spacing[1]) if spacing else (float(table[1]) if table else None)
            layer["dc_density"] = float(density[1]) if density else None
            layers[match[1]] = layer
        for match in re.finditer(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            if size:
                sites[match[1]] = (float(size[1]), float(size[2]))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match[2]
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([^;]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin[2])
                use = re.search(r"\bUSE\s+(\w+)", pin[2])
                pins[pin[1]] = {"direction": direction[1] if direction else "INPUT",
                                "use": use[1] if use else "SIGNAL"}
            macros[match[1]] = {"size": (float(size[1]), float(size[2])) if size else None,
                                "class": kind[1] if kind else None, "pins": pins}
    if not layers and not macros:
        raise CheckError("no layers or macros in " + " ".join(paths))
    return {"layers": layers, "macros": macros, "sites": sites}


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def def_section(text, name, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise CheckError(f"DEF has no {name} section")
        return None
    return match[1]


def def_items(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path, sections=("COMPONENTS", "PINS")):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (units and die):
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units[1])
    layout = {"path": path, "scale": scale, "die": tuple(int(value) / scale for value in die.groups())}

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        rows.append({"site": row[1], "x": x / scale, "y": y / scale, "count_x": count_x, "count_y": count_y,
                     "step_x": step_x / scale, "step_y": step_y / scale})
    layout["rows"] = rows

    if "COMPONENTS" in sections:
        components = {}
        for item in def_items(def_section(text, "COMPONENTS")):
            head = re.match(r"-\s+(\S+)\s+(\S+)", item)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
            if not head:
                raise CheckError(f"{path}: unreadable component '{item[:60]}'")
            components[plain(head[1])] = {
                "master": head[2], "status": place[1] if place else "UNPLACED",
                "x": int(place[2]) / scale if place else None, "y": int(place[3]) / scale if place else None,
                "orientation": place[4] if place else None}
        layout["components"] = components

    if "PINS" in sections:
        pins = {}
        for item in def_items(def_section(text, "PINS")):
            name = re.match(r"-\s+(\S+)", item)[1]
            net = re.search(r"\+\s+NET\s+(\S+)", item)
            use = re.search(r"\+\s+USE\s+(\w+)", item)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
            ports = []
            for block in re.split(r"\+\s+PORT\b", item):
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", block)
                rects = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+)?\s+"
                                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
                if not rects:
                    continue
                if not place:
                    raise CheckError(f"{path}: pin {plain(name)} has shapes but no placement")
                x, y = int(place[1]) / scale, int(place[2]) / scale
                flip = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}.get(place[3])
                if not flip:
                    raise CheckError(f"{path}: pin {plain(name)} has orientation {place[3]}, which is not read")
                for layer, *corners in rects:
                    x0, y0, x1, y1 = (int(value) / scale for value in corners)
                    xs = (x + flip[0] * x0, x + flip[0] * x1)
                    ys = (y + flip[1] * y0, y + flip[1] * y1)
                    ports.append({"layer": layer, "box": (min(xs), min(ys), max(xs), max(ys))})
            pins[plain(name)] = {"net": plain(net[1]) if net else plain(name), "use": use[1] if use else "SIGNAL",
                                 "direction": direction[1] if direction else None, "ports": ports}
        layout["pins"] = pins

    if "SPECIALNETS" in sections:
        special, special_vias = {}, {}
        for item in def_items(def_section(text, "SPECIALNETS")):
            name = plain(re.match(r"-\s+(\S+)", item)[1])
            wires = []
            for wire in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)\s+(\d+)((?:\s+\+\s+\w+\s+\w+)*)"
                                    r"\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)", item):
                layer, width = wire[1], int(wire[2]) / scale
                x0, y0 = int(wire[4]) / scale, int(wire[5]) / scale
                x1 = x0 if wire[6] == "*" else int(wire[6]) / scale
                y1 = y0 if wire[7] == "*" else int(wire[7]) / scale
                wires.append({"layer": layer, "width": width, "from": (x0, y0), "to": (x1, y1)})
            vias = []
            for via in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)\s+\d+(?:\s+\+\s+\w+\s+\w+)*"
                                   r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z_]\w*)", item):
                vias.append({"layer": via[1], "at": (int(via[2]) / scale, int(via[3]) / scale), "via": via[4]})
            special[name] = wires
            special_vias[name] = vias
        layout["special"] = special
        layout["special_vias"] = special_vias
        layout["vias"] = read_def_vias(text, scale)

    if "NETS" in sections:
        nets = {}
        for item in def_items(def_section(text, "NETS")):
            name = plain(re.match(r"-\s+(\S+)", item)[1])
            head = item.split("+", 1)[0]
            connections = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            use = re.search(r"\+\s+USE\s+(\w+)", item)
            rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", item)
            nets[name] = {"connections": connections, "use": use[1] if use else "SIGNAL",
                          "rule": rule[1] if rule else None, "routed": bool(re.search(r"\+\s+ROUTED\b", item))}
        layout["nets"] = nets

    if "NONDEFAULTRULES" in sections:
        rules = {}
        body = def_section(text, "NONDEFAULTRULES", required=False)
        for item in def_items(body or ""):
            name = re.match(r"-\s+(\S+)", item)[1]
            layers = {}
            for layer in re.finditer(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+DIAGWIDTH\s+\d+)?(?:\s+SPACING\s+(\d+))?", item):
                layers[layer[1]] = (int(layer[2]) / scale, int(layer[3]) / scale if layer[3] else None)
            rules[name] = {"layers": layers, "hard": "HARDSPACING" in item}
        layout["rules"] = rules if body is not None else None
    return layout


def read_def_vias(text, scale):
    vias = {}
    for item in def_items(def_section(text, "VIAS", required=False) or ""):
        name = re.match(r"-\s+(\S+)", item)[1]
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
        if not layers:
            vias[name] = {"cut": None}
            continue
        numbers = {}
        for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2), ("ORIGIN", 2)):
            match = re.search(rf"\+\s+{key}((?:\s+-?\d+){{{count}}})", item)
            numbers[key] = [int(value) for value in match[1].split()] if match else None
        if not (numbers["CUTSIZE"] and numbers["CUTSPACING"] and numbers["ENCLOSURE"]):
            vias[name] = {"cut": layers[2], "cuts": None}
            continue
        rows, cols = numbers["ROWCOL"] or (1, 1)
        cut_x, cut_y = (value / scale for value in numbers["CUTSIZE"])
        space_x, space_y = (value / scale for value in numbers["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (value / scale for value in numbers["ENCLOSURE"])
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        origin = [value / scale for value in numbers["ORIGIN"]] if numbers["ORIGIN"] else (0.0, 0.0)
        vias[name] = {"cut": layers[2], "cuts": rows * cols, "origin": origin, "array": (width, height),
                      "metal": {layers[1]: (width + 2 * bottom_x, height + 2 * bottom_y),
                                layers[3]: (width + 2 * top_x, height + 2 * top_y)}}
    return vias


def macro_box(component, size):
    width, height = size
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(layout, sites):
    if not layout["rows"]:
        raise CheckError(f"{layout['path']}: no ROW statements, so the core area is unknown")
    boxes = []
    for row in layout["rows"]:
        if row["site"] not in sites:
            raise CheckError(f"no LEF size for site {row['site']}")
        width, height = sites[row["site"]]
        boxes.append((row["x"], row["y"],
                      row["x"] + (row["count_x"] - 1) * row["step_x"] + width,
                      row["y"] + (row["count_y"] - 1) * row["step_y"] + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ------------------------------------------------------------------------------
# Spares and fixes
# ------------------------------------------------------------------------------
SPARE = "spare_*"


def read_fix_list(path):
    """Names that a fix lists as used spares and as retired cells"""
    listed = {"used": set(), "retired": set()}
    if path is None:
        return listed
    for number, line in enumerate(read_text(path, "fix list").splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] not in listed:
            raise CheckError(f"{path}:{number}: '{line.strip()}' is not 'used NAME' or 'retired NAME'")
        state, name = fields
        if name in listed["used"] or name in listed["retired"]:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        if state == "used" and not fnmatch.fnmatchcase(name, SPARE):
            raise CheckError(f"{path}:{number}: {name} is listed as used but is no spare")
        listed[state].add(name)
    return listed

# ------------------------------------------------------------------------------
# design.py  Readers for flow settings, netlists and LEF sizes
# ------------------------------------------------------------------------------
import os
import re


class FlowError(Exception):
    pass


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
def tcl_words(text):
    """Split Tcl text into top-level words, keeping braced groups whole."""
    words, word, depth, index = [], "", 0, 0
    while index < len(text):
        char = text[index]
        if depth == 0 and char == "#" and not word:
            index = text.find("\n", index)
            if index < 0:
                break
            words.append("\n")
            continue
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise FlowError("unbalanced brace in settings")
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif depth == 0 and char.isspace():
            if word:
                words.append(word)
                word = ""
            if char == "\n":
                words.append("\n")
        else:
            word += char
        index += 1
    if depth:
        raise FlowError("unbalanced brace in settings")
    if word:
        words.append(word)
    return words


def tcl_list(text):
    return [word for word in tcl_words(text) if word != "\n"]


def read_settings(path):
    """Read 'set NAME VALUE' lines; any other command is an error."""
    try:
        text = open(path).read()
    except OSError as error:
        raise FlowError(f"cannot read settings {path}: {error}")
    settings, command = {}, []
    for word in tcl_words(text) + ["\n"]:
        if word != "\n":
            command.append(word)
            continue
        if not command:
            continue
        if len(command) != 3 or command[0] != "set":
            raise FlowError(f"{path}: not a plain setting: {' '.join(command)}")
        value = re.sub(r"\$::env\((\w+)\)", lambda match: os.environ.get(match[1], ""), command[2])
        value = re.sub(r"\$(\w+)", lambda match: settings.get(match[1], match[0]), value)
        settings[command[1]] = value
        command = []
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise FlowError(f"setting {name} is missing or not a number")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def verilog_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, top):
    """Ports of the top and its leaf instances, from a flat gate netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise FlowError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise FlowError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        direction, high, low = match[1], match[3], match[4]
        for name in match[5].split(","):
            name = verilog_name(name)
            if high is None:
                ports.append((name, direction))
            else:
                step = -1 if int(high) >= int(low) else 1
                for bit in range(int(high), int(low) + step, step):
                    ports.append((f"{name}[{bit}]", direction))
    instances = []
    pattern = re.compile(r"(?:^|;)\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in pattern.finditer(body):
        if match[1] in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances.append((verilog_name(match[2]), match[1]))
    if not ports:
        raise FlowError(f"{path}: module {top} has no ports")
    return ports, instances


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise FlowError(f"cannot read LEF {path}: {error}")
        current = None
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[current] = (float(words[1]), float(words[3]))
            elif current and words[:2] == ["END", current]:
                current = None
    if not sizes:
        raise FlowError("no cell sizes found in " + " ".join(paths))
    return sizes


def snap_up(value, step):
    return round(-(-round(value / step, 6) // 1) * step, 4)


def snap(value, step):
    return round(round(value / step) * step, 4)


if __name__ == "__main__":
    import sys
    try:
        print(read_settings(sys.argv[1])[sys.argv[2]])
    except (FlowError, IndexError, KeyError) as error:
        print(f"design.py: {error!r}", file=sys.stderr)
        sys.exit(1)

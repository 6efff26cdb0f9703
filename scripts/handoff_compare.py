#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys

# LIBERTY READER
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def read_liberty(path):
    with open(path) as liberty:
        tokens = [token for token in TOKEN.findall(liberty.read()) if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = unquote(" ".join(tokens[position + 2:end]))
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [unquote(word) for word in tokens[position + 2:end] if word != ","]
            after = tokens[end + 1]
            if after == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].complex.setdefault(name, []).append(arguments)
                position = end + 2 if after == ";" else end + 1
        else:
            raise SystemExit("liberty: unexpected %r after %r in %s" % (following, name, path))
    if len(stack) != 1:
        raise SystemExit("liberty: %s ends inside a group" % path)
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


def table(group, templates):
    values = []
    for row in group.complex["values"][0]:
        values.append(numbers(row))
    template = templates.get(group.arguments[0], {}) if group.arguments else {}
    indexes = {}
    for key in ("index_1", "index_2"):
        if key in group.complex:
            indexes[key] = numbers(group.complex[key][0][0])
        elif key in template:
            indexes[key] = template[key]
    variables = [template.get("variable_1"), template.get("variable_2")]
    return variables, indexes, values


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def lookup(group, templates, slew, load):
    # Tables are read at zero slew on every transition axis and at the port's load.
    variables, indexes, values = table(group, templates)
    points = [load if variable == "total_output_net_capacitance" else slew for variable in variables]
    if len(values) == 1:
        return interpolate(indexes["index_1"], values[0], points[0])
    column = [interpolate(indexes["index_2"], row, points[1]) for row in values]
    return interpolate(indexes["index_1"], column, points[0])


def liberty_ports(path, load):
    library = read_liberty(path)
    templates = {}
    for template in library.children("lu_table_template"):
        entry = {key: value for key, value in template.attributes.items()}
        for key in ("index_1", "index_2"):
            if key in template.complex:
                entry[key] = numbers(template.complex[key][0][0])
        templates[template.arguments[0]] = entry
    cells = library.children("cell")
    if len(cells) != 1:
        raise SystemExit("liberty: %s has %d cells, expected one" % (path, len(cells)))
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    figures = {}
    for pin in pins:
        name = pin.arguments[0]
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                value = max(lookup(group, templates, 0.0, load)
                            for group in timing.groups if group.kind in ("rise_constraint", "fall_constraint"))
            elif kind == "rising_edge":
                # The early arcs are the ones with an sdf_cond. The timer counts the pin's own
                # capacitance into the load, as the tables' first index does.
                early = "sdf_cond" in timing.attributes
                check = "clock_to_output_min" if early else "clock_to_output_max"
                pick = min if early else max
                total = load + float(pin.attributes.get("capacitance", 0.0))
                value = pick(lookup(group, templates, 0.0, total)
                             for group in timing.groups if group.kind in ("cell_rise", "cell_fall"))
            else:
                continue
            figures[(name, check, clock)] = value
    return figures, cells[0].attributes.get("area")


def compare_liberty(arguments):
    lines = []
    worst_all = 0.0
    for pair in arguments.corner:
        tag, liberty_path, block_path = pair.split(":")
        figures, area = liberty_ports(liberty_path, arguments.load)
        worst = {}
        count = 0
        missing = []
        exceptions = []
        with open(block_path) as block:
            for row in csv.DictReader(block, delimiter="\t"):
                if row["kind"] == "unconstrained":
                    continue
                if row["kind"] == "path_delay":
                    exceptions.append("%s %s" % (row["port"], row["check"]))
                    continue
                key = (row["port"], row["check"], row["clock"])
                if key not in figures:
                    missing.append("%s %s %s" % key)
                    continue
                # The model leaves the clock uncertainty to the user's constraints.
                own = float(row["value_ps"]) - float(row["uncertainty_ps"])
                difference = figures[key] - own
                count += 1
                if row["check"] not in worst or abs(difference) > abs(worst[row["check"]][0]):
                    worst[row["check"]] = (difference, row["port"], figures[key], own)
        lines.append("%s: %s, area %s um2, %d port figures compared" % (tag, liberty_path, area, count))
        if not count:
            lines.append("  FAIL: no port figure was compared")
        for check in ("setup", "hold", "clock_to_output_max", "clock_to_output_min"):
            if check in worst:
                difference, port, model, own = worst[check]
                lines.append("  %-20s largest difference %+8.2f ps at %s (model %.2f, block %.2f)"
                             % (check, difference, port, model, own))
                worst_all = max(worst_all, abs(difference))
            else:
                lines.append("  %-20s no figure" % check)
        if exceptions:
            lines.append("  under set_max_delay, not compared: %d (%s)" % (len(exceptions), ", ".join(exceptions[:6])))
        if missing:
            lines.append("  FAIL: %d block figures have no arc in the model: %s" % (len(missing), ", ".join(missing[:6])))
    lines.append("largest difference over all corners: %.2f ps (limit %.2f ps)" % (worst_all, arguments.limit))
    failed = any("FAIL" in line for line in lines) or worst_all > arguments.limit
    lines.append("LIBERTY CHECK %s" % ("FAILED" if failed else "PASSED"))
    return lines, failed


# PINS
def lef_pins(path):
    pins = {}
    size = None
    name = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and name and not in_obstruction:
                pins[name].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
    return size, pins


def transform(box, origin, orientation):
    x1, y1, x2, y2 = box
    ox, oy = origin
    flips = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "E": lambda x, y: (y, -x),
        "W": lambda x, y: (-y, x),
        "FE": lambda x, y: (y, x),
        "FW": lambda x, y: (-y, -x),
    }[orientation]
    ax, ay = flips(x1, y1)
    bx, by = flips(x2, y2)
    return (min(ax, bx) + ox, min(ay, by) + oy, max(ax, bx) + ox, max(ay, by) + oy)


def def_pins(path):
    units = None
    die = None
    pins = {}
    record = ""
    in_pins = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(word) for word in re.findall(r"-?\d+", line)]
                die = values
            elif line.startswith("PINS"):
                in_pins = True
                continue
            if not in_pins:
                continue
            if line.startswith("END PINS"):
                break
            record += " " + line.strip()
            if not record.rstrip().endswith(";"):
                continue
            text = record
            record = ""
            name = text.split()[1].replace("\\", "")
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            shapes = re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if not placed or not shapes:
                raise SystemExit("pins: %s has no placed shape in %s" % (name, path))
            origin = (int(placed.group(1)), int(placed.group(2)))
            pins[name] = []
            for layer, x1, y1, x2, y2 in shapes:
                box = transform((int(x1), int(y1), int(x2), int(y2)), origin, placed.group(3))
                pins[name].append((layer, tuple(round(value / units, 3) for value in box)))
    if units is None or die is None:
        raise SystemExit("pins: no UNITS or DIEAREA in %s" % path)
    return (round(die[2] / units, 3), round(die[3] / units, 3)), pins


def edge(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    if x1 <= 0:
        return "west"
    if x2 >= width:
        return "east"
    if y1 <= 0:
        return "south"
    if y2 >= height:
        return "north"
    return "top"


def compare_pins(arguments):
    lef_size, from_lef = lef_pins(arguments.lef)
    def_size, from_def = def_pins(arguments.def_file)
    lines = []
    faults = []
    if lef_size != def_size:
        faults.append("outline: LEF %s, DEF %s" % (lef_size, def_size))
    for name in sorted(set(from_lef) | set(from_def)):
        if name not in from_def:
            faults.append("%s: in the LEF only" % name)
        elif name not in from_lef:
            faults.append("%s: in the DEF only" % name)
        elif sorted(from_lef[name]) != sorted(from_def[name]):
            faults.append("%s: LEF %s, DEF %s" % (name, sorted(from_lef[name]), sorted(from_def[name])))
    counts = {}
    for name, shapes in from_def.items():
        for layer, box in shapes[:1]:
            key = (edge(box, def_size), layer)
            counts[key] = counts.get(key, 0) + 1
    lines.append("outline %.3f x %.3f um, %d pins in the DEF, %d in the LEF"
                 % (def_size[0], def_size[1], len(from_def), len(from_lef)))
    for (side, layer), count in sorted(counts.items()):
        lines.append("  %-6s %-3s %4d pins" % (side, layer, count))
    with open(arguments.lef) as lef:
        text = lef.read()
    obstruction = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", text, re.S)
    covered = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    wanted = set(arguments.covered.split())
    if not wanted <= covered:
        faults.append("obstructions miss layers %s" % " ".join(sorted(wanted - covered)))
    lines.append("obstructions on %s" % " ".join(sorted(covered)))
    for fault in faults[:40]:
        lines.append("  FAIL: " + fault)
    lines.append("PIN CHECK %s (%d differences)" % ("FAILED" if faults else "PASSED", len(faults)))
    return lines, bool(faults)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--corner", action="append", required=True, help="TAG:MODEL.lib:PORTS.tsv")
    liberty.add_argument("--load", type=float, required=True, help="output load of the constraints, fF")
    liberty.add_argument("--limit", type=float, required=True, help="largest difference allowed, ps")
    pins = commands.add_parser("pins")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--covered", required=True, help="layers that the obstructions must cover")
    for command in (liberty, pins):
        command.add_argument("--report", required=True)
    arguments = parser.parse_args()

    if arguments.command == "liberty":
        lines, failed = compare_liberty(arguments)
    else:
        lines, failed = compare_pins(arguments)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

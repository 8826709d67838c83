#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys

# the model's clock-to-output arcs came up to 0.5% from the same layout's own timing at every corner (22 ps on
# ser_data[63] at the slow one), so a figure may be off by 1%, or by 5 ps where that is more
TOLERANCE_SHARE = 0.01
TOLERANCE_NS = 0.005
SIZE_TOLERANCE_UM = 0.001

LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<group>\w+)\s*\((?P<arguments>[^)]*)\)\s*(?P<opening>\{|;)
    | (?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*;
    | (?P<closing>\})
    )""", re.X | re.S)


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments.strip().strip('"')

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("", "")
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group("closing"):
            if len(stack) == 1:
                raise CheckError(f"{path}: closing brace without a group")
            stack.pop()
        elif match.group("key"):
            stack[-1].attributes[match.group("key")] = match.group("value").strip('"')
        elif match.group("opening") == "{":
            group = Group(match.group("group"), match.group("arguments"))
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attributes[match.group("group")] = match.group("arguments")
    if text[position:].strip() or len(stack) != 1:
        raise CheckError(f"{path}: unreadable from character {position}")
    libraries = root.children("library")
    if len(libraries) != 1 or len(libraries[0].children("cell")) != 1:
        raise CheckError(f"{path}: not one library with one cell")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def liberty_pins(library):
    widths = {}
    for kind in library.children("type"):
        low, high = sorted((int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])))
        widths[kind.name()] = (low, high)
    cell = library.children("cell")[0]
    pins = {}
    groups = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = pin.attributes.get("direction", "")
        groups[pin.name()] = pin
    for bus in cell.children("bus"):
        low, high = widths[bus.attributes["bus_type"]]
        for bit in range(low, high + 1):
            pins[f"{bus.name()}[{bit}]"] = bus.attributes.get("direction", "")
        for pin in bus.children("pin"):
            groups[pin.name()] = pin
    return cell, pins, groups


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def table_value(library, table, point):
    template = next((group for group in library.children("lu_table_template")
                     if group.name() == table.name()), None)
    if template is None:
        raise CheckError(f"no lu_table_template {table.name()}")
    variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
    axes = [numbers(table.attributes.get(f"index_{number}", template.attributes[f"index_{number}"]))
            for number in range(1, len(variables) + 1)]
    values = numbers(table.attributes["values"])
    if len(variables) == 1:
        return interpolate(axes[0], values, point[variables[0]])
    rows = [values[row * len(axes[1]):(row + 1) * len(axes[1])] for row in range(len(axes[0]))]
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


# the model's early arcs are the ones with an sdf_cond
def model_figure(library, pin, clock, figure, load):
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load}
    kinds = {"setup": ("setup_rising", False, ("rise_constraint", "fall_constraint"), max),
             "hold": ("hold_rising", False, ("rise_constraint", "fall_constraint"), max),
             "clock_to_output_max": ("rising_edge", False, ("cell_rise", "cell_fall"), max),
             "clock_to_output_min": ("rising_edge", True, ("cell_rise", "cell_fall"), min)}
    timing_type, early, tables, pick = kinds[figure]
    found = []
    for timing in pin.children("timing"):
        if (timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != timing_type
                or ("sdf_cond" in timing.attributes) != early):
            continue
        found += [table_value(library, table, point) for table in timing.groups if table.kind in tables]
    if not found and figure == "clock_to_output_min":
        return model_figure(library, pin, clock, "clock_to_output_max", load)
    if not found:
        raise CheckError(f"no {timing_type} arc from {clock}")
    return pick(found)


def lef_macro(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "", "shapes": set()}
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin]["shapes"].add((layer, *(round(float(value), 3) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if size is None:
        raise CheckError(f"{path}: no SIZE")
    return size, pins


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def transform(orientation, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def def_pins(path):
    die = None
    dbu = None
    statements = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[:1] == ["PINS"]:
                statement = []
                for line in handle:
                    words = line.split()
                    if words[:2] == ["END", "PINS"]:
                        break
                    statement += words
                    if statement and statement[-1] == ";":
                        statements.append(statement)
                        statement = []
                break
    if dbu is None or die is None or len(die) != 4:
        raise CheckError(f"{path}: no UNITS or DIEAREA of two corners")
    pins = {}
    for statement in statements:
        name = unescape(statement[1])
        entry = pins.setdefault(name, {"direction": "", "shapes": set()})
        ports = [[]]
        index = 2
        while index < len(statement):
            word = statement[index]
            if word == "DIRECTION":
                entry["direction"] = statement[index + 1]
            elif word == "PORT":
                ports.append([])
            elif word == "LAYER":
                ports[-1].append(("layer", statement[index + 1], *(int(statement[index + offset])
                                                                  for offset in (3, 4, 7, 8))))
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1].append(("place", int(statement[index + 2]), int(statement[index + 3]),
                                  statement[index + 5]))
            index += 1
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if not places:
                continue
            _, x, y, orientation = places[0]
            for _, layer, x0, y0, x1, y1 in (item for item in port if item[0] == "layer"):
                corners = [transform(orientation, *point) for point in ((x0, y0), (x1, y1))]
                xs = sorted(x + u for u, _ in corners)
                ys = sorted(y + v for _, v in corners)
                entry["shapes"].add((layer, round(xs[0] / dbu, 3), round(ys[0] / dbu, 3),
                                     round(xs[1] / dbu, 3), round(ys[1] / dbu, 3)))
    size = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    return size, pins


def netlist_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
    if not start:
        raise CheckError(f"{path}: no module {module}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    end = text.find("endmodule", start.end())
    for match in declaration.finditer(text, start.end(), end):
        direction, high, low, names = match.groups()
        for name in (unescape(word.strip()) for word in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"{path}: module {module} has no ports")
    return ports


def compare_sets(label, expected, found, faults):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing:
        faults.append(f"{label}: {len(missing)} missing, first {', '.join(missing[:4])}")
    if extra:
        faults.append(f"{label}: {len(extra)} not expected, first {', '.join(extra[:4])}")


def check_abstract(lef, layout, faults):
    lef_size, lef_pins = lef_macro(lef)
    def_size, layout_pins = def_pins(layout)
    if any(abs(a - b) > SIZE_TOLERANCE_UM for a, b in zip(lef_size, def_size)):
        faults.append(f"{lef}: size {lef_size[0]} by {lef_size[1]} um, die {def_size[0]} by {def_size[1]} um")
    compare_sets(f"{lef}: pins against {layout}", layout_pins, lef_pins, faults)
    differing = [name for name in sorted(set(lef_pins) & set(layout_pins))
                 if lef_pins[name] != layout_pins[name]]
    if differing:
        faults.append(f"{lef}: {len(differing)} pins differ in direction or shapes from {layout}, "
                      f"first {', '.join(differing[:4])}")
    print(f"views: {lef}, {lef_size[0]} by {lef_size[1]} um, {len(lef_pins)} pins with "
          f"{sum(len(pin['shapes']) for pin in lef_pins.values())} shapes, against {layout}")


def check_liberty_pins(path, library, ports, faults):
    cell, pins, _ = liberty_pins(library)
    supplies = {group.name() for group in cell.children("pg_pin")}
    signal_ports = {name: direction for name, direction in ports.items() if name not in supplies}
    compare_sets(f"{path}: pins against the netlist", signal_ports, pins, faults)
    differing = [name for name in sorted(set(pins) & set(signal_ports)) if pins[name] != signal_ports[name]]
    if differing:
        faults.append(f"{path}: {len(differing)} pins differ in direction from the netlist, "
                      f"first {', '.join(differing[:4])}")
    return len(pins)


def check_timing(path, library, report, corner, faults):
    _, _, groups = liberty_pins(library)
    with open(report) as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t")]
    rows = [row for row in rows if row["corner"] == corner]
    if not rows:
        faults.append(f"{report}: no port figures at {corner}")
        return 0, 0.0
    worst = 0.0
    for row in rows:
        pin = groups.get(row["port"])
        if pin is None:
            faults.append(f"{path}: no pin {row['port']}")
            continue
        load = float(row["load_pf"]) if row["load_pf"] else 0.0
        try:
            model = model_figure(library, pin, row["clock"], row["figure"], load)
        except CheckError as error:
            faults.append(f"{path}: {row['port']}: {error}")
            continue
        timed = float(row["value_ns"])
        worst = max(worst, abs(model - timed))
        if abs(model - timed) > max(TOLERANCE_NS, TOLERANCE_SHARE * abs(timed)):
            faults.append(f"{path}: {row['port']} {row['figure']} {model:.4f} ns, timed {timed:.4f} ns")
    return len(rows), worst


def main():
    parser = argparse.ArgumentParser(description="a block's abstract and timing models against its layout")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--timing", action="append", default=[], metavar="CORNER=TSV")
    arguments = parser.parse_args()

    faults = []
    reports = dict(pair.split("=", 1) for pair in arguments.timing)
    try:
        check_abstract(arguments.lef, arguments.layout, faults)
        ports = netlist_ports(arguments.netlist, arguments.module)
        for pair in arguments.liberty:
            corner, path = pair.split("=", 1)
            library = read_liberty(path)
            count = check_liberty_pins(path, library, ports, faults)
            if corner not in reports:
                faults.append(f"{path}: no port timing given for {corner}")
                continue
            figures, worst = check_timing(path, library, reports[corner], corner, faults)
            print(f"views: {path}, {count} pins, {figures} port figures within {worst * 1000:.1f} ps of "
                  f"{reports[corner]}")
    except (OSError, KeyError, ValueError, CheckError) as error:
        print(f"views: FAIL, {error}")
        return 1

    for fault in faults:
        print(f"views: FAIL, {fault}")
    if faults:
        return 1
    print(f"views: ok, {len(arguments.liberty)} timing models and the abstract agree with the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())

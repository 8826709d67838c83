#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PLACE_PIN = re.compile(r"^place_pin -pin_name \{([^}]+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                       r"-pin_size \{(\S+) (\S+)\}\s*$")
# pin groups: a port bit is grouped by the first pattern that it matches, else by its port name
GROUPS = [
    (r"^mx_(valid|ready)\[(\d+)\]$", lambda found: f"matrix region {int(found[2])}"),
    (r"^mx_hit\[(\d+)\]$", lambda found: f"matrix region {int(found[1]) // 24}"),
    (r"^scan_(in|out)\[(\d+)\]$",
     lambda found: f"scan chains {int(found[2]) // 16 * 16} to {int(found[2]) // 16 * 16 + 15}"),
]
EDGES = ["north", "south", "west", "east"]
# a pin's centre lies on its edge, give or take half its depth
EDGE_TOLERANCE = 2.0


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name in ("die_size", "core_margin"):
        found = re.search(rf"^set {name} \{{(\S+) (\S+)\}}", text, re.M)
        if not found:
            raise ValueError(f"{path} sets no {name}")
        values[name] = (float(found[1]), float(found[2]))
    return values


def read_pins(path):
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            found = PLACE_PIN.match(line)
            if not found:
                raise ValueError(f"{path}:{number}: not a place_pin line: {line.strip()[:60]}")
            name, layer, x, y, width, height = found.groups()
            pins.append((name, layer, float(x), float(y), float(width), float(height)))
    if not pins:
        raise ValueError(f"{path} places no pins")
    return pins


def group_of(name):
    for pattern, label in GROUPS:
        found = re.match(pattern, name)
        if found:
            return label(found)
    return re.sub(r"\[\d+\]$", "", name)


def compact(names):
    bits = defaultdict(list)
    for name in names:
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        if found:
            bits[found[1]].append(int(found[2]))
        else:
            bits[name] = None
    parts = []
    for base in sorted(bits):
        if bits[base] is None:
            parts.append(base)
            continue
        runs = []
        for bit in sorted(bits[base]):
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        spans = ",".join(str(low) if low == high else f"{high}:{low}" for low, high in reversed(runs))
        parts.append(f"{base}[{spans}]")
    return ", ".join(parts)


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="outline and pin map of the top by edge, as reStructuredText")
    parser.add_argument("--pins", default="flow/pin_places_hcl_top.tcl")
    parser.add_argument("--settings", default="flow/settings_hcl_top.tcl")
    parser.add_argument("--output", default="doc/generated/pin_map.rst")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        pins = read_pins(arguments.pins)
    except (OSError, ValueError) as error:
        print(f"pin_map: FAIL, {error}")
        return 1

    width, height = settings["die_size"]
    margin_x, margin_y = settings["core_margin"]
    groups = defaultdict(list)
    off_edge = []
    for name, layer, x, y, pin_width, pin_height in pins:
        distances = {"north": height - y, "south": y, "west": x, "east": width - x}
        edge = min(distances, key=distances.get)
        if abs(distances[edge]) > EDGE_TOLERANCE:
            off_edge.append(name)
            continue
        along = x if edge in ("north", "south") else y
        size = f"{pin_width:g} x {pin_height:g}"
        groups[(edge, group_of(name))].append((name, layer, along, size))
    if off_edge:
        print(f"pin_map: FAIL, {len(off_edge)} pins off the die edge, first {', '.join(off_edge[:5])}")
        return 1

    rows = []
    counts = defaultdict(int)
    for (edge, group), members in sorted(groups.items(),
                                         key=lambda item: (EDGES.index(item[0][0]), min(m[2] for m in item[1]))):
        places = [member[2] for member in members]
        counts[edge] += len(members)
        rows.append([edge, group, compact(member[0] for member in members), str(len(members)),
                     ", ".join(sorted({member[1] for member in members})),
                     ", ".join(sorted({member[3] for member in members})),
                     f"{min(places):.2f} to {max(places):.2f}"])

    outline = [
        ["die", f"{width:.2f} by {height:.2f} um, {width / height:.2f} to 1"],
        ["core", f"die less {margin_x:.2f} um left and right, {margin_y:.2f} um top and bottom"],
        ["pins", ", ".join(f"{counts[edge]} {edge}" for edge in EDGES) + f", {len(pins)} in all"],
    ]
    text = [f".. generated by scripts/pin_map.py from {arguments.pins} and {arguments.settings}; do not edit", ""]
    text += table(["Outline", "Value"], outline)
    text += ["", "Pin places run along x on the north and south edges and along y on the west and east edges,",
             "in um from the die's lower left corner, at the pin centres.", ""]
    text += table(["Edge", "Group", "Pins", "Count", "Layer", "Pin (um)", "Place (um)"], rows)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"pin_map: {len(pins)} pins in {len(rows)} groups written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

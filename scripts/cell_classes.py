#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

from design_files import ReadError, read_def, read_netlist

# classes in order, first match wins: (class, instance name pattern, master pattern)
MACROS = "macros"
FILLER = "filler"
DECAP = "decap"
KEPT = "from synthesis"
UNCLASSIFIED = "unclassified"
CLASSES = [
    (MACROS, None, r"^(?!sg13g2_)"),
    (FILLER, None, r"^sg13g2_fill_"),
    (DECAP, None, r"^sg13g2_decap_"),
    ("antenna diodes", r"^ANTENNA_", r"^sg13g2_antennanp$"),
    ("spares", r"^spare_\d+_", None),
    (KEPT, None, None),
    # hold repair also turns port buffers into delay cells, and those count here
    ("hold delay cells", r"^hold\d+$", r"^sg13g2_dlygate"),
    ("port buffers", r"^(input\d+|output\d+|port_buffer_)", None),
    ("clock tree", r"^(clkbuf_|clknet_)", None),
    ("tie cells", None, r"^sg13g2_tie(lo|hi)$"),
    ("repeaters and rebuffers", r"^(rebuffer|load_slew|split|wire|fanout|max_cap|max_length)\d+$", None),
    ("logic remapped by repair", r"^remap\d+$", None),
]
APART = (FILLER, DECAP, MACROS)


def classify(name, master, synthesized):
    for label, name_pattern, master_pattern in CLASSES:
        if label == KEPT:
            if name in synthesized:
                return label
            continue
        if name_pattern and re.search(name_pattern, name):
            return label
        if master_pattern and re.search(master_pattern, master):
            return label
    return UNCLASSIFIED


def main():
    parser = argparse.ArgumentParser(description="cells of layouts by class, against the synthesized netlist")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("layouts", nargs="+", help="DEF files, one column each")
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist)
        layouts = [read_def(path) for path in arguments.layouts]
    except (OSError, ReadError) as error:
        print(f"cell_classes: FAIL, {error}")
        return 1
    for path, layout in zip(arguments.layouts, layouts):
        if layout.design != netlist.module:
            print(f"cell_classes: FAIL, {path} holds {layout.design}, the netlist {netlist.module}")
            return 1

    synthesized = {instance.name: instance.master for instance in netlist.instances}
    synthesized_macros = sum(1 for master in synthesized.values() if classify("", master, {}) == MACROS)
    columns = [Counter({KEPT: len(synthesized) - synthesized_macros, MACROS: synthesized_macros})]
    changed = []
    for layout in layouts:
        counts = Counter()
        masters_changed = 0
        for component in layout.components:
            label = classify(component.name, component.master, synthesized)
            counts[label] += 1
            if label == KEPT and synthesized[component.name] != component.master:
                masters_changed += 1
        columns.append(counts)
        changed.append(masters_changed)

    names = ["synthesis"] + [os.path.splitext(os.path.basename(path))[0] for path in arguments.layouts]
    labels = [label for label, _, _ in CLASSES if label not in APART] + [UNCLASSIFIED]
    rows = [(label, [counts[label] for counts in columns]) for label in labels]
    rows.append(("total cells", [sum(counts[label] for label in labels) for counts in columns]))
    rows += [(label, [counts[label] for counts in columns]) for label in APART]

    header = ["Class"] + names
    text = [[label] + [f"{value:,}" for value in values] for label, values in rows]
    widths = [max(len(row[column]) for row in [header] + text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(widths[0]) if column == 0 else cell.rjust(widths[column])
                         for column, cell in enumerate(row)).rstrip()

    print(rule)
    print(line(header))
    print(rule)
    for row in text:
        print(line(row))
    print(rule)
    print()
    kept_total = len(synthesized) - synthesized_macros
    for name, counts, masters_changed in zip(names[1:], columns[1:], changed):
        print(f"{name}: {counts[KEPT]:,} of {kept_total:,} synthesized cells kept "
              f"({masters_changed:,} of them with another master), {kept_total - counts[KEPT]:,} removed or renamed")
    unclassified = [counts[UNCLASSIFIED] for counts in columns[1:]]
    if any(unclassified):
        print(f"cell_classes: up to {max(unclassified):,} cells in no class, named in no pattern above")
    return 0


if __name__ == "__main__":
    sys.exit(main())

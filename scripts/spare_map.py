#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

from design_files import ReadError, read_def, read_lef

SPARE = re.compile(r"^(spare_(\d+))_[a-z]+\d(_tie)?$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antennanp|tie)")
# spare flops hang on the core clock, so their clock pin is the one input that is not tied
CLOCK_PINS = {"CLK"}


def default_lefs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise ReadError("PDK_ROOT is not set, so the kit's LEF files cannot be found")
    return [f"{root}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
            f"{root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]


def centre(component, macro, dbu):
    width, height = macro.width, macro.height
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x / dbu + width / 2, component.y / dbu + height / 2


def map_level(path, macros):
    layout = read_def(path, with_nets=True)
    masters = {component.name: component.master for component in layout.components}
    unknown = sorted({master for master in masters.values()} - set(macros))
    if unknown:
        raise ReadError(f"{path}: masters in no LEF given: {', '.join(unknown)}")

    places = {}
    groups = defaultdict(list)
    logic = []
    for component in layout.components:
        macro = macros[component.master]
        place = centre(component, macro, layout.dbu)
        found = SPARE.match(component.name)
        if found:
            groups[int(found.group(2))].append(component.name)
            places[component.name] = place
        elif macro.kind != "BLOCK" and not NOT_LOGIC.match(component.master):
            logic.append((component.name, place))
    if not groups:
        raise ReadError(f"{path}: no spare groups")

    tie_nets = defaultdict(list)
    untied = []
    for net, connections in layout.nets.items():
        if not any(TIE.match(masters.get(instance, "")) for instance, _ in connections):
            continue
        for instance, pin in connections:
            if instance in places:
                tie_nets[instance].append(f"{pin}={net}")
    for members in groups.values():
        for instance in members:
            pins = macros[masters[instance]].directions
            tied = {entry.split("=")[0] for entry in tie_nets[instance]}
            for pin, direction in pins.items():
                if direction == "INPUT" and pin not in CLOCK_PINS and pin not in tied:
                    untied.append(f"{instance}/{pin}")

    # a group's centre is that of its spare cells, without their tie cells, as the flow's spare list has it
    centres = {}
    for number, members in groups.items():
        cells = [name for name in members if not SPARE.match(name).group(3)]
        xs = [places[name][0] for name in cells]
        ys = [places[name][1] for name in cells]
        centres[number] = (sum(xs) / len(xs), sum(ys) / len(ys))

    # pitch as the widest gap from a group to its nearest neighbour, along x or y
    pitch = 0.0
    for number, (x, y) in centres.items():
        nearest = min((max(abs(u - x), abs(v - y)) for other, (u, v) in centres.items() if other != number),
                      default=0.0)
        pitch = max(pitch, nearest)
    farthest = (0.0, "")
    points = list(centres.values())
    for name, (x, y) in logic:
        nearest = min(math.hypot(u - x, v - y) for u, v in points)
        if nearest > farthest[0]:
            farthest = (nearest, name)

    rows = []
    for number in sorted(groups):
        for instance in sorted(groups[number]):
            x, y = places[instance]
            rows.append([f"spare_{number}", layout.design, instance, masters[instance], f"{x:.2f}", f"{y:.2f}",
                         " ".join(sorted(tie_nets[instance]))])
    sizes = sorted({(sum(1 for name in members if not SPARE.match(name).group(3)),
                     sum(1 for name in members if SPARE.match(name).group(3))) for members in groups.values()})
    summary = {
        "level": layout.design,
        "groups": len(groups),
        "sizes": sizes,
        "pitch": pitch,
        "farthest": farthest,
        "logic": len(logic),
        "untied": untied,
    }
    return rows, summary


def main():
    parser = argparse.ArgumentParser(description="spare-cell map of final layouts, as CSV, with a summary")
    parser.add_argument("output", help="CSV file to write")
    parser.add_argument("layouts", nargs="+", help="final DEF of each level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro beyond the kit's cells and SRAM")
    arguments = parser.parse_args()

    try:
        macros = {}
        for path in default_lefs() + arguments.lef:
            macros.update(read_lef(path))
        results = [map_level(path, macros) for path in arguments.layouts]
    except (OSError, ReadError) as error:
        print(f"spare_map: FAIL, {error}")
        return 1

    with open(arguments.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "level", "instance", "master", "x_um", "y_um", "tie_nets"])
        for rows, _ in results:
            writer.writerows(rows)

    status = 0
    for path, (rows, summary) in zip(arguments.layouts, results):
        distance, name = summary["farthest"]
        sizes = " or ".join(f"{cells} spare cells and {ties} tie cells" for cells, ties in summary["sizes"])
        print(f"{summary['level']}: {path}")
        print(f"{summary['level']}: {summary['groups']} groups of {sizes}, {len(rows)} cells in all")
        print(f"{summary['level']}: grid pitch {summary['pitch']:.1f} um, widest gap from a group to its nearest")
        print(f"{summary['level']}: farthest of {summary['logic']:,} logic cells {distance:.1f} um from a group "
              f"({name})")
        if summary["untied"]:
            status = 1
            print(f"{summary['level']}: FAIL, {len(summary['untied'])} spare inputs on no tie net, first "
                  f"{', '.join(summary['untied'][:5])}")
        else:
            print(f"{summary['level']}: every spare input but the flops' clock is on a tie net")
    print(f"spare_map: {sum(len(rows) for rows, _ in results)} rows written to {arguments.output}")
    return status


if __name__ == "__main__":
    sys.exit(main())

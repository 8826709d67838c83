import argparse
import json
import os
import sys

import klayout.db as db

# drawn, filler and slit datatypes of each metal, with the kit's rule names for its global window
LAYERS = [
    ("Metal1", 8, "M1_j", "M1_k"),
    ("Metal2", 10, "Mn_j", "Mn_k"),
    ("Metal3", 30, "Mn_j", "Mn_k"),
    ("Metal4", 50, "Mn_j", "Mn_k"),
    ("Metal5", 67, "Mn_j", "Mn_k"),
    ("TopMetal1", 126, "TM1_c", "TM1_d"),
    ("TopMetal2", 134, "TM2_c", "TM2_d"),
]
DRAWN = 0
FILLER = 22
SLIT = 24
BOUNDARY = (189, 0)
TILE_UM = 400.0


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def kit_limits():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks",
                        "sg13g2_tech_default.json")
    with open(path) as handle:
        return json.load(handle)["drc_rules"]


def layer_area(layout, top, number, threads):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    for name, datatype in (("drawn", DRAWN), ("filler", FILLER), ("slit", SLIT)):
        index = layout.find_layer(number, datatype)
        if index is None:
            index = layout.layer(number, datatype)
        processor.input(name, layout, top.cell_index(), index)
    result = Sum()
    processor.output("area", result)
    # units are database units squared, summed over tiles clipped to their own box
    processor.queue("_output(area, (((drawn + filler).merged - slit) & _tile).area)")
    processor.execute("metal density")
    return result.total * layout.dbu * layout.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        print(f"metal density: FAIL, {arguments.gds} is missing")
        return 1
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"metal density: FAIL, {arguments.gds} has {len(tops)} top cells")
        return 1
    top = tops[0]

    boundary = layout.find_layer(*BOUNDARY)
    if boundary is not None and not top.dbbox_per_layer(boundary).empty():
        chip = top.dbbox_per_layer(boundary)
    else:
        chip = top.dbbox()
    chip_area = chip.area()
    if chip_area <= 0:
        print(f"metal density: FAIL, {arguments.gds} is empty")
        return 1

    limits = kit_limits()
    lines = []
    failures = 0
    for name, number, low_rule, high_rule in LAYERS:
        density = layer_area(layout, top, number, arguments.threads) / chip_area
        low = limits[low_rule]
        high = limits[high_rule]
        verdict = "ok" if low <= density <= high else "FAIL"
        failures += verdict != "ok"
        lines.append(f"{verdict:4} {name:10} {100 * density:5.1f}%  window {100 * low:.0f}% to {100 * high:.0f}%")

    lines.append(f"metal density: {top.name}, {chip.width():.2f} by {chip.height():.2f} um, "
                 f"{failures} layers outside the kit's global window")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

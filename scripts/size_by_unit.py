#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from design_files import ReadError, read_liberty, read_netlist

# instance paths by unit, first match wins
REGION = r"^g_region\[\d+\]\.u_region\."
UNITS = {
    "hcl_part": [
        ("window and label table", REGION + r"(u_window\.|result_own\[)"),
        ("compares", REGION + r"(u_neighbor\.|result_(before|after|pair))"),
        ("merge queues", REGION + r"(u_queue\.|kept_(valid|label|before)(\[|\$))"),
        ("ring control and release", REGION + r"(u_ring\.|ring_count\[|write_(valid|record))"),
        ("pipeline", REGION + r"|^(west|east)_room\$"),
        ("output arbiter", r"^u_output\."),
        ("ring station", r"^u_registers\."),
        ("BIST bus and compare", r"^(u_bist_compare\.|sram_bist_|expect_|check|hold\$|clear\$|bist_idle\$)"),
    ],
    "hcl_top": [
        ("edge copies", r"^g_border\[\d+\]\.u_compare\.u_(west|east)_copy\."),
        ("border compares and queues", r"^g_border\[\d+\]\."),
        ("event builder", r"^u_event_builder\."),
        ("FIFO control", r"^u_output_fifo\."),
        ("ring stations", r"^u_(west|east)_registers\."),
        ("BIST", r"^(u_bist\.|g_bist_stage\[\d+\]\.|u_bist_stage_fifo\.)"),
    ],
}
OTHER = "other"
# a larger share means that the unit table no longer fits the RTL's instance names
OTHER_LIMIT_PCT = 2.0
# synthesis names the cells it makes from logic _<number>_, with no trace of the hierarchy
UNNAMED = re.compile(r"^_\d+_$")


def unit_of(name, table):
    for unit, pattern in table:
        if re.search(pattern, name):
            return unit
    return OTHER


def build_graph(netlist, cells):
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in netlist.aliases:
        root[find(left)] = find(right)

    drivers = defaultdict(list)
    sinks = defaultdict(list)
    for index, instance in enumerate(netlist.instances):
        directions = cells[instance.master].directions
        for pin, nets in instance.pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise ReadError(f"{instance.master} has no pin {pin} (instance {instance.name})")
            for net in nets:
                if net.startswith("constant:"):
                    continue
                net = find(net)
                if direction == "output":
                    drivers[net].append(index)
                else:
                    sinks[net].append(index)
    fanout = [set() for _ in netlist.instances]
    fanin = [set() for _ in netlist.instances]
    for net, driving in drivers.items():
        for driver in driving:
            for sink in sinks.get(net, ()):
                fanout[driver].add(sink)
                fanin[sink].add(driver)
    return fanout, fanin


def spread(units, neighbours, order):
    # each pass labels the unlabelled cells next to labelled ones by the most common unit among those
    while True:
        found = {}
        for index, unit in enumerate(units):
            if unit is not None:
                continue
            votes = Counter(units[other] for other in neighbours[index] if units[other] is not None)
            if votes:
                found[index] = max(votes, key=lambda name: (votes[name], -order[name]))
        if not found:
            return
        for index, unit in found.items():
            units[index] = unit


def main():
    parser = argparse.ArgumentParser(description="cells, flops and area of a synthesized netlist by unit")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of a macro, repeatable")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        macros = {}
        for path in arguments.macro_liberty:
            macros.update(read_liberty(path))
        netlist = read_netlist(arguments.netlist)
        if netlist.module not in UNITS:
            raise ReadError(f"no unit table for module {netlist.module}")
        unknown = sorted({instance.master for instance in netlist.instances} - set(cells) - set(macros))
        if unknown:
            raise ReadError(f"masters in no Liberty given: {', '.join(unknown)}")
        fanout, fanin = build_graph(netlist, {**cells, **macros})
    except (OSError, ReadError) as error:
        print(f"size_by_unit: FAIL, {error}")
        return 1

    table = UNITS[netlist.module]
    order = {unit: rank for rank, (unit, _) in enumerate(table)}
    order[OTHER] = len(table)
    units = [None if UNNAMED.match(instance.name) else unit_of(instance.name, table)
             for instance in netlist.instances]
    unnamed = units.count(None)
    spread(units, fanout, order)
    after_fanout = units.count(None)
    spread(units, fanin, order)
    after_fanin = units.count(None)
    units = [OTHER if unit is None else unit for unit in units]

    counts = Counter()
    flops = Counter()
    area = Counter()
    macro_counts = Counter()
    macro_area = Counter()
    for instance, unit in zip(netlist.instances, units):
        if instance.master in macros:
            macro_counts[instance.master] += 1
            macro_area[instance.master] += macros[instance.master].area
            continue
        cell = cells[instance.master]
        counts[unit] += 1
        flops[unit] += cell.is_flop
        area[unit] += cell.area

    rows = [(unit, counts[unit], flops[unit], area[unit]) for unit in list(order)]
    rows.append(("total", sum(counts.values()), sum(flops.values()), sum(area.values())))
    for master in sorted(macro_counts):
        rows.append((f"{master} (macro)", macro_counts[master], 0, macro_area[master]))

    header = ("Unit", "Cells", "Flops", "Area (um2)")
    text = [(name, f"{cell_count:,}", f"{flop_count:,}", f"{cell_area:,.0f}")
            for name, cell_count, flop_count, cell_area in rows]
    widths = [max(len(row[column]) for row in [header] + text) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(row[0].ljust(widths[0]) if column == 0 else row[column].rjust(widths[column])
                         for column in range(4)).rstrip()

    print(rule)
    print(line(header))
    print(rule)
    for row in text:
        print(line(row))
    print(rule)
    print()
    total = sum(counts.values())
    print(f"{netlist.module}: {total:,} standard cells, {unnamed:,} of them without a hierarchical name: "
          f"{unnamed - after_fanout:,} take the unit of the cells they feed, "
          f"{after_fanout - after_fanin:,} that of the cells that feed them, {after_fanin:,} are left to {OTHER}")
    share = 100.0 * counts[OTHER] / total if total else 0.0
    verdict = "ok" if share <= OTHER_LIMIT_PCT else "FAIL"
    print(f"{netlist.module}: {verdict}, {OTHER} holds {counts[OTHER]:,} cells ({share:.1f}%, "
          f"limit {OTHER_LIMIT_PCT}%)")
    return 0 if verdict == "ok" else 1


if __name__ == "__main__":
    sys.exit(main())

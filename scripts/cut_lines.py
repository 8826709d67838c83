#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter


def read_guides(path, dbu):
    nets = {}
    name = None
    with open(path) as guide:
        for line in guide:
            line = line.strip()
            if not line:
                continue
            if line == "(":
                continue
            if line == ")":
                name = None
                continue
            fields = line.split()
            if name is None and len(fields) == 1:
                name = fields[0]
                nets[name] = []
                continue
            if name is None or len(fields) != 5:
                raise ValueError(f"{path}: unexpected line {line!r}")
            x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
            nets[name].append((x0, y0, x1, y1, fields[4]))
    return nets


def group(name):
    name = name.replace("\\", "")
    match = re.match(r"(u_[a-z_]+|g_[a-z_]+\[\d+\]\.u_[a-z_]+|[a-z_]+)", name)
    return match.group(1) if match else "other"


def main():
    parser = argparse.ArgumentParser(description="nets of a global route that cross vertical cut lines")
    parser.add_argument("guide")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--line", action="append", required=True, metavar="X:Y0:Y1",
                        help="a vertical line at x from y0 to y1, in um")
    parser.add_argument("--groups", type=int, default=0, help="name groups to list for each line")
    args = parser.parse_args()
    nets = read_guides(args.guide, args.dbu)
    if not nets:
        sys.exit(f"{args.guide}: no nets")
    for text in args.line:
        x, y0, y1 = (float(value) for value in text.split(":"))
        crossing = {}
        for name, rects in nets.items():
            for rx0, ry0, rx1, ry1, layer in rects:
                if rx0 < x < rx1 and ry0 < y1 and ry1 > y0:
                    crossing.setdefault(name, set()).add(layer)
        layers = Counter(layer for used in crossing.values() for layer in used)
        print(f"line x {x:.1f} y {y0:.1f}..{y1:.1f}: {len(crossing)} nets; "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
        if args.groups:
            for name, count in Counter(group(name) for name in crossing).most_common(args.groups):
                print(f"    {name} {count}")


if __name__ == "__main__":
    main()

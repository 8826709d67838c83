#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys

from ir_sum import LIMIT_PCT, SCALE, worst_drop

RAIL_DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\)")
DENSITY = re.compile(r"^(\S+)\s+(\S+)\s+([\d.]+)%\s+window (\d+)% to (\d+)%$")
DENSITY_SUMMARY = re.compile(r"^metal density: \S+, .* (\d+) layers outside")
COLUMNS = ["figure", "level", "item", "value", "unit", "limit", "run", "verdict", "layout", "layout_sha256"]


class FigureError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# the layout is the level's final DEF, by the digest that the sign-off run recorded when it read it
def drop_rows(level, run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        worst = worst_drop(path)
    except (OSError, ValueError) as error:
        raise FigureError(f"{path} cannot be read ({error})")
    layout = f"build/{level}/6_final.def"
    recorded = report.get("inputs", {}).get(layout, "")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    rows = []
    for item in items:
        found = RAIL_DROP.match(item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not found:
            continue
        rows.append(["static_drop", level, item["name"].split("/", 1)[1], found.group(1), "%", found.group(2), run,
                     report.get("verdict", ""), layout, recorded])
    if not rows:
        raise FigureError(f"{path} has no drop per rail")
    return rows, worst


def density_rows(report, gds):
    if not os.path.isfile(gds):
        raise FigureError(f"{gds} is missing")
    if not os.path.isfile(report):
        raise FigureError(f"{report} is missing")
    if os.path.getmtime(report) < os.path.getmtime(gds):
        raise FigureError(f"{report} is older than {gds}")
    with open(report) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    summary = [DENSITY_SUMMARY.match(line) for line in lines]
    if not any(summary):
        raise FigureError(f"{report} has no summary line")
    rows = []
    digest = sha256(gds)
    for line in lines:
        found = DENSITY.match(line)
        if not found:
            continue
        verdict, layer, value, low, high = found.groups()
        if verdict != "ok":
            raise FigureError(f"{report}: {line}")
        rows.append(["metal_density", "hcl_top", layer, value, "%", f"{low} to {high}", report, verdict, gds, digest])
    if not rows:
        raise FigureError(f"{report} has no layer lines")
    return rows


def main():
    parser = argparse.ArgumentParser(description="static drop and metal density of the hand-off, with their runs")
    parser.add_argument("output")
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL=FOLDER", help="a level's sign-off run")
    parser.add_argument("--density", required=True, help="metal density report of the merged GDS")
    parser.add_argument("--gds", required=True, help="merged GDS that the density was read from")
    arguments = parser.parse_args()

    rows = []
    worst = []
    try:
        for pair in arguments.run:
            level, run = pair.split("=", 1)
            level_rows, level_worst = drop_rows(level, run)
            rows += level_rows
            worst.append(level_worst)
        total = SCALE * sum(worst)
        runs = " ".join(pair.split("=", 1)[1] for pair in arguments.run)
        verdict = "ok" if total <= LIMIT_PCT else "FAIL"
        rows.append(["static_drop_sum", "both", f"worst rails at {SCALE} x peak", f"{total:.4f}", "%",
                     f"{LIMIT_PCT}", runs, verdict, "", ""])
        if verdict != "ok":
            raise FigureError(f"the levels' drops sum to {total:.3f}% at {SCALE} x peak, over {LIMIT_PCT}%")
        layers = density_rows(arguments.density, arguments.gds)
        rows += layers
    except FigureError as error:
        print(f"handoff figures: FAIL, {error}")
        return 1

    with open(arguments.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"handoff figures: static drop {' + '.join(f'{drop:.3f}' for drop in worst)}%, "
          f"{SCALE} x sum {total:.3f}% (limit {LIMIT_PCT}%), density of {len(layers)} layers in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

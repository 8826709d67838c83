#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

from design_files import ReadError, read_def, read_lef


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def read_report(path):
    entries = []
    capacity = usage = None
    with open(path) as report:
        for line in report:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if capacity is None:
                    raise ReadError(f"{path}: a bbox without capacity and usage")
                entries.append((*(float(value) for value in match.groups()), capacity, usage))
                capacity = usage = None
    return entries


def main():
    parser = argparse.ArgumentParser(description="picture of the global route's overflowing gcells over a level's macros")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("def_file", help="DEF of the same stage")
    parser.add_argument("lefs", nargs="+", help="LEF files with the macros' sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", type=float, default=None, help="draw from the die's bottom up to this y, in um")
    parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
    args = parser.parse_args()
    try:
        design = read_def(args.def_file)
        with open(args.def_file) as handle:
            die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", handle.read())
        if die is None:
            raise ReadError(f"{args.def_file}: no DIEAREA")
        macros = {}
        for lef in args.lefs:
            macros.update(read_lef(lef))
        entries = read_report(args.report)
    except (OSError, ReadError) as error:
        sys.exit(f"congestion map: {error}")

    x0, y0, x1, y1 = (int(value) / design.dbu for value in die.groups())
    top = args.top if args.top is not None else y1
    width = int((x1 - x0) / args.scale) + 1
    height = int((top - y0) / args.scale) + 1
    pixels = bytearray([24, 24, 32] * width * height)

    def paint(bx0, by0, bx1, by1, colour, outline=False):
        px0, px1 = int((bx0 - x0) / args.scale), int((bx1 - x0) / args.scale)
        py0, py1 = int((top - by1) / args.scale), int((top - by0) / args.scale)
        for py in range(max(py0, 0), min(py1, height - 1) + 1):
            for px in range(max(px0, 0), min(px1, width - 1) + 1):
                if outline and py0 < py < py1 and px0 < px < px1:
                    continue
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    # blocks in grey, then each gcell over its capacity from yellow (just over) to red (twice or more)
    for component in design.components:
        macro = macros.get(component.master)
        if macro is None or macro.kind != "BLOCK":
            continue
        cx, cy = component.x / design.dbu, component.y / design.dbu
        paint(cx, cy, cx + macro.width, cy + macro.height, (70, 70, 80))
    for bx0, by0, bx1, by1, capacity, usage in entries:
        share = min(1.0, max(0.0, (usage / max(capacity, 1) - 1.0)))
        paint(bx0, by0, bx1, by1, (255, int(220 * (1.0 - share)), 0))
    write_png(args.out, width, height, pixels)
    print(f"congestion map: {len(entries)} gcells over capacity drawn to {args.out} ({width} by {height} pixels)")


if __name__ == "__main__":
    main()

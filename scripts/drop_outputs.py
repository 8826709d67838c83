#!/usr/bin/env python3
"""Turn outputs of a flat netlist's top module into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.compile(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_outputs: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in match.group(1).split(",")]
    missing = [name for name in args.port if name not in ports]
    if missing:
        sys.exit(f"drop_outputs: {args.top} has no port {', '.join(missing)}")
    kept = [name for name in ports if name not in args.port]
    new_header = f"module {args.top} ({', '.join(kept)});"

    end = text.find("endmodule", match.end())
    body = text[match.end():end]
    for name in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{name};", body)
        if count != 1:
            sys.exit(f"drop_outputs: {name} is declared {count} times as an output of {args.top}")

    with open(args.output, "w") as target:
        target.write(text[:match.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

PASSED = re.compile(r"^[a-z ]+: (passed$|ok\b)", re.M)
FAILED = re.compile(r"^(FAIL|ERROR|FATAL)|: FAIL\b", re.M)


def judge(log, inputs):
    if not os.path.isfile(log):
        return f"{log} is missing"
    with open(log, errors="replace") as handle:
        text = handle.read()
    if FAILED.search(text) or not PASSED.search(text):
        return f"{log} does not show a pass"
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        return f"{', '.join(missing)} missing, which {log} read"
    newer = [path for path in inputs if os.path.getmtime(path) > os.path.getmtime(log)]
    if newer:
        return f"{log} is older than {', '.join(newer)}"
    return None


def main():
    parser = argparse.ArgumentParser(description="copy the logs of passed checks into the hand-off")
    parser.add_argument("folder")
    parser.add_argument("checks", nargs="+", metavar="LOG:INPUT[:INPUT]",
                        help="a check's log and the files that it read, which must be older")
    arguments = parser.parse_args()

    faults = []
    for check in arguments.checks:
        log, *inputs = check.split(":")
        fault = judge(log, inputs)
        if fault:
            faults.append(fault)
            continue
        name = os.path.basename(log)
        shutil.copyfile(log, os.path.join(arguments.folder, f"check_{name}"))
        print(f"handoff checks: {name} passed on {', '.join(inputs)}")
    for fault in faults:
        print(f"handoff checks: FAIL, {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

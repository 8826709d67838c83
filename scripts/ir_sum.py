import argparse
import json
import numbers
import sys

# the drops of the two levels add, and the sum at 1.25 times peak load must stay within 2% of the supply
SCALE = 1.25
LIMIT_PCT = 2.0


def worst_drop(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        raise ValueError(f"{path} is missing: run the sign-off of that level first")
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not readable JSON ({error})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, bool):
        figure = None
    if isinstance(figure, numbers.Real):
        return float(figure)
    if isinstance(figure, dict) and figure and all(
            isinstance(value, numbers.Real) and not isinstance(value, bool) for value in figure.values()):
        return float(max(figure.values()))
    raise ValueError(f"{path} has no ir_drop_pct figure that can be read (found {figure!r})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level")
    arguments = parser.parse_args()

    drops = []
    for path in arguments.reports:
        try:
            drops.append(worst_drop(path))
        except ValueError as error:
            print(f"ir sum: FAIL, {error}")
            return 1

    for path, drop in zip(arguments.reports, drops):
        print(f"ir sum: {drop:.3f}% in {path}")
    total = SCALE * sum(drops)
    verdict = "ok" if total <= LIMIT_PCT else "FAIL"
    print(f"ir sum: {verdict}, {SCALE} x {sum(drops):.3f}% = {total:.3f}%, limit {LIMIT_PCT}%")
    return 0 if verdict == "ok" else 1


if __name__ == "__main__":
    sys.exit(main())

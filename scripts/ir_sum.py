#!/usr/bin/env python3
"""Static IR drop of the top plus the worst partition, on each rail, from the sign-off reports."""
import argparse
import json
import re
import sys

DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")


def read_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check-ir: cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        sys.exit(f"check-ir: {path} has no finished ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            sys.exit(f"check-ir: {path}: cannot read '{item.get('text')}' of {name}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        sys.exit(f"check-ir: {path} gives no drop on any rail")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply, top and partition together")
    args = parser.parse_args()

    top_name, top = read_drops(args.top)
    partitions = [read_drops(path) for path in args.partition]
    failed = False
    for net in sorted(top):
        worst_name, worst = None, None
        for name, drops in partitions:
            if net not in drops:
                sys.exit(f"check-ir: {name} gives no drop on {net}")
            if worst is None or drops[net] > worst:
                worst_name, worst = name, drops[net]
        total = top[net] + worst
        verdict = "pass" if total <= args.limit else "fail"
        failed |= verdict == "fail"
        print(f"{verdict} ir_sum/{net}: {total:.3f} % (at most {args.limit}), "
              f"{top_name} {top[net]:.3f} % and {worst_name} {worst:.3f} %")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

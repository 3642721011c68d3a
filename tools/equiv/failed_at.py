#!/usr/bin/env python3
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: tools/equiv/failed_at.py FOLDER POINT")
folder, point = sys.argv[1:]

try:
    with open(f"{folder}/report.json") as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"failed_at: no report in {folder}: {error}")

# no answer or a refused job is not a difference, so only a found one counts
if report.get("exit_code") != 1 or report.get("verdict") != "NOT-EQUIVALENT":
    sys.exit(f"failed_at: {folder} ended as {report.get('verdict')} (exit {report.get('exit_code')}), not as a difference")
points = [difference.get("golden") for difference in report.get("comparison", {}).get("differences", [])]
if point not in points:
    sys.exit(f"failed_at: {folder} differs at {', '.join(map(str, points)) or 'no named point'}, not at {point}")
print(f"the proof in {folder} differs at {point}")

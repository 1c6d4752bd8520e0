#!/usr/bin/env python3
"""Reads a sign-off report's bench check and passes only if exactly the named runs failed."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--fail", nargs="+", required=True, help="runs that must fail, such as test=saturate")
arguments = parser.parse_args()

try:
    with open(arguments.report) as handle:
        bench = json.load(handle)["checks"]["bench"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"expect_bench: no bench check in {arguments.report}: {error}")

runs = {item["name"].split("/", 1)[1]: item for item in bench["items"] if item["name"].startswith("run/")}
problems = []
for name in arguments.fail:
    if name not in runs:
        problems.append(f"{name}: not run")
for name, item in sorted(runs.items()):
    expected = "fail" if name in arguments.fail else "pass"
    print(f"{name}: {item['status']} ({item['text']}), expected {expected}")
    if item["status"] != expected:
        problems.append(f"{name}: {item['status']}, expected {expected}")
if not runs:
    problems.append("the report lists no runs")
for problem in problems:
    print(f"expect_bench FAIL {problem}")
print("expect_bench FAIL" if problems else "expect_bench PASS")
sys.exit(1 if problems else 0)

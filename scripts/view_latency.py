#!/usr/bin/env python3
"""Clock latency of a partition's timing view, from its clock tree paths: their mean, or the latest."""

import re
import sys


def first_values(text, kind):
    match = re.search(r"timing_type\s*:\s*%s_clock_tree_path\s*;.*?values\s*\(\s*\"([^\"]*)\"" % kind, text, re.S)
    if match is None:
        raise ValueError(f"no {kind}_clock_tree_path with a table")
    return float(match.group(1).split(",")[0])


def main():
    latest = sys.argv[1:2] == ["--latest"]
    arguments = sys.argv[2:] if latest else sys.argv[1:]
    if len(arguments) != 1:
        print("usage: view_latency.py [--latest] VIEW.lib", file=sys.stderr)
        return 2
    sys.argv[1:] = arguments
    try:
        with open(sys.argv[1]) as handle:
            text = handle.read()
        low, high = first_values(text, "min"), first_values(text, "max")
    except (OSError, ValueError) as error:
        print(f"view latency: {sys.argv[1]}: {error}", file=sys.stderr)
        return 1
    if not 0 < low <= high:
        print(f"view latency: {sys.argv[1]}: clock tree paths {low} and {high} are out of order", file=sys.stderr)
        return 1
    print(f"{high if latest else (low + high) / 2:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

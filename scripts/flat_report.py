#!/usr/bin/env python3
# Flat timing report

import argparse
import os
import sys


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            figures[key] = value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--sessions", default="func_slow func_fast shift_slow shift_fast")
    args = parser.parse_args()

    failures = []
    rows = []
    for level in args.levels.split():
        for session in args.sessions.split():
            path = os.path.join(args.folder, level, f"{session}.summary")
            if not os.path.exists(path):
                failures.append(f"{level} {session}: no result ({path})")
                continue
            figures = read_summary(path)
            setup = float(figures["setup_ps"])
            hold = float(figures["hold_ps"])
            rows.append((level, session, setup, int(figures["setup_failing"]), hold, int(figures["hold_failing"]),
                         figures["registers"]))
            if setup < 0:
                failures.append(f"{level} {session}: setup {setup:.1f} ps, {figures['setup_failing']} endpoints")
            if hold < 0:
                failures.append(f"{level} {session}: hold {hold:.1f} ps, {figures['hold_failing']} endpoints")

    # Print the table, the top's flat rows first
    print(f"{'level':<10} {'session':<11} {'setup ps':>9} {'failing':>7} {'hold ps':>8} {'failing':>7} {'registers':>9}")
    for level, session, setup, setup_failing, hold, hold_failing, registers in sorted(rows, key=lambda row: row[0] != "wbf"):
        print(f"{level:<10} {session:<11} {setup:>9.1f} {setup_failing:>7} {hold:>8.1f} {hold_failing:>7} {registers:>9}")
    for line in failures:
        print(f"flat-timing: FAIL {line}")
    if failures:
        print(f"flat-timing: FAIL, {len(failures)} faults")
        return 1
    print(f"flat-timing: PASS, setup and hold met in {len(rows)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Time, memory and violations of each step and pass of a detailed route's log."""
import argparse
import re
import sys

START = re.compile(r"\[INFO DRT-\d+\] Start (pin access|track assignment|routing data preparation|detail routing)\.")
SUMMARY = re.compile(r"\[INFO DRT-0267\] cpu time = (\d+):(\d\d):(\d\d), elapsed time = (\d+):(\d\d):(\d\d), "
                     r"memory = ([\d.]+) \(MB\), peak = ([\d.]+) \(MB\)")
VIOLATIONS = re.compile(r"Number of violations = (\d+)\.")
COMPLETE = re.compile(r"\[INFO DRT-\d+\] Complete detail routing\.")


def seconds(hours, minutes, secs):
    return int(hours) * 3600 + int(minutes) * 60 + int(secs)


def read_steps(lines):
    rows = []
    step = None
    violations = None
    passes = 0
    for line in lines:
        match = START.search(line)
        if match:
            step = match.group(1)
            continue
        if COMPLETE.search(line):
            step = "whole detailed route"
            continue
        match = VIOLATIONS.search(line)
        if match:
            violations = int(match.group(1))
            continue
        match = SUMMARY.search(line)
        if not match:
            continue
        if violations is not None:
            label = f"pass {passes}"
            passes += 1
        elif step is not None:
            label = step
        else:
            continue
        rows.append({"step": label, "elapsed": seconds(*match.group(4, 5, 6)),
                     "peak_mb": float(match.group(8)), "violations": violations})
        violations = None
        step = None
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    args = parser.parse_args()
    with open(args.log, errors="replace") as handle:
        rows = read_steps(handle)
    if not any(row["step"].startswith("pass") for row in rows):
        print(f"{args.log}: no detailed routing pass found", file=sys.stderr)
        return 1
    print(f"{'step':<24} {'elapsed':>9} {'peak GB':>8} {'violations':>10}")
    for row in rows:
        elapsed = f"{row['elapsed'] // 3600}:{row['elapsed'] % 3600 // 60:02d}:{row['elapsed'] % 60:02d}"
        violations = "-" if row["violations"] is None else f"{row['violations']:,}"
        print(f"{row['step']:<24} {elapsed:>9} {row['peak_mb'] / 1024:8.1f} {violations:>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

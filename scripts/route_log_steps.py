#!/usr/bin/env python3
"""Time, memory and violations of each step of a detailed route's log."""
import argparse
import re
import sys

STEP = re.compile(r"\[INFO DRT-\d+\] Start (pin access|track assignment|routing data preparation|detail routing|(\d+)(?:st|nd|rd|th) optimization iteration)\.")
PROGRESS = re.compile(r"elapsed time = (\d+):(\d\d):(\d\d), memory = ([\d.]+) \(MB\)")
VIOLATIONS = re.compile(r"Number of violations = (\d+)\.")


def seconds(hours, minutes, secs):
    return int(hours) * 3600 + int(minutes) * 60 + int(secs)


def read_steps(lines):
    steps = []
    for line in lines:
        match = STEP.search(line)
        if match:
            name = f"iteration {match.group(2)}" if match.group(2) else match.group(1)
            steps.append({"step": name, "elapsed": None, "peak_mb": 0.0, "violations": None})
            continue
        if not steps:
            continue
        match = PROGRESS.search(line)
        if match:
            step = steps[-1]
            step["elapsed"] = seconds(*match.group(1, 2, 3))
            step["peak_mb"] = max(step["peak_mb"], float(match.group(4)))
            continue
        match = VIOLATIONS.search(line)
        if match:
            steps[-1]["violations"] = int(match.group(1))
    return steps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    args = parser.parse_args()
    with open(args.log, errors="replace") as handle:
        steps = read_steps(handle)
    iterations = [step for step in steps if step["step"].startswith("iteration")]
    if not iterations or any(step["elapsed"] is None for step in iterations):
        print(f"{args.log}: no complete optimization iteration found", file=sys.stderr)
        return 1
    print(f"{'step':<28} {'elapsed':>9} {'peak GB':>8} {'violations':>10}")
    for step in steps:
        elapsed = "-" if step["elapsed"] is None else f"{step['elapsed'] // 60}:{step['elapsed'] % 60:02d}"
        violations = "-" if step["violations"] is None else str(step["violations"])
        print(f"{step['step']:<28} {elapsed:>9} {step['peak_mb'] / 1024:8.1f} {violations:>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

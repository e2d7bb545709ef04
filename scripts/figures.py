#!/usr/bin/env python3
"""Main figures of a finished level from its flow reports and sign-off report."""

import argparse
import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Missing(f"{path}: missing")
    return path.read_text()


def area(reports):
    text = read(reports / "final_area.rpt")
    match = re.search(r"Design area ([\d.]+) um\^2 ([\d.]+)% utilization", text)
    if not match:
        raise Missing(f"{reports / 'final_area.rpt'}: no design area line")
    return {"area_um2": float(match.group(1)), "utilization_pct": float(match.group(2))}


def vt_share(reports, slvt_limit):
    text = read(reports / "final_vt.rpt")
    counts = dict(re.findall(r"^(LVT|RVT|SLVT|other)\s+(\d+)\s", text, re.M))
    total = re.search(r"^total\s+(\d+)", text, re.M)
    if set(counts) != {"LVT", "RVT", "SLVT", "other"} or not total:
        raise Missing(f"{reports / 'final_vt.rpt'}: incomplete table")
    share = 100.0 * int(counts["SLVT"]) / int(total.group(1))
    return {"slvt_pct": round(share, 2), "slvt_ok": share <= slvt_limit}


# report_clock_latency: the rise-to-rise block of every clock
def clocks(reports):
    text = read(reports / "final_clock.rpt")
    result = {}
    for block in re.split(r"^Clock ", text, flags=re.M)[1:]:
        name = block.split()[0]
        rise = block.split("rise -> rise", 1)
        if len(rise) < 2:
            continue
        latency = re.search(r"^\s*([\d.]+)\s+([\d.]+) latency\s*$", rise[1], re.M)
        skew = re.search(r"^\s*([\d.]+) skew\s*$", rise[1], re.M)
        if not latency or not skew:
            raise Missing(f"{reports / 'final_clock.rpt'}: clock {name} has no latency or skew line")
        result[name] = {
            "insertion_min_ps": float(latency.group(1)),
            "insertion_max_ps": float(latency.group(2)),
            "skew_ps": float(skew.group(1)),
        }
    if not result:
        raise Missing(f"{reports / 'final_clock.rpt'}: no clock latency table")
    return result


def bench(report_json):
    figures = json.loads(read(report_json)).get("figures", {})
    wanted = ["bench_latency_cycles", "bench_max_latency_cycles", "bench_lookups_per_kcycle", "bench_hot_lookups_per_kcycle"]
    missing = [key for key in wanted if key not in figures]
    if missing:
        raise Missing(f"{report_json}: no {', '.join(missing)}")
    return {key: figures[key] for key in wanted}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=REPORT_FOLDER")
    parser.add_argument("--bench-report", type=Path, help="sign-off report.json with the bench figures")
    parser.add_argument("--slvt-limit", type=float, default=32.0)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    figures = {}
    failed = []
    for entry in args.level:
        name, _, folder = entry.partition("=")
        reports = Path(folder)
        try:
            level = {}
            level.update(area(reports))
            level.update(vt_share(reports, args.slvt_limit))
            level["clocks"] = clocks(reports)
            figures[name] = level
            if not level["slvt_ok"]:
                failed.append(f"{name}: SLVT {level['slvt_pct']}% over {args.slvt_limit}%")
        except Missing as error:
            failed.append(f"{name}: {error}")
    if args.bench_report:
        try:
            figures["bench"] = bench(args.bench_report)
        except (Missing, json.JSONDecodeError) as error:
            failed.append(f"bench: {error}")

    text = json.dumps(figures, indent=2)
    print(text)
    if args.out:
        args.out.write_text(text + "\n")
    for line in failed:
        print(f"FAIL {line}")
    print("figures:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

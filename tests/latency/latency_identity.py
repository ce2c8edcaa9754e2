#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# Beam latency from the last input word of a second-half snapshot, least and greatest over the runs
FIGURES = ["bench_min_beam_latency_min_cycles", "bench_max_beam_latency_min_cycles",
           "bench_min_beam_latency_cycles", "bench_max_beam_latency_cycles"]


def read_figures(path):
    figures = json.loads(Path(path).read_text()).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"LATENCY FAIL: {path} has no {', '.join(missing)}")
    return {name: figures[name] for name in FIGURES}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs="+", required=True, help="the sign-off reports of the engines")
    parser.add_argument("--damage", help="write a copy of the last report with its greatest latency one cycle longer")
    args = parser.parse_args()

    if args.damage:
        report = json.loads(Path(args.reports[-1]).read_text())
        report["figures"]["bench_max_beam_latency_cycles"] += 1
        Path(args.damage).write_text(json.dumps(report))
        return

    if len(args.reports) < 2:
        sys.exit("LATENCY FAIL: at least two engines' reports are needed")
    faults = []
    first = read_figures(args.reports[0])
    for path in args.reports:
        figures = read_figures(path)
        print(f"{path}: beam latency {figures['bench_min_beam_latency_min_cycles']:g} to "
              f"{figures['bench_max_beam_latency_cycles']:g} cycles")
        if len(set(figures.values())) != 1:
            faults.append(f"{path}: the latency spreads over {sorted(set(figures.values()))} cycles")
        if figures != first:
            faults.append(f"{path}: latency differs from {args.reports[0]}")
    for fault in faults:
        print(f"FAIL: {fault}")
    print("LATENCY FAIL" if faults else "LATENCY PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

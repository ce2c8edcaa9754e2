#!/usr/bin/env python3
import argparse
import csv
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.006  # um, the current files give places to 0.1 nm
REACH = 2.0  # um beyond the feed square's edge


def fail(message):
    sys.exit(f"FEED FAIL: {message}")


def segments(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[-1]:
            fail(f"{path} has no current table")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
            except (ValueError, IndexError):
                fail(f"{path}:{number} is unreadable: {row}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Current that leaves each feed point along its M9 strap, north and south, from the IR check's current file.")
    parser.add_argument("--config", required=True, help="configuration whose power.sources the run used")
    parser.add_argument("--run", required=True, help="folder of the run, holding ir/NET.current.csv")
    parser.add_argument("--side", type=float, default=2.0, help="side of the feed square in um, the M9 strap's width")
    arguments = parser.parse_args()

    sources = tomllib.loads(Path(arguments.config).read_text()).get("power", {}).get("sources", {})
    if not sources:
        fail(f"{arguments.config} has no power.sources")
    print(f"{'net':<4} {'x (um)':>8} {'y (um)':>8} {'north (mA)':>11} {'south (mA)':>11}")
    total = {"north": 0.0, "south": 0.0}
    half = arguments.side / 2
    for net, points in sources.items():
        rows = segments(Path(arguments.run) / "ir" / f"{net}.current.csv")
        for layer, x, y in points:
            # The largest current in the strap's centre line within REACH of the feed square's
            # north and south edges.
            flow = {"north": None, "south": None}
            for layer0, x0, y0, layer1, x1, y1, current in rows:
                if layer0 != layer or layer1 != layer or abs(x0 - x) > TOLERANCE or abs(x1 - x) > TOLERANCE:
                    continue
                low, high = sorted([y0, y1])
                if low >= y + half - TOLERANCE and high <= y + half + REACH:
                    flow["north"] = max(flow["north"] or 0.0, abs(current))
                elif high <= y - half + TOLERANCE and low >= y - half - REACH:
                    flow["south"] = max(flow["south"] or 0.0, abs(current))
            if flow["north"] is None and flow["south"] is None:
                fail(f"no {layer} segment of {net} leaves the feed square at ({x:g}, {y:g})")
            for side in flow:
                total[side] += flow[side] or 0.0
            print(f"{net:<4} {x:>8.2f} {y:>8.2f} {(flow['north'] or 0.0) * 1e3:>11.3f} {(flow['south'] or 0.0) * 1e3:>11.3f}")
    share = total["north"] / (total["north"] + total["south"]) if total["north"] + total["south"] else 0.0
    print(f"northward share of the current that leaves the feed squares along their straps: {share:.1%}")


if __name__ == "__main__":
    main()

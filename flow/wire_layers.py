#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def routed_lengths(path, names=None):
    """Signal wire length by layer, in um, from the NETS section of a routed DEF. A segment runs
    between consecutive points of one path; '*' repeats the coordinate before it."""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"wire_layers: no NETS section in {path}")
    lengths = defaultdict(float)
    nets = 0
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        name, body = match.groups()
        if names is not None and name.replace("\\", "") not in names:
            continue
        nets += 1
        for path_text in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
            layer = path_text.split()[0]
            previous = None
            for x_text, y_text in POINT.findall(path_text.split("+", 1)[0]):
                x = previous[0] if x_text == "*" else float(x_text)
                y = previous[1] if y_text == "*" else float(y_text)
                if previous is not None:
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / scale
                previous = (x, y)
    return lengths, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="routed DEFs, one column each")
    parser.add_argument("--names", nargs="+", help="column names, one for each DEF")
    parser.add_argument("--nets", help="file with one net name a line: only those nets are summed")
    args = parser.parse_args()

    names = None
    if args.nets:
        names = {line.split()[0] for line in Path(args.nets).read_text().splitlines() if line.strip()}
    columns = [routed_lengths(path, names) for path in args.defs]
    layers = sorted({layer for lengths, _ in columns for layer in lengths}, key=lambda name: (len(name), name))
    if not layers:
        sys.exit("wire_layers: no routed wire found")
    names_of = args.names or args.defs
    if len(names_of) != len(args.defs):
        sys.exit("wire_layers: give one name for each DEF")
    print("layer\t" + "\t".join(names_of))
    for layer in layers:
        print(layer + "\t" + "\t".join(f"{lengths.get(layer, 0.0):.1f}" for lengths, _ in columns))
    print("total\t" + "\t".join(f"{sum(lengths.values()):.1f}" for lengths, _ in columns))
    print("nets\t" + "\t".join(str(count) for _, count in columns))


if __name__ == "__main__":
    main()

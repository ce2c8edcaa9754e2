#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ("M7", "M8", "M9")
CUTS = {"V7": ("M7", "M8"), "V8": ("M8", "M9")}


def fail(message):
    sys.exit(f"GRID REPORT FAIL: {message}")


# DEF
def read(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    nets = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.M | re.S)
    if not units or not die or not nets or not vias:
        fail(f"{path} lacks UNITS, DIEAREA, VIAS or SPECIALNETS")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (float(value) / scale for value in die.groups())

    # Cuts of each via that the DEF defines, from its rule's row and column count or its rectangles.
    cuts = {}
    for statement in vias.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        layers = re.search(r"\+\s+LAYERS\s+\S+\s+(\S+)\s+\S+", statement)
        rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", statement)
        if layers:
            count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            cuts[head.group(1)] = (layers.group(1), count)
        else:
            rects = re.findall(r"\+\s+RECT\s+(V\d)\s", statement)
            if rects:
                cuts[head.group(1)] = (rects[0], len(rects))

    straps = defaultdict(list)
    counts = defaultdict(int)
    segment = re.compile(r"(?:ROUTED|NEW|FIXED)\s+(M\d)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                         r"(?:\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)\s*)?(?!NEW\b|ROUTED\b|FIXED\b|\+)(\S+)?")
    for statement in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or not re.search(r"\+\s+USE\s+(POWER|GROUND)\b", statement):
            continue
        net = head.group(1)
        for layer, width, xa, ya, xb, yb, via in segment.findall(statement):
            if via in cuts and cuts[via][0] in CUTS:
                counts[(net, cuts[via][0])] += cuts[via][1]
            if layer not in LAYERS or not xb or via in cuts:
                continue
            xb = xa if xb == "*" else xb
            yb = ya if yb == "*" else yb
            a = (float(xa) / scale, float(ya) / scale)
            b = (float(xb) / scale, float(yb) / scale)
            straps[(net, layer)].append((float(width) / scale, a, b))
    return (x1, y1, x2, y2), straps, counts


def describe(outline, straps, counts):
    x1, y1, x2, y2 = outline
    area = (x2 - x1) * (y2 - y1)
    nets = sorted({net for net, _ in straps})
    if not nets:
        fail("no supply net has straps on M7 to M9")
    lines = [f"die {x2 - x1:g} x {y2 - y1:g} um"]
    lines.append(f"{'layer':<6} {'net':<4} {'straps':>6} {'width (um)':>10} {'pitch (um)':>10} {'first (um)':>10} {'coverage':>9}")
    for layer in LAYERS:
        total = 0.0
        for net in nets:
            shapes = straps.get((net, layer), [])
            if not shapes:
                fail(f"{net} has no strap on {layer}")
            vertical = [shape for shape in shapes if shape[1][0] == shape[2][0] and shape[1][1] != shape[2][1]]
            horizontal = [shape for shape in shapes if shape[1][1] == shape[2][1] and shape[1][0] != shape[2][0]]
            long = vertical if len(vertical) >= len(horizontal) else horizontal
            axis = 0 if long is vertical else 1
            places = sorted({round(shape[1][axis], 4) for shape in long})
            widths = sorted({round(shape[0], 4) for shape in long})
            pitch = min((b - a for a, b in zip(places, places[1:])), default=0.0)
            covered = sum(shape[0] * abs(shape[2][1 - axis] - shape[1][1 - axis]) for shape in long)
            total += covered
            lines.append(f"{layer:<6} {net:<4} {len(places):>6} {'/'.join(f'{w:g}' for w in widths):>10} {pitch:>10.2f} "
                         f"{places[0] - (x1 if axis == 0 else y1):>10.2f} {covered / area:>8.1%}")
        lines.append(f"{layer:<6} both {'':>6} {'':>10} {'':>10} {'':>10} {total / area:>8.1%}")
    for cut in CUTS:
        lines.append(f"{cut} cuts: " + ", ".join(f"{net} {counts.get((net, cut), 0)}" for net in nets))
        if not all(counts.get((net, cut), 0) for net in nets):
            fail(f"a supply has no {cut} cut")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Supply straps on M7 to M9 of a routed DEF: widths, pitch, coverage and cuts.")
    parser.add_argument("defs", nargs="+", metavar="DEF")
    arguments = parser.parse_args()
    for path in arguments.defs:
        print(path)
        for line in describe(*read(path)):
            print("  " + line)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

COLUMNS = ("pin", "layer", "edge", "x", "y", "width", "height")
TRACK_PITCH = 0.096


def read_abstract(text, macro):
    """Die size and the one shape of every signal pin of a block's abstract."""
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not body:
        sys.exit(f"pin_table: no macro {macro} in the abstract")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body.group(1), re.M)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body.group(1), re.M | re.S):
        name, pin = match.groups()
        if re.search(r"USE (POWER|GROUND) ;", pin):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)
        if len(shapes) != 1 or len(re.findall(r"\bRECT\b", pin)) != 1:
            sys.exit(f"pin_table: pin {name} has {len(re.findall(r'RECT', pin))} shapes, not one")
        layer, *box = shapes[0]
        pins[name] = (layer, *(float(value) for value in box))
    if not pins:
        sys.exit("pin_table: the abstract has no signal pins")
    return width, height, pins


def read_layout(path):
    """Die size and the one shape of every signal pin of a placed DEF, whose pins the floorplan fixed."""
    sys.path.insert(0, str(Path(__file__).parent))
    from check_floorplan import read_def
    design = read_def(path)
    die = design["die"]
    pins = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["box"] is None or len(pin["layers"]) != 1:
            sys.exit(f"pin_table: pin {name} of {path} is unplaced or has {len(pin['layers'])} shapes, not one")
        x0, y0, x1, y1 = pin["box"]
        pins[name] = (pin["layers"][0], x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
    if not pins:
        sys.exit(f"pin_table: {path} has no signal pins")
    return die[2] - die[0], die[3] - die[1], pins


def read_table(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not rows or tuple(rows[0]) != COLUMNS:
        sys.exit(f"pin_table: {path} does not have the columns {' '.join(COLUMNS)}")
    return {row[0]: (row[1], row[2], *(float(value) for value in row[3:])) for row in rows[1:]}


def map_table(path, width, height, clock_y):
    """Every pin of another block's table at the same side and in the same order on this die. The data
    and control pins keep their offsets from clk, so their groups about it stay as they are. The scan
    pins are spread along the edges: beyond the groups their offsets shrink in the ratio of the two
    half heights left outside the groups, which keeps their order. Offsets stay on the table's
    0.096 um track pitch."""
    table = read_table(path)
    source_clock = table["clk"][3]
    source_half = source_clock
    half = clock_y
    scan = {name for name in table if name.startswith(("scan_in", "scan_out"))}
    group = {}
    for name, (layer, edge, x, y, pin_w, pin_h) in table.items():
        if name not in scan:
            key = (edge, y >= source_clock)
            group[key] = max(group.get(key, 0.0), abs(y - source_clock) + TRACK_PITCH)
    pins = {}
    for name, (layer, edge, x, y, pin_w, pin_h) in table.items():
        offset = y - source_clock
        span = group.get((edge, y >= source_clock), 0.0)
        if name in scan and abs(offset) > span:
            shrunk = span + (abs(offset) - span) * (half - span) / (source_half - span)
            offset = round(shrunk / TRACK_PITCH) * TRACK_PITCH * (1 if offset > 0 else -1)
        centre_x = pin_w / 2 if edge == "west" else width - pin_w / 2
        centre_y = clock_y + offset
        pins[name] = (layer, centre_x - pin_w / 2, centre_y - pin_h / 2, centre_x + pin_w / 2, centre_y + pin_h / 2)
    places = sorted((pins[name][2], name, table[name][1]) for name in pins)
    for edge in ("west", "east"):
        column = [(y, name) for y, name, side in places if side == edge]
        for (low, first), (high, second) in zip(column, column[1:]):
            if high - low < TRACK_PITCH - 1e-6:
                sys.exit(f"pin_table: {first} and {second} closer than a track on the {edge} edge")
        if column and (column[0][0] < 0 or column[-1][0] > height):
            sys.exit(f"pin_table: the {edge} pins do not fit the die's height")
    return pins


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = [edge for edge, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                        ("north", y1 >= height)) if touches]
    return edges[0] if len(edges) == 1 else None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", help="commit whose abstract holds the pin places")
    parser.add_argument("--layout", help="placed DEF of a first layout, read in place of an abstract")
    parser.add_argument("--like", help="with --layout: another block's table, whose sides and order the pins take")
    parser.add_argument("--revision", required=True, help="name of the layout revision, for the header")
    parser.add_argument("--abstract", default="views/mvdr_engine.lef")
    parser.add_argument("--macro", default="mvdr_engine")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The abstract is read from the commit, not the work tree, because make update-views rewrites it.
    if bool(args.commit) == bool(args.layout):
        sys.exit("pin_table: give either --commit or --layout")
    if args.layout:
        width, height, pins = read_layout(args.layout)
        source = f"# from the placed layout {Path(args.layout).name} of that revision."
        if args.like:
            clock = pins["clk"]
            pins = map_table(args.like, width, height, (clock[2] + clock[4]) / 2)
            source = (f"# with the sides, order and groups of {args.like}: clk at the middle of the west edge as\n"
                      f"# that layout has it, the other pins at their offsets from clk, and the scan pins scaled to the height.")
    else:
        commit = subprocess.run(["git", "rev-parse", "--verify", f"{args.commit}^{{commit}}"], check=True,
                                capture_output=True, text=True).stdout.strip()
        text = subprocess.run(["git", "show", f"{commit}:{args.abstract}"], check=True, capture_output=True,
                              text=True).stdout
        width, height, pins = read_abstract(text, args.macro)
        source = f"# from {args.abstract} at commit {commit}."

    rows = []
    for name in sorted(pins, key=natural):
        layer, x0, y0, x1, y1 = pins[name]
        edge = edge_of((x0, y0, x1, y1), width, height)
        if edge is None:
            sys.exit(f"pin_table: pin {name} does not lie on exactly one edge of the die")
        values = ((x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0)
        rows.append("\t".join([name, layer, edge] + [f"{value:.4f}".rstrip("0").rstrip(".") for value in values]))

    header = [
        f"# Pin places of {args.macro} at {args.revision} (die {width:g} x {height:g} um), written by flow/pin_table.py",
        source,
        "# The build never rewrites this table, so the pins stay where the chip's wires reach them.",
        "# Positions are pin centres, and positions and sizes are in um.",
        "\t".join(COLUMNS),
    ]
    Path(args.out).write_text("\n".join(header + rows) + "\n")
    print(f"pin_table: {len(rows)} pins written to {args.out}")


if __name__ == "__main__":
    main()

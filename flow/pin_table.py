#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

COLUMNS = ("pin", "layer", "edge", "x", "y", "width", "height")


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


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = [edge for edge, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                        ("north", y1 >= height)) if touches]
    return edges[0] if len(edges) == 1 else None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True, help="commit whose abstract holds the pin places")
    parser.add_argument("--revision", required=True, help="name of the layout revision, for the header")
    parser.add_argument("--abstract", default="views/mvdr_engine.lef")
    parser.add_argument("--macro", default="mvdr_engine")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The abstract is read from the commit, not the work tree, because make update-views rewrites it.
    commit = subprocess.run(["git", "rev-parse", "--verify", f"{args.commit}^{{commit}}"], check=True,
                            capture_output=True, text=True).stdout.strip()
    text = subprocess.run(["git", "show", f"{commit}:{args.abstract}"], check=True, capture_output=True,
                          text=True).stdout
    width, height, pins = read_abstract(text, args.macro)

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
        f"# from {args.abstract} at commit {commit}.",
        "# The build never rewrites this table, because make update-views replaces the abstract it came from.",
        "# Positions are pin centres, and positions and sizes are in um.",
        "\t".join(COLUMNS),
    ]
    Path(args.out).write_text("\n".join(header + rows) + "\n")
    print(f"pin_table: {len(rows)} pins written to {args.out}")


if __name__ == "__main__":
    main()

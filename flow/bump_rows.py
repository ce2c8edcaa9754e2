#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

# CHIP BUMP GRID
BUMP = 16.0             # um, square
ROW_PITCH = 50.0        # um
COLUMN_PITCH = 43.2     # um between one rail's columns, as on mvdr_engine
POINT_STEP = 5.4        # um between the three feed points of a bump along its strap
LAYER = "M9"
MESH_LAYER = "M8"        # horizontal straps that take the current from the bump straps
FEED = 1.6               # um, side of the square that the IR check makes of a feed point
GRID = 0.1              # um, the ends of the one-row range are moved inward to it
TOLERANCE = 1e-6

# Row centres are measured from the die's south edge. The offset is the lowest row centre of the
# chip's grid modulo the row pitch, so one period of offsets covers every slot placement.


def fail(message):
    sys.exit(f"bump_rows: {message}")


# DEF
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    nets = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    if not nets:
        fail(f"{path} has no SPECIALNETS section")
    scale = float(units.group(1))
    corners = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) < 2:
        fail(f"{path} has an unreadable DIEAREA")
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    outline = (min(xs), min(ys), max(xs), max(ys))

    segment = re.compile(
        r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)((?:\s+\+\s+\S+\s+\S+)*)"
        r"\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    rails = {}
    for statement in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(POWER|GROUND)\b", statement)
        if not head or not use:
            continue
        straps = []
        mesh = {}
        for name, width, _, x1, y1, x2, y2 in segment.findall(statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if name == LAYER and x1 == x2:
                straps.append({
                    "x": float(x1) / scale,
                    "bottom": min(float(y1), float(y2)) / scale,
                    "top": max(float(y1), float(y2)) / scale,
                    "width": float(width) / scale,
                })
            elif name == MESH_LAYER and y1 == y2 and x1 != x2:
                mesh[float(y1) / scale] = float(width) / scale
        rails[head.group(1)] = {
            "use": use.group(1),
            "straps": sorted(straps, key=lambda strap: strap["x"]),
            "mesh": dict(sorted(mesh.items())),
        }
    return outline, rails


# ROWS
def full_rows(offset, height):
    centres = []
    k = math.floor((BUMP / 2 - offset) / ROW_PITCH) - 1
    while offset + k * ROW_PITCH <= height - BUMP / 2 + TOLERANCE:
        centre = offset + k * ROW_PITCH
        if centre >= BUMP / 2 - TOLERANCE:
            centres.append(round(centre, 6))
        k += 1
    return centres


def offset_table(height):
    marks = {0.0, ROW_PITCH, (BUMP / 2) % ROW_PITCH, (height - BUMP / 2) % ROW_PITCH}
    marks = sorted(mark for mark in marks if 0 <= mark <= ROW_PITCH)
    pieces = []
    for low, high in zip(marks, marks[1:]):
        pieces.append((low, low, True, True, len(full_rows(low, height))))
        pieces.append((low, high, False, False, len(full_rows((low + high) / 2, height))))
    merged = []
    for piece in pieces:
        if merged and merged[-1][4] == piece[4]:
            last = merged[-1]
            merged[-1] = (last[0], piece[1], last[2], piece[3], last[4])
        else:
            merged.append(piece)
    if merged and merged[-1][1] == ROW_PITCH:
        last = merged[-1]
        merged[-1] = (last[0], last[1], last[2], False, last[4])
    return merged


def one_row_range(height):
    # One row is full and neither neighbour is, so the centre lies within the die's bump band
    # and less than a pitch from both of its ends.
    low = max(BUMP / 2, height - BUMP / 2 - ROW_PITCH)
    high = min(height - BUMP / 2, BUMP / 2 + ROW_PITCH)
    if height < BUMP:
        fail(f"no bump fits on a die {height:g} um high")
    if low >= high:
        fail(f"no offset leaves a single full row on a die {height:g} um high")
    return low, high


def candidates(height, rails, bottom):
    low, high = one_row_range(height)
    lowest = math.floor(low / GRID + TOLERANCE) * GRID + GRID
    highest = math.ceil(high / GRID - TOLERANCE) * GRID - GRID
    named = {"low": round(lowest, 3), "middle": round((low + high) / 2, 3), "high": round(highest, 3)}

    # Between two M8 straps of its rail a bump's current runs along the M9 strap first, so the row
    # whose feed points lie furthest from those straps is a candidate of its own.
    steps = int(round((highest - lowest) / 0.01))
    rows = [round(lowest + index * 0.01, 3) for index in range(steps + 1)]
    for name, rail in rails.items():
        if not rail["mesh"]:
            continue
        points = lambda row: [bottom + row + step for step in (-POINT_STEP, 0.0, POINT_STEP)]
        named[f"far-{name}"] = max(rows, key=lambda row: min(abs(point - y) for point in points(row) for y in rail["mesh"]))

        # The IR check passes a feed point's current only to the strap north of it, so its worst
        # row is the one whose points lie furthest below the next M8 strap of the rail. A strap
        # counts as under a feed square unless the two stand at least GRID apart.
        def north(row):
            reach = [max(0.0, y - point) for point in points(row) for y, width in rail["mesh"].items()
                     if y - point > -(width + FEED) / 2 - GRID]
            return min(reach) if reach else 0.0

        named[f"north-{name}"] = max(rows, key=north)
    return named


# COLUMNS
def legal_straps(straps, left, right):
    return [strap for strap in straps if strap["x"] - BUMP / 2 >= left - TOLERANCE and strap["x"] + BUMP / 2 <= right + TOLERANCE]


def column_sets(straps):
    # A column is left out only where its bump would leave the die, so each set starts at a strap
    # with no legal strap a full pitch west of it.
    sets = []
    for start in straps:
        if any(strap["x"] <= start["x"] - COLUMN_PITCH + TOLERANCE for strap in straps):
            continue
        chosen = [start]
        for strap in straps:
            if strap["x"] >= chosen[-1]["x"] + COLUMN_PITCH - TOLERANCE:
                chosen.append(strap)
        sets.append(chosen)
    return sets


def sparsest_columns(rails, outline):
    left, _, right, _ = outline
    options = {}
    for name, rail in rails.items():
        straps = legal_straps(rail["straps"], left, right)
        if not straps:
            fail(f"no {BUMP:g} um bump of {name} fits on a {LAYER} strap inside the die")
        options[name] = column_sets(straps)

    best = None
    names = list(rails)

    def choose(index, picked):
        nonlocal best
        if index == len(names):
            count = sum(len(columns) for columns in picked.values())
            if best is None or count < best[0]:
                best = (count, dict(picked))
            return
        for columns in options[names[index]]:
            clear = all(abs(column["x"] - other["x"]) > BUMP + TOLERANCE
                        for placed in picked.values() for other in placed for column in columns)
            if clear:
                picked[names[index]] = columns
                choose(index + 1, picked)
                del picked[names[index]]

    choose(0, {})
    if best is None:
        fail("no interleaving of the rails' columns keeps their bumps apart")
    return best[1]


def configured_columns(config, rails):
    sources = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
    columns = {}
    for name, rail in rails.items():
        if name not in sources:
            fail(f"{config} has no power.sources.{name}")
        xs = sorted({round(point[1], 6) for point in sources[name] if point[0] == LAYER})
        columns[name] = []
        for x in xs:
            strap = next((strap for strap in rail["straps"] if abs(strap["x"] - x) <= strap["width"] / 2), None)
            if strap is None:
                fail(f"{config} feeds {name} at x {x:g}, off every {LAYER} strap of {name}")
            columns[name].append(dict(strap, x=x))
    return columns


# SOURCES
def sources(columns, rows, outline):
    _, bottom, _, _ = outline
    feed = {}
    for name, straps in columns.items():
        points = []
        for row in rows:
            for strap in straps:
                for step in (-POINT_STEP, 0.0, POINT_STEP):
                    y = bottom + row + step
                    if not strap["bottom"] - TOLERANCE <= y <= strap["top"] + TOLERANCE:
                        fail(f"feed point ({strap['x']:g}, {y:g}) of {name} is off its strap")
                    points.append([LAYER, round(strap["x"], 3), round(y, 3)])
        feed[name] = points
    return feed


def resolve_rows(requested, height, rails, bottom):
    rows = []
    for item in requested:
        try:
            rows.append(float(item))
        except ValueError:
            named = candidates(height, rails, bottom)
            if item not in named:
                fail(f"row {item!r} is neither a centre in um nor one of {', '.join(named)}")
            rows.append(named[item])
    rows.sort()
    for row in rows:
        if not BUMP / 2 - TOLERANCE <= row <= height - BUMP / 2 + TOLERANCE:
            fail(f"a row centred at {row:g} um puts its bumps off the die {height:g} um high")
    for lower, upper in zip(rows, rows[1:]):
        steps = (upper - lower) / ROW_PITCH
        if steps < 1 - TOLERANCE or abs(steps - round(steps)) > TOLERANCE:
            fail(f"rows at {lower:g} and {upper:g} um are not on one {ROW_PITCH:g} um grid")
    grid = full_rows(rows[0] % ROW_PITCH, height)
    if len(grid) != len(rows):
        fail(f"the grid through {rows[0]:g} um has full rows at {', '.join(f'{row:g}' for row in grid)} um, not only those asked for")
    return rows


# TOML
def value(item):
    if isinstance(item, bool):
        return "true" if item else "false"
    if isinstance(item, (int, float)):
        return repr(item)
    if isinstance(item, str):
        return json.dumps(item)
    if isinstance(item, list):
        return "[" + ", ".join(value(entry) for entry in item) + "]"
    return "{ " + ", ".join(f"{key} = {value(entry)}" for key, entry in item.items()) + " }"


def analysis(base, files_dir, feed, command):
    config = tomllib.loads(Path(base).read_text())
    lines = [
        f"# Generated by flow/bump_rows.py from {base}. An analysis of the bump rows, never a sign-off",
        "# configuration:",
        f"#   {command}",
    ]
    tables = ("files", "power", "rebuilt")
    for key, entry in config.items():
        if key not in tables and not isinstance(entry, dict) and not (isinstance(entry, list) and entry and isinstance(entry[0], dict)):
            lines.append(f"{key} = {value(entry)}")

    lines += ["", "[files]"]
    for key, path in config.get("files", {}).items():
        moved = Path(files_dir) / Path(path).name
        if not moved.exists():
            fail(f"{moved} is missing; copy the layout's {Path(path).name} there first")
        lines.append(f"{key} = {value(str(moved))}")

    lines += ["", "[power]"]
    for key, entry in config.get("power", {}).items():
        if key != "sources":
            lines.append(f"{key} = {value(entry)}")
    for name, points in feed.items():
        lines.append(f"sources.{name} = {value(points)}")

    for key, entry in config.items():
        if key in tables:
            continue
        if isinstance(entry, dict):
            lines += ["", f"[{key}]"] + [f"{name} = {value(field)}" for name, field in entry.items()]
        elif isinstance(entry, list) and entry and isinstance(entry[0], dict):
            for table in entry:
                lines += ["", f"[[{key}]]"] + [f"{name} = {value(field)}" for name, field in table.items()]
    return "\n".join(lines) + "\n"


# REPORT
def interval(low, high, low_closed, high_closed):
    if low == high:
        return f"{low:.2f}"
    return f"{'[' if low_closed else '('}{low:.2f}, {high:.2f}{']' if high_closed else ')'}"


def report(outline, rails, columns, label):
    left, bottom, right, top = outline
    height = top - bottom
    print(f"die {right - left:g} x {height:g} um, {BUMP:g} um bumps, rows every {ROW_PITCH:g} um")
    print()
    print(f"{'offset (um)':<18} {'full rows':>9}  row centres (um)")
    for low, high, low_closed, high_closed, count in offset_table(height):
        probe = low if low == high else (low + high) / 2
        centres = [centre - probe for centre in full_rows(probe, height)]
        spans = ", ".join(interval(low + shift, high + shift, low_closed, high_closed) for shift in centres)
        print(f"{interval(low, high, low_closed, high_closed):<18} {count:>9}  {spans or '-'}")
    print()
    low, high = one_row_range(height)
    print(f"one full row: centre in ({low:.2f}, {high:.2f})")
    named = candidates(height, rails, bottom)
    print("one-row candidates: " + ", ".join(f"{key} {row:g}" for key, row in named.items()))
    for name, rail in rails.items():
        print(f"{MESH_LAYER} straps of {name} at y " + ", ".join(f"{y - bottom:g}" for y in rail["mesh"]))
    print()
    print(f"columns ({label}):")
    for name, straps in columns.items():
        print(f"  {name:<6} " + ", ".join(f"{strap['x']:g}" for strap in straps))


def main():
    parser = argparse.ArgumentParser(description="Bump rows over a block's supply straps, and the sign-off feed points they give.")
    parser.add_argument("def_path", metavar="DEF", help="routed DEF whose supply straps the bumps land on")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die in um, in place of the DEF's, with its origin kept")
    parser.add_argument("--columns-from", metavar="CONFIG", help="take each rail's columns from this configuration's power.sources")
    parser.add_argument("--rows", nargs="+", metavar="ROW", help="row centres in um from the south edge, or a one-row candidate: low, middle, high, far-RAIL, north-RAIL")
    parser.add_argument("--base", metavar="CONFIG", help="configuration whose limits, modes and macros the analysis keeps")
    parser.add_argument("--files", metavar="DIR", help="folder that holds the analysed layout's files")
    parser.add_argument("--write", metavar="TOML", help="write the analysis configuration here")
    arguments = parser.parse_args()

    outline, rails = read_def(arguments.def_path)
    if len(rails) < 2:
        fail(f"{arguments.def_path} has {len(rails)} supply nets; a power and a ground rail are needed")
    for name, rail in rails.items():
        if not rail["straps"]:
            fail(f"{arguments.def_path} has no vertical {LAYER} strap on {name}")
    if arguments.die:
        outline = (outline[0], outline[1], outline[0] + arguments.die[0], outline[1] + arguments.die[1])
    height = outline[3] - outline[1]

    if arguments.columns_from:
        columns = configured_columns(arguments.columns_from, rails)
        label = f"from {arguments.columns_from}"
    else:
        columns = sparsest_columns(rails, outline)
        label = f"sparsest, at least {COLUMN_PITCH:g} um apart, bumps wholly on the die"

    if not arguments.rows:
        report(outline, rails, columns, label)
        return

    rows = resolve_rows(arguments.rows, height, rails, outline[1])
    feed = sources(columns, rows, outline)
    if not arguments.write:
        print("[power]")
        for name, points in feed.items():
            print(f"sources.{name} = {value(points)}")
        return

    if not arguments.base or not arguments.files:
        fail("--write needs --base and --files")
    command = "flow/bump_rows.py " + " ".join(sys.argv[1:])
    Path(arguments.write).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.write).write_text(analysis(arguments.base, arguments.files, feed, command))
    print(f"{arguments.write}: rows at {', '.join(f'{row:g}' for row in rows)} um, "
          + ", ".join(f"{name} {len(points) // 3} bumps" for name, points in feed.items()))


if __name__ == "__main__":
    main()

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


def feed_side(columns):
    # The IR check makes each feed point a square as wide as the strap under it.
    return {name: max(strap["width"] for strap in straps) for name, straps in columns.items()}


def feed_points(row, bottom):
    return [bottom + row + step for step in (-POINT_STEP, 0.0, POINT_STEP)]


def far_reach(row, rail, bottom):
    return min(abs(point - y) for point in feed_points(row, bottom) for y in rail["mesh"])


def north_reach(row, rail, bottom, side):
    # The IR check passes a feed point's current only to the strap north of it, so the worst row is
    # the one whose points lie furthest below the next M8 strap of the rail. A strap counts as under
    # a feed square unless the two stand at least GRID apart.
    reach = [max(0.0, y - point) for point in feed_points(row, bottom) for y, width in rail["mesh"].items()
             if y - point > -(width + side) / 2 - GRID + TOLERANCE]
    return min(reach) if reach else 0.0


def clearance(row, rail, bottom, side):
    # Gap between each feed square and the nearest M8 strap of the rail south of it, at its worst.
    gaps = []
    for point in feed_points(row, bottom):
        below = [point - side / 2 - (y + width / 2) for y, width in rail["mesh"].items() if y <= point]
        if below:
            gaps.append(min(below))
    return min(gaps) if gaps else float("inf")


def mesh_pitch(rail):
    levels = list(rail["mesh"])
    steps = sorted({round(upper - lower, 6) for lower, upper in zip(levels, levels[1:])})
    if not steps:
        fail(f"a rail has fewer than two {MESH_LAYER} straps")
    return steps[0]


def rows_between(low, high):
    first = math.ceil(low / 0.01 - TOLERANCE)
    last = math.floor(high / 0.01 + TOLERANCE)
    return [round(index * 0.01, 3) for index in range(first, last + 1)]


def first_maximum(rows, measure):
    values = [measure(row) for row in rows]
    best = max(values)
    return next(row for row, value in zip(rows, values) if value >= best - 1e-6)


def candidates(height, rails, bottom, columns, span=None):
    low, high = one_row_range(height)
    lowest = math.floor(low / GRID + TOLERANCE) * GRID + GRID
    highest = math.ceil(high / GRID - TOLERANCE) * GRID - GRID
    named = {"low": round(lowest, 3), "middle": round((low + high) / 2, 3), "high": round(highest, 3)}

    # Between two M8 straps of its rail a bump's current runs along the M9 strap first, so in every
    # strap period the row whose feed points lie furthest from those straps (far) and the row whose
    # points lie furthest below the next one north (north) are candidates of their own. Each is the
    # first maximum of its period.
    start, stop = span if span else (lowest, highest)
    sides = feed_side(columns)
    for name, rail in rails.items():
        if not rail["mesh"]:
            continue
        pitch = mesh_pitch(rail)
        periods = max(1, math.ceil((stop - start) / pitch - TOLERANCE))
        for index in range(periods):
            rows = rows_between(start + index * pitch, min(stop, start + (index + 1) * pitch - 0.01))
            if not rows:
                continue
            suffix = f"-{index + 1}" if span else ""
            named[f"far-{name}{suffix}"] = first_maximum(rows, lambda row: far_reach(row, rail, bottom))
            named[f"north-{name}{suffix}"] = first_maximum(rows, lambda row: north_reach(row, rail, bottom, sides[name]))
            if not span:
                break
    return named


def sweep_rows(step, height, rails, bottom, columns):
    # A static drop only falls as bumps are added, so one row centred anywhere from the lowest to
    # the highest place of a full bump in one period bounds every offset, two rows included.
    start, stop = BUMP / 2, BUMP / 2 + ROW_PITCH
    if stop > height - BUMP / 2 + TOLERANCE:
        fail(f"a row centred at {stop:g} um puts its bumps off the die {height:g} um high")
    if not step > 0:
        fail(f"the sweep step must be positive, not {step:g}")
    samples = {}
    count = math.floor((stop - start) / step + TOLERANCE)
    for index in range(count + 1):
        samples[round(start + index * step, 3)] = "grid"
    if abs(start + count * step - stop) > TOLERANCE:
        samples[round(stop, 3)] = "grid"
    named = candidates(height, rails, bottom, columns, span=(start, stop))
    for key, row in named.items():
        if not key.startswith(("far-", "north-")):
            continue
        for shift, label in ((-GRID, "-0.1"), (0.0, ""), (GRID, "+0.1")):
            place = round(row + shift, 3)
            if start - TOLERANCE <= place <= stop + TOLERANCE:
                samples.setdefault(place, key + label)
    return dict(sorted(samples.items())), named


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
        if not xs:
            fail(f"{config} has no {LAYER} feed point of {name}")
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


def resolve_rows(requested, height, rails, bottom, columns, single=False):
    rows = []
    for item in requested:
        try:
            rows.append(float(item))
        except ValueError:
            named = candidates(height, rails, bottom, columns)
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
    if single:
        if len(rows) != 1:
            fail(f"--single takes one row, not {len(rows)}")
        return rows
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
        moved = Path(files_dir) / Path(path).name if files_dir else Path(path)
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
    named = candidates(height, rails, bottom, columns)
    print("one-row candidates: " + ", ".join(f"{key} {row:g}" for key, row in named.items()))
    sides = feed_side(columns)
    for name, rail in rails.items():
        print(f"{MESH_LAYER} straps of {name} at y " + ", ".join(f"{y - bottom:g}" for y in rail["mesh"])
              + f"; feed squares {sides[name]:g} um")
    print()
    print(f"columns ({label}):")
    for name, straps in columns.items():
        print(f"  {name:<6} " + ", ".join(f"{strap['x']:g}" for strap in straps))


def sweep_report(samples, named, rails, bottom, columns, step):
    sides = feed_side(columns)
    print(f"one row from {BUMP / 2:g} to {BUMP / 2 + ROW_PITCH:g} um every {step:g} um, and each rail's far and north rows of every {MESH_LAYER} period, 0.1 um either side")
    print()
    print(f"{'candidate':<14} {'row (um)':>9}  {'reach (um)':>10}  {'clearance (um)':>14}")
    for key, row in named.items():
        if not key.startswith(("far-", "north-")):
            continue
        kind, name = key.split("-")[:2]
        if kind == "far":
            reach = far_reach(row, rails[name], bottom)
            gap = ""
        else:
            reach = north_reach(row, rails[name], bottom, sides[name])
            gap = clearance(row, rails[name], bottom, sides[name])
            if gap < GRID - TOLERANCE:
                fail(f"the feed square of {key} at {row:g} um overlaps the {MESH_LAYER} strap south of it ({gap:.3f} um)")
            gap = f"{gap:.3f}"
        print(f"{key:<14} {row:>9.2f}  {reach:>10.2f}  {gap:>14}")
    print()
    print(f"{len(samples)} samples")


def main():
    parser = argparse.ArgumentParser(description="Bump rows over a block's supply straps, and the sign-off feed points they give.")
    parser.add_argument("def_path", metavar="DEF", help="routed DEF whose supply straps the bumps land on")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die in um, in place of the DEF's, with its origin kept")
    parser.add_argument("--columns-from", metavar="CONFIG", help="take each rail's columns from this configuration's power.sources")
    parser.add_argument("--rows", nargs="+", metavar="ROW", help="row centres in um from the south edge, or a one-row candidate: low, middle, high, far-RAIL, north-RAIL")
    parser.add_argument("--base", metavar="CONFIG", help="configuration whose limits, modes and macros the analysis keeps")
    parser.add_argument("--files", metavar="DIR", help="folder that holds the analysed layout's files")
    parser.add_argument("--write", metavar="TOML", help="write the analysis configuration here")
    parser.add_argument("--single", action="store_true", help="feed one row even where the chip's grid gives the die two, as a bound")
    parser.add_argument("--sweep", type=float, metavar="STEP", help="list the one-row samples of the sweep, and with --write-dir write an analysis for each")
    parser.add_argument("--write-dir", metavar="DIR", help="folder for the sweep's analyses and its list of samples, samples.tsv")
    parser.add_argument("--prefix", metavar="NAME", help="name of the sweep's analyses, NAME_ROW.toml")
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

    if arguments.sweep is not None:
        samples, named = sweep_rows(arguments.sweep, height, rails, outline[1], columns)
        sweep_report(samples, named, rails, outline[1], columns, arguments.sweep)
        if not arguments.write_dir:
            for row, kind in samples.items():
                print(f"{row:.2f}\t{kind}")
            return
        if not arguments.base or not arguments.prefix:
            fail("--write-dir needs --base and --prefix")
        folder = Path(arguments.write_dir)
        folder.mkdir(parents=True, exist_ok=True)
        lines = ["name\trow_um\tkind"]
        for row, kind in samples.items():
            name = f"{arguments.prefix}_{row:.2f}"
            feed = sources(columns, [row], outline)
            command = "flow/bump_rows.py " + " ".join(sys.argv[1:])
            (folder / f"{name}.toml").write_text(analysis(arguments.base, arguments.files, feed, command))
            lines.append(f"{name}\t{row:.2f}\t{kind}")
        (folder / "samples.tsv").write_text("\n".join(lines) + "\n")
        print(f"{folder}: {len(samples)} analyses")
        return

    if not arguments.rows:
        report(outline, rails, columns, label)
        return

    rows = resolve_rows(arguments.rows, height, rails, outline[1], columns, arguments.single)
    feed = sources(columns, rows, outline)
    if not arguments.write:
        print("[power]")
        for name, points in feed.items():
            print(f"sources.{name} = {value(points)}")
        return

    if not arguments.base:
        fail("--write needs --base")
    command = "flow/bump_rows.py " + " ".join(sys.argv[1:])
    Path(arguments.write).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.write).write_text(analysis(arguments.base, arguments.files, feed, command))
    print(f"{arguments.write}: rows at {', '.join(f'{row:g}' for row in rows)} um, "
          + ", ".join(f"{name} {len(points) // 3} bumps" for name, points in feed.items()))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# RULES
# The first rule that holds names an endpoint's cause.
CLOCK_PS = 25.0          # launch latency less capture latency and the CRPR credit
WIRE_SHARE = 0.10        # wire delay over cell and wire delay
FANOUT = 20              # loads on one net of the path
LVT_SHARE = 0.50         # LVT cells' part of the cell delay
RULES = [
    ("port", "the path starts at an input port or ends at an output port"),
    ("macro", "the path starts or ends at a memory macro (fakeram7_128x64, fakeregfile_32x46)"),
    ("clock", f"the capture clock arrives more than {CLOCK_PS:.0f} ps before the launch clock, "
              "after the reconvergence credit"),
    ("wire", f"wires carry more than {WIRE_SHARE:.0%} of the data path delay"),
    ("fanout", f"a net of the path drives more than {FANOUT} pins"),
    ("vt", f"LVT cells carry more than {LVT_SHARE:.0%} of the cell delay"),
    ("depth", "none of the above: the logic depth itself"),
]
CAUSES = [name for name, _ in RULES]

# TABLES
COLUMNS = ["endpoint", "startpoint", "slack_ps", "stages", "cell_ps", "wire_ps", "max_fanout", "lvt_cells",
           "lvt_share", "launch_ps", "capture_ps", "crpr_ps", "start_kind", "end_kind", "start_cell", "end_cell",
           "length_um"]
NUMBERS = {"slack_ps": float, "stages": int, "cell_ps": float, "wire_ps": float, "max_fanout": int,
           "lvt_cells": int, "lvt_share": float, "launch_ps": float, "capture_ps": float, "crpr_ps": float,
           "length_um": float}
KINDS = {"register", "macro", "port"}
SUMMARY_KEYS = {"layout", "parasitics", "grade", "failing_endpoints"}


class Fault(Exception):
    pass


def read_lines(path):
    if not Path(path).is_file():
        raise Fault(f"no file {path}")
    text = Path(path).read_text()
    if not text.endswith("\n"):
        raise Fault(f"{path} ends inside a line")
    return text.splitlines()


def read_paths(path):
    """Summary and failing paths of one timing run."""
    summary = {}
    rows = []
    header = None
    for number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{number}"
        if line.startswith("# "):
            words = line[2:].split()
            if not words or words[0] not in SUMMARY_KEYS or words[0] in summary:
                raise Fault(f"{where}: unknown summary line")
            summary[words[0]] = words[1:]
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                raise Fault(f"{where}: column header missing or changed")
            header = fields
            continue
        if len(fields) != len(COLUMNS):
            raise Fault(f"{where}: {len(fields)} fields where {len(COLUMNS)} were expected")
        row = dict(zip(COLUMNS, fields))
        try:
            for key, kind in NUMBERS.items():
                row[key] = kind(row[key])
        except ValueError as error:
            raise Fault(f"{where}: {error}")
        if row["start_kind"] not in KINDS or row["end_kind"] not in KINDS:
            raise Fault(f"{where}: unknown start or end kind")
        if row["slack_ps"] >= 0:
            raise Fault(f"{where}: an endpoint that does not fail")
        rows.append(row)
    if set(summary) != SUMMARY_KEYS or header is None:
        raise Fault(f"{path}: summary or column header missing")
    try:
        grade = summary["grade"]
        failing = summary["failing_endpoints"]
        summary["period_ps"] = float(grade[grade.index("period_ps") + 1])
        summary["failing"] = int(failing[0])
        summary["worst_ps"] = float(failing[failing.index("worst_ps") + 1])
        summary["total_ps"] = float(failing[failing.index("total_ps") + 1])
    except (ValueError, IndexError) as error:
        raise Fault(f"{path}: summary unreadable ({error})")
    if summary["failing"] != len(rows):
        raise Fault(f"{path}: the timer counts {summary['failing']} failing endpoints, the table holds {len(rows)}")
    if len({row["endpoint"] for row in rows}) != len(rows):
        raise Fault(f"{path}: an endpoint listed twice")
    if rows and abs(min(row["slack_ps"] for row in rows) - summary["worst_ps"]) > 0.01:
        raise Fault(f"{path}: worst row differs from the timer's worst slack")
    return summary, rows


def read_slacks(path):
    """Setup slack of every endpoint, from the table written beside the paths."""
    lines = read_lines(path)
    if not lines or lines[0] != "endpoint\tslack_ps":
        raise Fault(f"{path}: column header missing or changed")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 2 or fields[0] in slacks:
                raise ValueError
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            raise Fault(f"{path}:{number}: unreadable row")
    if not slacks:
        raise Fault(f"{path}: no endpoint")
    return slacks


def read_reference(path):
    """Setup slack of every endpoint in the sign-off's table, in ps."""
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[:3] != ["slack", "max", "setup"]:
            continue
        try:
            if len(fields) != 7 or fields[5] in slacks:
                raise ValueError
            slacks[fields[5]] = float(fields[4]) * 1000
        except ValueError:
            raise Fault(f"{path}:{number}: unreadable setup row")
    if not slacks:
        raise Fault(f"{path}: no setup rows")
    return slacks


# CLASSES
def unit(endpoint):
    """First level of the endpoint's instance, and the second within the solver."""
    instance = endpoint.rsplit("/", 1)[0] if "/" in endpoint else ""
    levels = instance.split(".")[:-1]
    if not levels:
        return "top"
    if levels[0] == "u_solver" and len(levels) > 1:
        return ".".join(levels[:2])
    return levels[0]


def skew(row):
    return row["launch_ps"] - row["capture_ps"] - row["crpr_ps"]


def wire_share(row):
    delay = row["cell_ps"] + row["wire_ps"]
    return row["wire_ps"] / delay if delay > 0 else 0.0


def cause(row):
    if "port" in (row["start_kind"], row["end_kind"]):
        return "port"
    if "macro" in (row["start_kind"], row["end_kind"]):
        return "macro"
    if skew(row) > CLOCK_PS:
        return "clock"
    if wire_share(row) > WIRE_SHARE:
        return "wire"
    if row["max_fanout"] > FANOUT:
        return "fanout"
    if row["lvt_share"] > LVT_SHARE:
        return "vt"
    return "depth"


# REPORT
def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    lines = []
    for line in [header] + rows:
        cells = [str(cell).ljust(width) if column < 1 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(line, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def report(summary, rows, slacks):
    lines = [f"SETUP GAP AT GRADE {summary['grade'][0]} (period {summary['period_ps']:.2f} ps, SS)", "",
             f"layout      {summary['layout'][0]}", f"parasitics  {summary['parasitics'][0]}", "",
             f"{len(rows)} of {len(slacks)} endpoints fail, worst {summary['worst_ps']:.1f} ps, "
             f"total {summary['total_ps']:.1f} ps.", ""]

    lines += ["RULES", "The first rule that holds names an endpoint's cause."]
    lines += [f"  {name:7} {text}" for name, text in RULES]
    lines += ["Stages are the cells passed after the launching register, macro or port. Cell delay includes the",
              "launching arc; wire delay is the sum of the net arcs. The LVT figures count the cells with an arc",
              "on the data path, the launching register included. Length is the Manhattan distance between",
              "the centres of the cells passed, in um.", ""]

    for row in rows:
        row["unit"] = unit(row["endpoint"])
        row["cause"] = cause(row)
    units = sorted({row["unit"] for row in rows})
    causes = [name for name in CAUSES if any(row["cause"] == name for row in rows)]
    counts = []
    for name in units + ["all"]:
        members = [row for row in rows if name in ("all", row["unit"])]
        line = [name]
        for kind in causes + ["all"]:
            chosen = [row["slack_ps"] for row in members if kind in ("all", row["cause"])]
            line.append(f"{len(chosen)} / {min(chosen):.1f}" if chosen else "-")
        counts.append(line)
    lines += ["FAILING ENDPOINTS BY UNIT AND CAUSE (count / worst slack in ps)"]
    lines += table(["unit"] + causes + ["all"], counts) if rows else ["none"]
    tree = sum(1 for row in rows if skew(row) > -row["slack_ps"])
    lines += ["", f"{tree} of {len(rows)} failing endpoints lose more to the clock tree than they miss by.", ""]

    worst = []
    for name in units:
        for kind in causes:
            members = [row for row in rows if row["unit"] == name and row["cause"] == kind]
            if members:
                worst.append(min(members, key=lambda row: row["slack_ps"]))
    lines += ["WORST PATH OF EACH CLASS"]
    paths = [[row["unit"], row["cause"], f"{row['slack_ps']:.1f}", row["stages"], f"{row['cell_ps']:.0f}",
              f"{wire_share(row):.1%}", row["max_fanout"], f"{row['lvt_cells']}", f"{row['lvt_share']:.0%}",
              f"{row['launch_ps']:.1f}", f"{row['capture_ps']:.1f}", f"{row['crpr_ps']:.1f}",
              f"{row['length_um']:.0f}"] for row in worst]
    lines += table(["unit", "cause", "slack", "stages", "cell", "wire", "fanout", "lvt", "lvt delay",
                    "launch", "capture", "crpr", "length"], paths) if worst else ["none"]
    lines.append("")
    for row in worst:
        lines += [f"{row['unit']} {row['cause']}: {row['startpoint']} ({row['start_cell']})",
                  f"  to {row['endpoint']} ({row['end_cell']})"]
    return lines + [""]


def compare_reference(slacks, reference, path):
    """Slacks of this run against the sign-off's, endpoint by endpoint."""
    common = sorted(set(slacks) & set(reference))
    if not common:
        raise Fault(f"{path}: no endpoint in common")
    only_here = set(slacks) - set(reference)
    ports = sum(1 for name in only_here if "/" not in name)
    differences = [(slacks[name] - reference[name], name) for name in common]
    largest, name = max(differences, key=lambda item: abs(item[0]))
    failing_here = {name for name in common if slacks[name] < 0}
    failing_there = {name for name in common if reference[name] < 0}
    return ["SLACK AGAINST THE SIGN-OFF TABLE", f"reference   {path}",
            f"{len(common)} endpoints in both, {len(only_here)} only here ({ports} of them output ports), "
            f"{len(set(reference) - set(slacks))} only there.",
            f"Largest difference {largest:+.2f} ps at {name} ({slacks[name]:.2f} here, {reference[name]:.2f} there).",
            f"Mean difference {sum(item[0] for item in differences) / len(differences):+.3f} ps, "
            f"{sum(1 for item in differences if abs(item[0]) > 1)} endpoints differ by more than 1 ps.",
            f"Worst here {min(slacks[name] for name in common):.2f} ps, "
            f"there {min(reference[name] for name in common):.2f} ps.",
            f"Failing here {len(failing_here)}, there {len(failing_there)}, "
            f"in both {len(failing_here & failing_there)}.", ""]


def compare_before(before_rows, slacks, out):
    """The failing endpoints of an earlier layout and their slack in this one."""
    with open(out, "w") as listing:
        listing.write("endpoint\tunit\tslack_before_ps\tslack_here_ps\n")
        for row in sorted(before_rows, key=lambda row: row["slack_ps"]):
            here = slacks.get(row["endpoint"])
            listing.write(f"{row['endpoint']}\t{unit(row['endpoint'])}\t{row['slack_ps']:.3f}\t"
                          f"{'absent' if here is None else f'{here:.3f}'}\n")
    lines = ["FAILING ENDPOINTS OF THE EARLIER LAYOUT", f"listing     {out}"]
    counts = []
    for name in sorted({unit(row["endpoint"]) for row in before_rows}) + ["all"]:
        members = [row for row in before_rows if name in ("all", unit(row["endpoint"]))]
        present = [slacks[row["endpoint"]] for row in members if row["endpoint"] in slacks]
        counts.append([name, len(members), len(members) - len(present), sum(1 for slack in present if slack < 0),
                       f"{min(present):.1f}" if present else "-",
                       f"{min(row['slack_ps'] for row in members):.1f}"])
    lines += table(["unit", "failing before", "absent here", "failing here", "worst here", "worst before"], counts)
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="failing paths from flow/gap_report.tcl")
    parser.add_argument("--endpoints", required=True, help="slack of every endpoint from the same run")
    parser.add_argument("--reference", help="sign-off slack table of the same layout")
    parser.add_argument("--before", help="failing paths of an earlier layout at the same grade")
    parser.add_argument("--listing", help="where the earlier layout's endpoints are listed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        summary, rows = read_paths(args.paths)
        slacks = read_slacks(args.endpoints)
        if sum(1 for slack in slacks.values() if slack < 0) != len(rows):
            raise Fault(f"{args.endpoints} and {args.paths} count different failing endpoints")
        lines = report(summary, rows, slacks)
        if args.reference:
            lines += compare_reference(slacks, read_reference(args.reference), args.reference)
        if args.before:
            if not args.listing:
                raise Fault("--before needs --listing")
            lines += compare_before(read_paths(args.before)[1], slacks, args.listing)
    except Fault as fault:
        print(f"GAP FAIL: {fault}")
        sys.exit(1)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

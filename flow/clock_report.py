#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# BOUNDS
# Skew is held to 5% of the period that each corner's table gives from the constraints.
SLEW_PS = 60.0
LATEST_PS = 300.0
SKEW_SHARE = 0.05

# CLASSES
CORNERS = ("SS", "FF")
FLOPS = {"plain": "plain flops", "gated": "gated flops", "regfile": "register-file flops"}
MEMORIES = {"transform_sram": ("transform SRAM clock pins", "SRAMs", 4),
            "covariance_bank": ("covariance bank clock pins", "banks", 8)}
LABELS = {**FLOPS, **{name: label for name, (label, _, _) in MEMORIES.items()}, "clock_gates": "clock gate clock pins"}
COLUMNS = ["class", "pins", "unclocked", "earliest_ps", "latest_ps", "worst_slew_ps",
           "earliest_pin", "latest_pin", "slowest_pin"]


# TABLES
def read_table(path, faults):
    """Rows of one corner's table by class; whatever can't be read becomes a fault."""
    rows = {}
    if not Path(path).is_file():
        faults.append(f"no table {path}")
        return rows
    text = Path(path).read_text().splitlines()
    periods = [line.split()[2] for line in text if line.startswith("# period_ps ")]
    try:
        if len(periods) != 1:
            raise ValueError
        rows["period_ps"] = float(periods[0])
    except ValueError:
        faults.append(f"{path}: no single period line")
    lines = [line for line in text if line and not line.startswith("#")]
    if not lines or lines[0].split("\t") != COLUMNS:
        faults.append(f"{path}: header missing or changed")
        return rows
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS) or fields[0] not in LABELS or fields[0] in rows:
                raise ValueError
            row = dict(zip(COLUMNS, fields))
            row["pins"], row["unclocked"] = int(row["pins"]), int(row["unclocked"])
            for column in ("earliest_ps", "latest_ps", "worst_slew_ps"):
                row[column] = None if row[column] == "-" else float(row[column])
        except ValueError:
            faults.append(f"{path}: unparsed line {number}: {line}")
            continue
        rows[fields[0]] = row
    return rows


def judge(corner, rows, faults):
    """Lines of one corner's table and checks."""
    lines = [f"CORNER {corner}", "",
             f"{'class':<30}{'pins':>6}{'earliest':>10}{'latest':>10}{'skew':>8}{'slew':>8}"]
    checks = []
    slowest = None
    period = rows.pop("period_ps", None)
    skew_bound = SKEW_SHARE * period if period else 0.0
    if period:
        lines[1:1] = ["", f"period {period:.2f} ps, skew bound {skew_bound:.2f} ps"]
    else:
        faults.append(f"{corner}: no period, so no skew bound")

    def hold(figure, value, bound, where=""):
        verdict = "pass" if value <= bound else "FAIL"
        checks.append(f"{figure:<44}{value:>8.2f}{bound:>10.2f}  {verdict}  {where}".rstrip())
        if verdict == "FAIL":
            faults.append(f"{corner}: {figure} {value:.2f} ps, at most {bound:.2f} ps {where}".rstrip())

    for name, label in LABELS.items():
        row = rows.get(name)
        if row is None:
            faults.append(f"{corner}: no row for {label}")
            continue
        if row["pins"] == 0 or row["earliest_ps"] is None:
            faults.append(f"{corner}: no clocked pin among {label}")
            lines.append(f"{label:<30}{row['pins']:>6}{'-':>10}{'-':>10}{'-':>8}{'-':>8}")
            continue
        if row["unclocked"]:
            faults.append(f"{corner}: {row['unclocked']} of {row['pins']} {label} reached by no clock")
        if name in MEMORIES and row["pins"] != MEMORIES[name][2]:
            faults.append(f"{corner}: {row['pins']} {label}, expected {MEMORIES[name][2]}")
        skew = row["latest_ps"] - row["earliest_ps"]
        lines.append(f"{label:<30}{row['pins']:>6}{row['earliest_ps']:>10.1f}{row['latest_ps']:>10.1f}"
                     f"{skew:>8.1f}{row['worst_slew_ps']:>8.1f}")
        if slowest is None or row["worst_slew_ps"] > slowest["worst_slew_ps"]:
            slowest = row
        if name == "clock_gates":
            continue
        hold(f"latest arrival, {label}", row["latest_ps"], LATEST_PS, row["latest_pin"])
        hold(f"skew, {label}", skew, skew_bound)

    if slowest is not None:
        hold("slew at any clock pin", slowest["worst_slew_ps"], SLEW_PS, slowest["slowest_pin"])
    flops = [rows[name] for name in FLOPS if name in rows and rows[name]["earliest_ps"] is not None]
    if len(flops) == len(FLOPS):
        earliest = min(row["earliest_ps"] for row in flops)
        latest = max(row["latest_ps"] for row in flops)
        lines.append(f"{'all flops':<30}{sum(row['pins'] for row in flops):>6}{earliest:>10.1f}{latest:>10.1f}"
                     f"{latest - earliest:>8.1f}")
        hold("skew, all flops", latest - earliest, skew_bound)
        for name, (_, short, _) in MEMORIES.items():
            row = rows.get(name)
            if row and row["earliest_ps"] is not None:
                hold(f"{short} ahead of the earliest flop", earliest - row["earliest_ps"], 0.0, row["earliest_pin"])
                hold(f"{short} behind the latest flop", row["latest_ps"] - latest, 0.0, row["latest_pin"])
    else:
        faults.append(f"{corner}: the flops' window needs every flop class")
    return lines + ["", f"{'check':<44}{'ps':>8}{'bound':>10}", *checks, ""]


# DAMAGED COPIES
def damage(args):
    """Copy of a SPEF with the capacitance of the net on one pin multiplied."""
    instance, _, pin = args.pin.rpartition(":")
    escaped = re.sub(r"([.\[\]])", r"\\\1", instance)
    lines = Path(args.damage).read_text().splitlines()
    names = {}
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            break
        if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
            names[fields[0]] = fields[1]
    index = next((number for number, name in names.items() if name == escaped), escaped)
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif start is not None and line.startswith(f"*I {index}:{pin} "):
            break
    else:
        raise SystemExit(f"damage: no net on {args.pin}")
    header = lines[start].split()
    lines[start] = f"{header[0]} {header[1]} {float(header[2]) * args.factor:g}"
    number = lines.index("*CAP", start) + 1
    while lines[number] != "*RES" and lines[number] != "*END":
        fields = lines[number].split()
        lines[number] = " ".join(fields[:-1] + [f"{float(fields[-1]) * args.factor:g}"])
        number += 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    net = names.get(header[1], header[1]).replace("\\", "")
    print(f"damage: capacitance of net {net} on {args.pin} multiplied by {args.factor:g}")


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", nargs="+", default=[], help="CORNER=PATH")
    parser.add_argument("--out", required=True)
    parser.add_argument("--damage", help="SPEF to copy with one clock net's capacitance multiplied")
    parser.add_argument("--pin", help="INSTANCE:PIN on the net to damage")
    parser.add_argument("--factor", type=float, default=100.0)
    args = parser.parse_args()
    if args.damage and not args.pin:
        parser.error("--damage needs --pin")
    if args.damage:
        damage(args)
        return

    faults = []
    tables = dict(entry.split("=", 1) for entry in args.table if "=" in entry)
    lines = ["Clock tree of mvdr_engine, generated by flow/clock_report.py", "",
             "Arrivals are the rising edge at each pin from the clk port, in ps, without the 5% derates.",
             "Skew is the latest less the earliest arrival of a class.", f"Tables: {' '.join(args.table)}", ""]
    for corner in CORNERS:
        if corner not in tables:
            faults.append(f"no table for corner {corner}")
            continue
        lines += judge(corner, read_table(tables[corner], faults), faults)
    lines += ["VERDICT", ""] + [f"FAIL: {fault}" for fault in faults]
    lines.append("CLOCK FAIL" if faults else "CLOCK PASS")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

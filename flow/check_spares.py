#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import area, read_lef, read_sites  # noqa: E402
from spares import Rows, nearest_distance, read_def, read_nets  # noqa: E402

# LIMITS
REACH_LIMIT = 20.0        # um, from any row site to the nearest grid cluster centre
CLOCK_PORT = "clk"
ENABLE_PORT = "scan_en"
TIE_MASTERS = ("TIELO", "TIEHI")
PASSING = ("BUF", "INV")  # cells that a clock, scan_en or a shift link may pass through


def read_table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line.strip()]


# CONNECTIVITY
class Layout:
    def __init__(self, design, nets, masters):
        self.components = design["components"]
        self.ports = design["pins"]
        self.masters = masters
        self.nets = nets
        self.net_of = {}
        for net, terms in nets.items():
            for term in terms:
                self.net_of[term] = net

    def master(self, inst):
        return self.components[inst]["master"]

    def direction(self, inst, pin):
        if inst == "PIN":
            # A port that the block reads drives its net.
            return "OUTPUT" if self.ports.get(pin, {}).get("direction") == "INPUT" else "INPUT"
        return self.masters[self.master(inst)]["pins"].get(pin, {}).get("direction", "INPUT")

    def driver(self, net):
        for term in self.nets.get(net, []):
            if self.direction(*term) == "OUTPUT":
                return term
        return None

    def loads(self, net):
        return [term for term in self.nets.get(net, []) if self.direction(*term) != "OUTPUT"]

    def source(self, net):
        """The first driver back from a net that is neither a buffer nor an inverter, with the number of
        inverters on the way."""
        inverted = 0
        for _ in range(64):
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN" or not self.master(driver[0]).startswith(PASSING):
                return driver, inverted
            inverted += self.master(driver[0]).startswith("INV")
            net = self.net_of.get((driver[0], "A"))
        return None, inverted

    def reached(self, net):
        """The loads that a net reaches through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if inst != "PIN" and self.master(inst).startswith(PASSING) and pin == "A":
                    pending.append(self.net_of.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    def is_tie(self, net):
        driver = self.driver(net) if net else None
        return driver is not None and driver[0] != "PIN" and self.master(driver[0]).startswith(TIE_MASTERS)


# CHECKS
def check_spare(layout, row, spares):
    """Faults of a spare whatever its use, and the pins that it has off its unused state."""
    inst, kind = row["instance"], row["kind"]
    faults, used = [], []
    component = layout.components.get(inst)
    if component is None:
        return [f"{inst} is missing"], used
    if inst in layout.nets:
        faults.append(f"{inst} shares its name with a net, which a netlist reader refuses")
    if component["master"] != row["master"]:
        faults.append(f"{inst} is {component['master']}, planned {row['master']}")
    if component["status"] not in ("PLACED", "FIXED"):
        faults.append(f"{inst} is {component['status']}")
    master = layout.masters[component["master"]]
    for pin, info in master["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        net = layout.net_of.get((inst, pin))
        output = info["direction"] == "OUTPUT"
        if kind == "tie":
            others = [term for term in layout.loads(net) if term[0] not in spares] if net else []
            if not net or not layout.loads(net):
                faults.append(f"{inst}/{pin} ties nothing")
            if others:
                used.append(f"{pin} drives {others[0][0]}/{others[0][1]}")
        elif kind == "flop" and pin == "CLK":
            source, inverted = layout.source(net)
            if source != ("PIN", CLOCK_PORT) or inverted % 2:
                faults.append(f"{inst}/CLK is not on the clock tree from {CLOCK_PORT} (reached {source})")
        elif kind == "flop" and pin == "SE":
            source, inverted = layout.source(net)
            if source != ("PIN", ENABLE_PORT) or inverted % 2:
                faults.append(f"{inst}/SE is not on {ENABLE_PORT} (reached {source})")
        elif kind == "flop" and pin == "SI":
            if not net or layout.driver(net) is None:
                faults.append(f"{inst}/SI is not on a scan chain")
        elif kind == "flop" and output:
            ends = layout.reached(net) if net else []
            if not ends:
                faults.append(f"{inst}/{pin} drives no scan chain")
            for end in ends:
                chained = (end[0] == "PIN" and end[1].startswith("scan_out")) or end[1] == "SI"
                if not chained:
                    used.append(f"{pin} drives {end[0]}/{end[1]}")
        elif output:
            if net and len(layout.nets.get(net, [])) > 1:
                load = next(term for term in layout.nets[net] if term != (inst, pin))
                used.append(f"{pin} drives {load[0]}/{load[1]}")
        elif not layout.is_tie(net):
            used.append(f"{pin} on {net or 'no net'}, not a tie")
    return faults, used


def standard_cell(masters, name):
    cell = masters.get(name)
    return (cell is not None and cell["class"].startswith("CORE")
            and cell["class"] not in ("CORE WELLTAP", "CORE SPACER")
            and not name.startswith(("DECAP", "FILLER")))


# DAMAGED COPY
def damage(def_path, table, out, mapped):
    """A copy of the DEF with the A input of the first spare NAND2 that no ECO maps moved off its tie
    onto a functional net."""
    text = Path(def_path).read_text()
    inst = next((row["instance"] for row in table if row["kind"] == "nand2" and row["instance"] not in mapped), None)
    if inst is None:
        raise SystemExit("damage: every spare NAND2 is in the mapping")
    term = f" ( {inst} A )"
    if text.count(term) != 1:
        raise SystemExit(f"damage: {inst}/A is not on exactly one net")
    text = text.replace(term, "", 1)
    start = text.index("\nNETS ")
    for match in re.finditer(r"^(\s*- \S+)( \( (\S+) (\S+) \))", text[start:], re.M):
        if match.group(3) != "PIN" and not match.group(3).startswith("spare_"):
            at = start + match.end(1)
            text = text[:at] + term + text[at:]
            print(f"damage: {inst}/A moved onto net {match.group(1).split()[-1]}")
            break
    Path(out).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="legalized or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="the plan's table of spares")
    parser.add_argument("--mapping", help="table whose column 'instance' lists the spares that an ECO uses")
    parser.add_argument("--report", help="report to write")
    parser.add_argument("--damage", help="write a copy of the DEF with a spare NAND2's input on a functional net")
    args = parser.parse_args()

    table = read_table(args.spares)
    if not table:
        raise SystemExit(f"spares: {args.spares} lists no spares")
    mapped = set()
    if args.mapping:
        mapped = {row["instance"] for row in read_table(args.mapping)}
    if args.damage:
        damage(args.def_file, table, args.damage, mapped)
        return

    masters = read_lef(args.lef)
    sites = read_sites(args.lef)
    design = read_def(args.def_file)
    layout = Layout(design, read_nets(design["text"]), masters)
    spares = {row["instance"] for row in table}
    faults = [f"{name} is in the mapping but not a spare" for name in sorted(mapped - spares)]

    # USE OF EACH SPARE
    states = {}
    for row in table:
        found, used = check_spare(layout, row, spares)
        faults += found
        states[row["instance"]] = used
        if row["instance"] in mapped and not used:
            faults.append(f"{row['instance']} is mapped but unused")
        elif row["instance"] not in mapped and used:
            faults.append(f"{row['instance']} is used: {used[0]}")

    # DISTANCE FROM THE ROW SITES
    # Each cluster's centre is that of its cells' bounding box as placed.
    boxes = {}
    for row in table:
        component = layout.components.get(row["instance"])
        if component is None:
            continue
        width, height = masters[component["master"]]["size"]
        box = boxes.setdefault(row["cluster"], [1e9, 1e9, -1e9, -1e9])
        box[:] = [min(box[0], component["x"]), min(box[1], component["y"]),
                  max(box[2], component["x"] + width), max(box[3], component["y"] + height)]
    clusters = {}
    for row in table:
        clusters.setdefault(row["cluster"], {"kind": row["kind"], "planned": (float(row["cluster_x_um"]),
                                            float(row["cluster_y_um"])), "cells": 0})
        clusters[row["cluster"]]["cells"] += 1
    names = sorted(boxes)
    centres = [((boxes[name][0] + boxes[name][2]) / 2, (boxes[name][1] + boxes[name][3]) / 2) for name in names]
    rows = Rows(design["rows"], sites[design["rows"][0]["site"]][1])
    site_x, site_y = rows.sites()
    # Port groups hold no gates, so the reach counts grid clusters alone.
    grid = [index for index, name in enumerate(names) if name.startswith("g")]
    distance, nearest = nearest_distance(site_x, site_y, [centres[index] for index in grid])
    owner = numpy.asarray(grid)[nearest]
    worst = int(distance.argmax())
    if distance[worst] > REACH_LIMIT:
        faults.append(f"row site ({site_x[worst]:.2f}, {site_y[worst]:.2f}) is {distance[worst]:.2f} um from the "
                      f"nearest grid cluster centre, over {REACH_LIMIT:g}")

    # REPORT
    kinds = Counter((row["kind"], row["master"]) for row in table if row["instance"] in layout.components)
    spare_area = sum(area(masters, row["master"]) for row in table if row["instance"] in layout.components)
    design_area = sum(area(masters, component["master"]) for name, component in layout.components.items()
                      if name not in spares and standard_cell(masters, component["master"]))
    lines = [f"spare cells of {args.def_file}", ""]
    lines.append(f"{'kind':8} {'master':22} {'count':>6} {'area_um2':>9}")
    for (kind, master), count in sorted(kinds.items()):
        lines.append(f"{kind:8} {master:22} {count:6d} {count * area(masters, master):9.2f}")
    lines.append(f"{'total':31} {sum(kinds.values()):6d} {spare_area:9.2f}")
    lines.append("")
    lines.append(f"spare cells: {sum(kinds.values())} of {len(table)} planned, {len(clusters)} clusters "
                 f"({len(grid)} grid, {len(clusters) - len(grid)} port groups)")
    lines.append(f"spare area: {spare_area:.2f} um2, {100 * spare_area / design_area:.2f}% of the design's own "
                 f"standard-cell area of {design_area:.1f} um2")
    lines.append(f"largest distance from a row site to a grid cluster centre: {distance[worst]:.2f} um at "
                 f"({site_x[worst]:.2f}, {site_y[worst]:.2f}), cluster {names[owner[worst]]} (limit {REACH_LIMIT:g})")
    lines.append(f"row sites measured: {len(site_x)}")
    used_count = sum(1 for used in states.values() if used)
    mapping = f", mapping of {len(mapped)} from {args.mapping}" if args.mapping else ""
    lines.append(f"spares used: {used_count}{mapping}")
    lines.append("")
    lines.append(f"{'cluster':8} {'kind':5} {'cells':>5} {'plan_x':>8} {'plan_y':>8} {'x':>8} {'y':>8} "
                 f"{'moved':>6} {'reach':>6}")
    for index, name in enumerate(names):
        cluster = clusters[name]
        mine = distance[owner == index]
        planned = cluster["planned"]
        moved = abs(centres[index][0] - planned[0]) + abs(centres[index][1] - planned[1])
        kind = "grid" if name.startswith("g") else "west" if name.startswith("w") else "east"
        lines.append(f"{name:8} {kind:5} {cluster['cells']:5d} {planned[0]:8.2f} {planned[1]:8.2f} "
                     f"{centres[index][0]:8.2f} {centres[index][1]:8.2f} {moved:6.2f} "
                     f"{(mine.max() if len(mine) else 0.0):6.2f}")
    for name in sorted(spares):
        if states.get(name) and name in mapped:
            lines.append(f"used {name}: {'; '.join(states[name])}")
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("SPARES FAIL" if faults else "SPARES PASS")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    print(text if not faults else "\n".join(lines[:12] + lines[-min(len(faults), 20) - 1:]))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

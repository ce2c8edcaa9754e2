#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, area, read_lef, read_sites  # noqa: E402

# TARGETS
GATED_SHARE = 0.90
SLVT_SHARE = 0.25

# NAMES
FILE_PREFIX = "u_solver.u_regfile."
ADDRESS_PREFIX = "u_solver.issue["
PORTS = ("x", "y", "z", "pivot")
EXCEPTIONS = re.compile(r"^\s*(set_multicycle_path|set_false_path|set_max_delay|set_min_delay)\b")
TOUCHES_FILE = re.compile(r"u_solver|regfile|u_lane|u_recip|all_registers|get_(cells|pins|nets)\s+[{\"]?\*")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")

FILE, ADDRESS, OTHER = 1, 2, 4


# REGISTER FILE IN A NETLIST
def combinational_order(netlist):
    """Combinational cells with every driver before its loads."""
    waiting, following = {}, {}
    for name in netlist.cells:
        if netlist.is_sequential(name):
            continue
        count = 0
        for net in netlist.input_nets(name):
            driver = netlist.drivers.get(net, ("PORT", None))[0]
            if driver != "PORT" and not netlist.is_sequential(driver):
                count += 1
                following.setdefault(driver, []).append(name)
        waiting[name] = count
    ready = deque(name for name, count in waiting.items() if count == 0)
    order = []
    while ready:
        name = ready.popleft()
        order.append(name)
        for load in following.get(name, []):
            waiting[load] -= 1
            if waiting[load] == 0:
                ready.append(load)
    if len(order) != len(waiting):
        raise SystemExit("regfile: the netlist has a combinational loop")
    return order


def register_file(netlist):
    """Cells of the register file: its own flops and gates by name, its read logic (fed only by the
    entries and the read addresses), the address decoding used only by that logic, and the write,
    clock and scan logic whose every load is in the file."""
    storage = {name for name in netlist.cells if name.startswith(FILE_PREFIX) and netlist.is_sequential(name)
               and not netlist.cells[name][0].startswith("ICG")}
    gates = {name for name in netlist.cells if name.startswith(FILE_PREFIX) and netlist.cells[name][0].startswith("ICG")}
    owned = storage | gates
    order = combinational_order(netlist)

    def source_class(net):
        if net.startswith("1'b"):
            return 0
        driver = netlist.drivers.get(net, ("PORT", None))[0]
        if driver == "PORT":
            return OTHER
        if netlist.is_sequential(driver):
            if driver in owned:
                return FILE
            return ADDRESS if driver.startswith(ADDRESS_PREFIX) else OTHER
        return sources[driver]

    sources = {}
    for name in order:
        sources[name] = 0
        for net in netlist.input_nets(name):
            sources[name] |= source_class(net)
    read = {name for name, value in sources.items() if value & FILE and not value & OTHER}

    loads_of = {}
    for name in order:
        loads_of[name] = [load for net in netlist.output_nets(name) for load, _ in netlist.loads.get(net, [])]
    for name in reversed(order):
        if sources[name] == ADDRESS and loads_of[name] and all(load in read for load in loads_of[name]):
            read.add(name)

    sinks = {}
    for name in reversed(order):
        value = 0
        for load in loads_of[name]:
            if load == "PORT":
                value |= OTHER
            elif netlist.is_sequential(load):
                value |= FILE if load in owned else OTHER
            else:
                value |= sinks[load]
        sinks[name] = value
    write = {name for name, value in sinks.items() if value == FILE} - read
    return {"storage": storage, "gates": gates, "read": read, "write": write}


def clock_source(netlist, flop):
    """The clock gate or port that clocks a flop, through buffers and inverters."""
    net = netlist.cells[flop][1].get("CLK")
    while net is not None:
        driver = netlist.drivers.get(net, ("PORT", net))
        if driver[0] == "PORT":
            return "port", driver[1]
        master = netlist.cells[driver[0]][0]
        if master.startswith("ICG"):
            return "gate", driver[0]
        if master != "assign" and not PASS_THROUGH.match(master):
            return "logic", driver[0]
        net = netlist.input_nets(driver[0])[0]
    return "none", None


def describe_netlist(path, masters):
    netlist = Netlist(path, masters)
    groups = register_file(netlist)
    figures = {}
    for group, cells in groups.items():
        figures[group] = (len(cells), sum(area(masters, netlist.cells[name][0]) for name in cells
                                          if netlist.cells[name][0] != "assign"))
    everything = set().union(*groups.values())
    figures["total"] = (len(everything), sum(figures[group][1] for group in groups))
    cells = [master for master, _ in netlist.cells.values() if master != "assign" and not PHYSICAL_ONLY.match(master)]
    figures["design"] = (len(cells), sum(area(masters, master) for master in cells))
    entries = {re.search(r"g_entry\[(\d+)\]", name).group(1) for name in groups["storage"]
               if re.search(r"g_entry\[(\d+)\]", name)}
    clocks = {flop: clock_source(netlist, flop) for flop in sorted(groups["storage"])}
    return {"figures": figures, "entries": len(entries), "flops": len(clocks),
            "gated": sum(kind == "gate" for kind, _ in clocks.values()),
            "gates_used": len({name for kind, name in clocks.values() if kind == "gate"}),
            "ungated": [f"{flop} ({kind} {name})" for flop, (kind, name) in clocks.items() if kind != "gate"]}


# LAYOUT
def describe_layout(path, masters, sites):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        width, height = sites[site]
        x, y = float(x) / scale, float(y) / scale
        boxes.append((x, y, x + int(across) * width, y + int(up) * height))
    core = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
           (max(box[3] for box in boxes) - min(box[1] for box in boxes))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    routed = bool(nets) and re.search(r"^\s*\+ ROUTED ", nets.group(1), re.M) is not None
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    counts = {"cells": 0, "slvt": 0, "lvt": 0, "other_vt": 0}
    cell_area = macro_area = tap_area = 0.0
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M):
        size = area(masters, master)
        if masters[master]["class"].startswith("BLOCK"):
            macro_area += size
        elif PHYSICAL_ONLY.match(master):
            if master.startswith("TAPCELL"):
                tap_area += size
        else:
            cell_area += size
            counts["cells"] += 1
            if master.endswith("_SL"):
                counts["slvt"] += 1
            elif master.endswith("_L"):
                counts["lvt"] += 1
            else:
                counts["other_vt"] += 1
    return {"core": core, "cell_area": cell_area, "macro_area": macro_area, "tap_area": tap_area, "routed": routed,
            "utilization": (cell_area + tap_area + macro_area) / core,
            "cell_density": (cell_area + tap_area) / (core - macro_area), **counts}


# CONSTRAINTS
def constraint_exceptions(paths):
    found = []
    for path in paths:
        text = re.sub(r"\\\n", " ", Path(path).read_text())
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            if EXCEPTIONS.match(line):
                found.append((f"{path}:{number}", line.strip(), bool(TOUCHES_FILE.search(line))))
    return found


def read_timing(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    synthesis = describe_netlist(args.synth, masters)
    layout_netlist = describe_netlist(args.netlist, masters)
    layout = describe_layout(args.layout, masters, read_sites(args.lef))
    exceptions = constraint_exceptions(args.sdc)
    timing = read_timing(args.timing)
    stage = "after routing" if layout["routed"] else "after placement"
    faults = []
    lines = ["Register file u_solver.u_regfile of mvdr_engine", "",
             f"Synthesis netlist: {args.synth}", f"Layout netlist:    {args.netlist}",
             f"Layout:            {args.layout}", ""]

    # SIZE
    lines += ["SIZE", "",
              f"{'':<28}{'synthesis':>18}{stage:>18}",
              f"{'group':<28}{'cells':>8}{'um2':>10}{'cells':>8}{'um2':>10}"]
    labels = {"storage": "storage flops", "gates": "clock gates", "read": "read logic",
              "write": "write, clock and scan logic", "total": "register file", "design": "whole block"}
    for group, label in labels.items():
        before, after = synthesis["figures"][group], layout_netlist["figures"][group]
        lines.append(f"{label:<28}{before[0]:>8}{before[1]:>10.2f}{after[0]:>8}{after[1]:>10.2f}")
    lines += ["", f"Entries: {layout_netlist['entries']}, found by the names of their flops.",
              "Logic cells lose their names in synthesis. Read logic is every cell fed only by the entries and",
              "the read addresses, with the address decoding that serves only it. Write, clock and scan logic",
              "is every other cell whose loads all lie in the file. The whole block counts its macros but",
              "no fill, tap or decap cells.", ""]

    # CLOCK GATING
    lines += ["CLOCK GATING", ""]
    for label, figures in (("synthesis", synthesis), (stage, layout_netlist)):
        flops = figures["flops"]
        share = figures["gated"] / flops if flops else 0.0
        verdict = "pass" if share >= GATED_SHARE else "FAIL"
        lines.append(f"{label:<16}{figures['gated']:>6} of {flops:>5} flops behind {figures['gates_used']} clock gates"
                     f" ({100 * share:.1f}%, at least {100 * GATED_SHARE:.0f}%): {verdict}")
        if share < GATED_SHARE:
            faults.append(f"{label}: {100 * share:.1f}% of the file's flops gated")
            lines += [f"  ungated: {name}" for name in figures["ungated"][:10]]
    lines.append("")

    # READ PATHS
    lines += ["READ PATHS", "",
              f"{'port':<7}{'from':<9}{'registers':>10}{'reached':>9}{'multicycle':>11}{'slack ps':>10}{'levels':>8}"]
    for port in PORTS:
        for source in ("entries", "address"):
            row = next((row for row in timing if row["port"] == port and row["source"] == source), None)
            if row is None:
                faults.append(f"port {port}: no timing from the {source}")
                continue
            lines.append(f"{port:<7}{source:<9}{row['registers']:>10}{row['reached']:>9}{row['multicycle']:>11}"
                         f"{row['worst_slack_ps']:>10}{row['levels']:>8}")
            if row["reached"] != row["registers"]:
                faults.append(f"port {port}: {row['reached']} of {row['registers']} operand registers timed from the {source}")
            if row["multicycle"] != "0":
                faults.append(f"port {port}: {row['multicycle']} operand registers captured more than one cycle after the {source}")
            if row["worst_slack_ps"] != "-" and float(row["worst_slack_ps"]) < 0:
                faults.append(f"port {port}: setup slack {row['worst_slack_ps']} ps from the {source}")
    lines += ["", f"Each row is the worst setup path {stage} from its source to the port's operand registers.",
              "Multicycle counts the operand registers captured at any edge but the next one, and must be 0.",
              f"Paths: {args.paths}", ""]

    # TIMING EXCEPTIONS
    lines += ["TIMING EXCEPTIONS", ""]
    if not exceptions:
        lines.append(f"No exception in {', '.join(args.sdc)}.")
    for place, text, touches in exceptions:
        lines.append(f"{'touches the file' if touches else 'elsewhere':<18}{place}: {text}")
        if touches:
            faults.append(f"exception at {place}")
    lines.append("")

    # LAYOUT
    share = layout["slvt"] / layout["cells"] if layout["cells"] else 0.0
    lines += ["LAYOUT", "",
              f"Core area {layout['core']:.1f} um2, standard cells {layout['cell_area']:.1f} um2, taps "
              f"{layout['tap_area']:.1f} um2, macros {layout['macro_area']:.1f} um2.",
              f"Utilization {100 * layout['utilization']:.1f}% (cells, taps and macros over the core), "
              f"standard-cell density {100 * layout['cell_density']:.1f}% (outside the macros).",
              f"Threshold voltage: {layout['lvt']} LVT, {layout['slvt']} SLVT, {layout['other_vt']} other, "
              f"of {layout['cells']} standard cells without fill, taps and decaps.",
              f"SLVT share {100 * share:.1f}% (at most {100 * SLVT_SHARE:.0f}%): {'pass' if share <= SLVT_SHARE else 'FAIL'}",
              ""]
    if share > SLVT_SHARE:
        faults.append(f"SLVT share {100 * share:.1f}%")

    lines += ["VERDICT", ""] + [f"FAIL: {fault}" for fault in faults]
    lines.append("REGFILE FAIL" if faults else "REGFILE PASS")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

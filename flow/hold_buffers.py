#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, area, read_lef  # noqa: E402

# Hold repair names its buffers hold<N>; a string of them ends at one or more endpoints. A string
# whose source is an input port, through plain buffers, counts as an input port's.
HOLD_BUFFER = re.compile(r"^hold\d+$")
CLASSES = ["scan input", "memory input", "input port", "other functional"]


def endpoints(netlist, name, seen):
    """Pins that the buffer's string of hold buffers ends at."""
    found = []
    for net in netlist.output_nets(name):
        for load, pin in netlist.loads.get(net, []):
            if load in seen:
                continue
            if load != "PORT" and HOLD_BUFFER.match(load):
                seen.add(load)
                found += endpoints(netlist, load, seen)
            else:
                found.append((load, pin))
    return found


def from_port(netlist, net):
    """Whether the net is driven by an input port through plain buffers alone."""
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return False
        if driver[0] == "PORT":
            return True
        master = netlist.cells[driver[0]][0]
        if not master.startswith("BUF") or HOLD_BUFFER.match(driver[0]):
            return False
        net = netlist.input_nets(driver[0])[0]


def classify(netlist, load, pin, source):
    if load == "PORT":
        return "other functional"
    master = netlist.cells[load][0]
    if netlist.masters[master]["class"].startswith("BLOCK"):
        return "memory input"
    if master.startswith("SDF") and pin == "SI":
        return "scan input"
    if from_port(netlist, source):
        return "input port"
    return "other functional"


def unit_of(load):
    """The unit of an endpoint: the solver's, covariance's, beamformer's and transform's second level
    of hierarchy with its index dropped, the first level elsewhere, and 'other' for cells of no unit."""
    if load == "PORT":
        return "output port"
    parts = load.split(".")
    if len(parts) == 1:
        return "other"
    if parts[0] in ("u_solver", "u_covariance", "u_beamformer", "u_transform") and len(parts) > 2:
        return f"{parts[0]}.{parts[1].split('[')[0]}"
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--units", help="table of the buffers by class and by the unit of the string's first endpoint")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    netlist = Netlist(args.netlist, masters)
    buffers = [name for name in netlist.cells if HOLD_BUFFER.match(name)]
    count = Counter()
    buffer_area = Counter()
    strings = Counter()
    units = Counter()

    # A buffer that feeds endpoints of several classes counts once, under the first class in CLASSES.
    for name in buffers:
        pins = endpoints(netlist, name, {name})
        if not pins:
            sys.exit(f"hold buffers: {name} reaches no endpoint")
        source = netlist.input_nets(name)[0]
        while netlist.drivers.get(source, ("PORT", ""))[0] != "PORT" and HOLD_BUFFER.match(netlist.drivers[source][0]):
            source = netlist.input_nets(netlist.drivers[source][0])[0]
        classes = {classify(netlist, load, pin, source) for load, pin in pins}
        kind = next(kind for kind in CLASSES if kind in classes)
        count[kind] += 1
        units[kind, unit_of(pins[0][0])] += 1
        buffer_area[kind] += area(masters, netlist.cells[name][0])
        driver = netlist.drivers.get(netlist.input_nets(name)[0], ("PORT", ""))[0]
        if driver == "PORT" or not HOLD_BUFFER.match(driver):
            strings[kind] += 1

    cells = sum(1 for master, _ in netlist.cells.values()
                if master != "assign" and masters[master]["class"].startswith("CORE")
                and not master.startswith(("TAPCELL", "FILLER", "DECAP")))
    lines = ["class\tbuffers\tstrings\tarea_um2"]
    for kind in CLASSES:
        lines.append(f"{kind}\t{count[kind]}\t{strings[kind]}\t{buffer_area[kind]:.2f}")
    lines.append(f"total\t{sum(count.values())}\t{sum(strings.values())}\t{sum(buffer_area.values()):.2f}")
    lines.append(f"standard cells\t{cells}\t\t")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.units:
        rows = ["class\tunit\tbuffers"]
        rows += [f"{kind}\t{unit}\t{number}" for (kind, unit), number in
                 sorted(units.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1], item[0][1]))]
        Path(args.units).write_text("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()

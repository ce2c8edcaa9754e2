#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (Logic, MASK, Netlist, changed_endpoints, fail, layout_name, open_text,  # noqa: E402
                         read_liberty, tcl)

# Signal wire capacitance of the platform's estimate, in fF per um.
WIRE_FF_PER_UM = 0.173
# Input slew at which the drivers' output slew is read from their tables, in ps.
INPUT_SLEW_PS = 40.0
# Candidates of each kind, nearest first, that the search combines.
CANDIDATES = 12
# Wire that one picosecond of the worst estimated slew is worth, in um, when placements are compared.
SLEW_WEIGHT_UM_PER_PS = 0.05


# CHANGE
class Gate:
    def __init__(self, name, kind, inputs):
        self.name = name
        self.kind = kind
        self.inputs = inputs


def read_change(path):
    """The endpoint, the gate that drives it, and the gates by kind with their input sources: a
    register pin (REGISTER/PIN), another gate, or 'old', the net that drove the endpoint."""
    endpoint = None
    gates = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "endpoint":
            if len(words) != 3 or "/" not in words[1]:
                fail(f"{path}:{number}: expected 'endpoint REGISTER/PIN GATE'")
            register, pin = words[1].rsplit("/", 1)
            endpoint = (register, pin, words[2])
            continue
        if len(words) < 3 or any("=" not in word for word in words[2:]):
            fail(f"{path}:{number}: expected 'NAME KIND PIN=SOURCE ...'")
        if words[0] in gates:
            fail(f"{path}:{number}: gate {words[0]} is written twice")
        inputs = dict(word.split("=", 1) for word in words[2:])
        gates[words[0]] = Gate(words[0], words[1], inputs)
    if endpoint is None or endpoint[2] not in gates:
        fail(f"{path}: no endpoint line naming one of its gates")
    if ordered(gates) is None:
        fail(f"{path}: the gates form a loop")
    for gate in gates.values():
        for source in gate.inputs.values():
            if source != "old" and "/" not in source and source not in gates:
                fail(f"{path}: gate {gate.name} reads {source}, which is neither a gate, 'old' nor REGISTER/PIN")
    return endpoint, gates


def ordered(gates):
    """Gates in an order in which every gate comes after the gates that it reads, or None for a loop."""
    done = []
    while len(done) < len(gates):
        ready = [gate for name, gate in gates.items() if gate not in done and
                 all(source not in gates or gates[source] in done for source in gate.inputs.values())]
        if not ready:
            return None
        done.extend(ready)
    return done


# SPARE TABLE
def read_spares(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        needed = {"instance", "kind", "master", "cluster", "x_um", "y_um"}
        if not needed <= set(header):
            fail(f"{path}: columns {sorted(needed - set(header))} are missing")
        for line in table:
            if line.strip():
                rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    if not rows:
        fail(f"{path}: no spare cells")
    return rows


# LAYOUT
def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE (\S+) BY (\S+) ;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_places(path, sizes):
    """Centre of every placed component and of every signal pin of the DEF, in um."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if not place:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        places[name.replace("\\", "")] = (float(place.group(1)) / scale + width / 2,
                                          float(place.group(2)) / scale + height / 2, master)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", match.group(3))
        if place:
            places[("port", match.group(1).replace("\\", ""))] = (float(place.group(1)) / scale,
                                                                 float(place.group(2)) / scale, None)
    return places


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def span(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# DRIVE
def read_drive(paths, masters):
    """Input pin capacitances (fF) and output slew tables (ps) of the given cells."""
    drive = {}
    wanted = set(masters)
    for path in paths:
        with open_text(path) as source:
            text = source.read()
        for match in re.finditer(r"^\s*cell \((\S+)\) \{", text, re.M):
            name = match.group(1).strip('"')
            if name not in wanted or name in drive:
                continue
            depth = 0
            position = match.end() - 1
            for position in range(match.end() - 1, len(text)):
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                if depth == 0:
                    break
            drive[name] = read_cell_drive(text[match.end():position])
    missing = wanted - set(drive)
    if missing:
        fail(f"no timing library holds {sorted(missing)}")
    return drive


def read_cell_drive(body):
    capacitance = {}
    tables = defaultdict(list)
    for match in re.finditer(r"^\s*pin \((\S+)\) \{", body, re.M):
        pin = match.group(1).strip('"')
        depth = 0
        end = match.end() - 1
        for end in range(match.end() - 1, len(body)):
            depth += {"{": 1, "}": -1}.get(body[end], 0)
            if depth == 0:
                break
        text = body[match.end():end]
        direction = re.search(r"direction : (\w+);", text)
        if direction and direction.group(1) == "input":
            value = re.search(r"^\s*capacitance : ([\d.eE+-]+);", text, re.M)
            capacitance[pin] = float(value.group(1)) if value else 0.0
        elif direction and direction.group(1) == "output":
            for table in re.finditer(r"(?:rise|fall)_transition \(\S+\) \{(.*?)\}", text, re.S):
                index_1 = [float(value) for value in re.search(r'index_1 \("([^"]*)"\)', table.group(1)).group(1).split(",")]
                index_2 = [float(value) for value in re.search(r'index_2 \("([^"]*)"\)', table.group(1)).group(1).split(",")]
                rows = re.findall(r'"([\d.,\s eE+-]+)"', re.search(r"values \((.*?)\);", table.group(1), re.S).group(1))
                values = [[float(value) for value in row.split(",")] for row in rows]
                tables[pin].append((index_1, index_2, values))
    return {"capacitance": capacitance, "tables": dict(tables)}


def lookup(index, value):
    """Lower position and fraction for linear interpolation, clamped to the table."""
    if value <= index[0]:
        return 0, 0.0
    for position in range(len(index) - 1):
        if value <= index[position + 1]:
            return position, (value - index[position]) / (index[position + 1] - index[position])
    return len(index) - 2, 1.0


def output_slew(drive, master, pin, load):
    """Worst output slew of a pin over its arcs and both edges, at the assumed input slew."""
    worst = 0.0
    for index_1, index_2, values in drive[master]["tables"].get(pin, []):
        row, row_fraction = lookup(index_1, INPUT_SLEW_PS)
        column, column_fraction = lookup(index_2, load)
        low = values[row][column] + (values[row][column + 1] - values[row][column]) * column_fraction
        high = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * column_fraction
        worst = max(worst, low + (high - low) * row_fraction)
    if worst == 0.0:
        fail(f"{master}/{pin} has no slew table")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="timing libraries of the slow corner")
    parser.add_argument("--spares", required=True, help="table of the spare cells")
    parser.add_argument("--change", required=True, help="the change at the endpoint, in gates of spare kinds")
    parser.add_argument("--max-slew-ps", type=float, required=True, help="bound on the estimated slew of a touched net")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, for the proof of the unchanged endpoints")
    parser.add_argument("--prefix", default="eco", help="prefix of the new nets")
    parser.add_argument("--plan", required=True, help="Tcl commands of the change")
    parser.add_argument("--mapping", required=True, help="table of the mapped spares")
    parser.add_argument("--summary", required=True, help="figures of the change")
    parser.add_argument("--mapped", required=True, help="routed netlist with the plan applied")
    parser.add_argument("--damaged", required=True, help="the same with two sources of the change exchanged")
    parser.add_argument("--work", required=True, help="folder for the proof's files")
    arguments = parser.parse_args()

    # KINDS
    # A missing kind is found before the netlists are read.
    (register, pin, last), gates = read_change(arguments.change)
    spares = read_spares(arguments.spares)
    by_kind = defaultdict(list)
    for row in spares:
        by_kind[row["kind"]].append(row)
    needed = defaultdict(int)
    for gate in gates.values():
        needed[gate.kind] += 1
    for kind, count in sorted(needed.items()):
        if len({row["master"] for row in by_kind[kind]}) > 1:
            fail(f"the spares of kind {kind} are of several masters")
        if len(by_kind[kind]) < count:
            fail(f"the change needs {count} spare cells of kind {kind} and the table {arguments.spares} has "
                 f"{len(by_kind[kind])}")

    # CHANGED ENDPOINTS
    cells = read_liberty(arguments.liberty)
    logic = Logic(cells)
    base = Netlist(arguments.base, cells)
    patched = Netlist(arguments.patched, cells)
    changed, unchanged, proof, base_values, patched_values = changed_endpoints(
        base, patched, logic, arguments.abc, arguments.work)
    if changed != [(register, pin)]:
        fail(f"the syntheses differ at {changed}, and the written change is at {register}/{pin} alone")

    # The written change, evaluated on the base synthesis, must give the patched next state.
    masters = {}
    for gate in gates.values():
        masters[gate.name] = by_kind[gate.kind][0]["master"]
        if masters[gate.name] not in cells:
            fail(f"spare master {masters[gate.name]} is in no timing library")
        if set(gate.inputs) != set(cells[masters[gate.name]].inputs()):
            fail(f"gate {gate.name}: {masters[gate.name]} has the inputs {sorted(cells[masters[gate.name]].inputs())}")
    target = patched_values[patched.instances[patched.register_names()[register]][1][pin]]
    if evaluate_change(gates, masters, base, base_values, logic, register, pin)[last] != target:
        fail(f"the written change differs from the patched synthesis at {register}/{pin}")
    damaged = damage(gates, masters, base, base_values, logic, register, pin, last, target)
    print(f"eco_spares: {register}/{pin} is the only endpoint changed, {unchanged} proved unchanged; "
          "the written change gives its new next state")

    # ROUTED NETLIST AND SPARES
    routed = Netlist(arguments.routed, cells)
    routed_registers = routed.register_names()
    if register not in routed_registers:
        fail(f"{register} is not in the routed netlist")
    endpoint_instance = routed_registers[register]
    old_net = routed.instances[endpoint_instance][1].get(pin)
    if old_net is None:
        fail(f"{endpoint_instance}/{pin} has no net")
    sizes = read_sizes(arguments.lef)
    places = read_places(arguments.def_file, sizes)
    candidates = defaultdict(list)
    for kind in needed:
        for row in by_kind[kind]:
            name = row["instance"]
            if name not in routed.instances:
                fail(f"spare {name} is not in the routed netlist")
            master, connections = routed.instances[name]
            if master != row["master"]:
                fail(f"spare {name} is a {master} in the routed netlist and a {row['master']} in the table")
            if name not in places:
                fail(f"spare {name} is not placed in {arguments.def_file}")
            for gate_pin in cells[master].inputs():
                net = connections.get(gate_pin)
                driver = routed.drivers.get(net, ("", ""))[0]
                if driver == "port" or driver not in routed.instances or \
                        not routed.instances[driver][0].startswith("TIELO"):
                    fail(f"spare {name}/{gate_pin} is not tied low")
            output = connections.get(cells[master].outputs()[0])
            if output is not None and routed.loads.get(output):
                fail(f"spare {name} drives {output}, so it is in use")
            candidates[kind].append({"instance": name, "kind": kind, "master": master, "cluster": row["cluster"],
                                     "place": places[name][:2]})

    def place_of(instance):
        if instance == "port":
            fail("a touched net reaches a port, which the plan does not handle")
        if instance not in places:
            fail(f"{instance} is not placed in {arguments.def_file}")
        return places[instance][:2]

    # FIXED PINS
    # The leaves' nets, the old net and the endpoint register stay where they are; their centroid
    # ranks the candidates.
    sources = {}
    for gate in gates.values():
        for source in gate.inputs.values():
            if source in gates or source in sources:
                continue
            if source == "old":
                sources[source] = old_net
                continue
            leaf, leaf_pin = source.rsplit("/", 1)
            if leaf not in routed_registers:
                fail(f"{leaf} is not in the routed netlist")
            net = routed.instances[routed_registers[leaf]][1].get(leaf_pin)
            if net is None:
                fail(f"{source} drives no net in the routed netlist")
            sources[source] = net
    fixed = [place_of(endpoint_instance)]
    for net in sources.values():
        driver, _ = routed.drivers[net]
        fixed.append(place_of(driver))
    centre = (sum(point[0] for point in fixed) / len(fixed), sum(point[1] for point in fixed) / len(fixed))

    def pin_capacitance(instance, gate_pin):
        master = routed.instances[instance][0]
        return drive[master]["capacitance"].get(gate_pin, 0.0)

    timed = {routed.instances[routed.drivers[net][0]][0] for net in sources.values()}
    timed |= {routed.instances[name][0] for net in sources.values() for name, _ in routed.loads[net] if name != "port"}
    timed |= {routed.instances[endpoint_instance][0]}
    timed |= {candidate["master"] for kind in candidates for candidate in candidates[kind]}
    drive = read_drive(arguments.liberty, timed)

    # SEARCH
    # Each gate takes one of the nearest spares of its kind. A placement is scored by the wire that
    # it adds, with every touched net's slew estimated from its driver's table at the load of its
    # pins and wire; one over the bound rules the placement out.
    order = ordered(gates)
    choices = []
    for gate in order:
        pool = sorted(candidates[gate.kind], key=lambda candidate: (manhattan(candidate["place"], centre),
                                                                     candidate["instance"]))
        choices.append(pool[:CANDIDATES])
    existing = {}
    for source, net in sources.items():
        kept = [(name, gate_pin) for name, gate_pin in routed.loads[net]
                if not (net == old_net and (name, gate_pin) == (endpoint_instance, pin))]
        existing[source] = (net, routed.drivers[net], kept)

    def evaluate(assignment):
        spare = dict(zip((gate.name for gate in order), assignment))
        added_wire = 0.0
        figures = {}
        for source, (net, (driver, driver_pin), kept) in existing.items():
            points = [place_of(driver)] + [place_of(name) for name, _ in kept]
            load = sum(pin_capacitance(name, gate_pin) for name, gate_pin in kept)
            extra = 0.0
            for gate in order:
                for gate_pin, gate_source in gate.inputs.items():
                    if gate_source == source:
                        point = spare[gate.name]["place"]
                        extra += min(manhattan(point, other) for other in points)
                        points.append(point)
                        load += drive[spare[gate.name]["master"]]["capacitance"][gate_pin]
            wire = span(points[:1 + len(kept)]) + extra
            load += wire * WIRE_FF_PER_UM
            master = routed.instances[driver][0]
            figures[net] = (wire, load, output_slew(drive, master, driver_pin, load), extra)
            added_wire += extra
        for gate in order:
            points = [spare[gate.name]["place"]]
            load = 0.0
            for reader in order:
                for gate_pin, gate_source in reader.inputs.items():
                    if gate_source == gate.name:
                        points.append(spare[reader.name]["place"])
                        load += drive[spare[reader.name]["master"]]["capacitance"][gate_pin]
            if gate.name == last:
                points.append(place_of(endpoint_instance))
                load += pin_capacitance(endpoint_instance, pin)
            wire = span(points)
            load += wire * WIRE_FF_PER_UM
            master = spare[gate.name]["master"]
            figures[gate.name] = (wire, load, output_slew(drive, master, cells[master].outputs()[0], load), wire)
            added_wire += wire
        worst = max(figure[2] for figure in figures.values())
        return added_wire + SLEW_WEIGHT_UM_PER_PS * worst, worst, figures

    best = None
    tried = 0
    for assignment in itertools.product(*choices):
        if len({candidate["instance"] for candidate in assignment}) < len(assignment):
            continue
        tried += 1
        score, worst, figures = evaluate(assignment)
        if worst > arguments.max_slew_ps:
            continue
        if best is None or score < best[0]:
            best = (score, worst, figures, assignment)
    if best is None:
        fail(f"no placement of the change among the nearest {CANDIDATES} spares of each kind keeps every "
             f"touched net's estimated slew within {arguments.max_slew_ps:.1f} ps")
    score, worst, figures, assignment = best
    spare = dict(zip((gate.name for gate in order), assignment))

    # PLAN
    new_nets = {gate.name: f"{arguments.prefix}_{gate.name}" for gate in order}
    for net in new_nets.values():
        if net in routed.drivers or net in routed.loads:
            fail(f"net {net} exists already")
    commands, tie_nets = plan_commands(gates, spare, sources, new_nets, routed, cells, endpoint_instance, pin,
                                       old_net, last, register)
    with open(arguments.plan, "w") as plan:
        plan.write("\n".join(commands) + "\n")

    touched = sorted(set(new_nets.values()) | set(sources.values()) | set(tie_nets))

    # MAPPING TABLE
    with open(arguments.mapping, "w") as table:
        table.write("instance\trole\tkind\tmaster\tcluster\tdistance_um\tnet\twire_um\tload_ff\tslew_ps\n")
        for gate in order:
            candidate = spare[gate.name]
            wire, load, slew, _ = figures[gate.name]
            table.write(f"{candidate['instance']}\t{gate.name}\t{gate.kind}\t{candidate['master']}\t"
                        f"{candidate['cluster']}\t{manhattan(candidate['place'], centre):.2f}\t{new_nets[gate.name]}\t"
                        f"{wire:.2f}\t{load:.2f}\t{slew:.1f}\n")

    # SUMMARY
    with open(arguments.summary, "w") as summary:
        summary.write(f"endpoint {register}/{pin}\n")
        summary.write(f"endpoints_proved_unchanged {unchanged}\n")
        summary.write(f"proof_unchanged {proof}\n")
        summary.write(f"spares_mapped {len(order)}\n")
        summary.write(f"nets_touched {len(touched)}\n")
        summary.write(f"nets_new {len(new_nets)}\n")
        summary.write(f"nets_gaining_or_losing_pins {len(set(sources.values()))}\n")
        summary.write(f"tie_nets_losing_pins {len(tie_nets)}\n")
        summary.write(f"wire_added_um {score - SLEW_WEIGHT_UM_PER_PS * worst:.2f}\n")
        summary.write(f"slew_worst_estimated_ps {worst:.1f}\n")
        summary.write(f"slew_bound_ps {arguments.max_slew_ps:.1f}\n")
        summary.write(f"placements_compared {tried}\n")
        summary.write("nets " + " ".join(touched) + "\n")
        for net, (wire, load, slew, extra) in sorted((net, figure) for net, figure in figures.items() if net not in gates):
            summary.write(f"existing {net} wire_um {wire:.2f} added_um {extra:.2f} load_ff {load:.2f} slew_ps {slew:.1f}\n")

    # MAPPED NETLISTS
    # The proof pairs registers by name, and a spare flop has no partner in the synthesis. Such a
    # flop only feeds a scan input, which nothing reads while scan is held off, so the proof's copies
    # leave the spare flops out and close their chains behind them.
    bypass = chain_bypass(routed, spares)
    apply_plan(arguments.routed, commands, arguments.mapped, bypass)
    damaged_gates, exchanged = damaged
    damaged_commands, _ = plan_commands(damaged_gates, spare, sources, new_nets, routed, cells, endpoint_instance,
                                        pin, old_net, last, register)
    apply_plan(arguments.routed, damaged_commands, arguments.damaged, bypass)
    with open(arguments.summary, "a") as summary:
        summary.write(f"damaged_plan exchanges the sources of {exchanged}\n")
    print(f"eco_spares: {len(order)} spares mapped, {len(touched)} nets to route again; "
          f"about {score - SLEW_WEIGHT_UM_PER_PS * worst:.1f} um of wire added, worst estimated slew {worst:.1f} ps")


# PLAN
def plan_commands(gates, spare, sources, new_nets, routed, cells, endpoint_instance, pin, old_net, last, register):
    order = ordered(gates)
    commands = [f"# {register}/{pin}: " + ", ".join(f"{gate.name} on {spare[gate.name]['instance']}" for gate in order)]
    commands.append("")
    tie_nets = sorted({routed.instances[spare[gate.name]["instance"]][1][gate_pin]
                       for gate in order for gate_pin in gate.inputs})
    commands.append("# spares taken into use")
    for gate in order:
        commands.append(f"unset_dont_touch [get_cells {tcl(spare[gate.name]['instance'])}]")
    commands.append("")
    commands.append("# tie connections cut")
    # A tie net is dont_touch like its tie cell, so it is released while its pins are cut.
    for net in tie_nets:
        commands.append(f"unset_dont_touch [get_nets {tcl(net)}]")
    for gate in order:
        instance = spare[gate.name]["instance"]
        connections = routed.instances[instance][1]
        for gate_pin in sorted(gate.inputs):
            commands.append(f"disconnect_pin {tcl(connections[gate_pin])} {tcl(instance + '/' + gate_pin)}")
    for net in tie_nets:
        commands.append(f"set_dont_touch [get_nets {tcl(net)}]")
    commands.append("")
    commands.append("# new nets")
    for gate in order:
        instance = spare[gate.name]["instance"]
        master = spare[gate.name]["master"]
        commands.append(f"make_net {tcl(new_nets[gate.name])}")
        commands.append(f"connect_pin {tcl(new_nets[gate.name])} {tcl(instance + '/' + cells[master].outputs()[0])}")
    commands.append("")
    commands.append("# spare inputs")
    for gate in order:
        instance = spare[gate.name]["instance"]
        for gate_pin, source in sorted(gate.inputs.items()):
            net = new_nets[source] if source in gates else sources[source]
            commands.append(f"connect_pin {tcl(layout_name(net))} {tcl(instance + '/' + gate_pin)}")
    commands.append("")
    commands.append("# endpoint")
    endpoint_pin = tcl(layout_name(endpoint_instance) + "/" + pin)
    commands.append(f"disconnect_pin {tcl(layout_name(old_net))} {endpoint_pin}")
    commands.append(f"connect_pin {tcl(new_nets[last])} {endpoint_pin}")
    return commands, tie_nets


# CHECKS OF THE CHANGE
def evaluate_change(gates, masters, netlist, values, logic, register, pin):
    """Values of the change's gates under the random leaves of a synthesized netlist."""
    registers = netlist.register_names()
    results = {}
    for gate in ordered(gates):
        inputs = {}
        for gate_pin, source in gate.inputs.items():
            if source == "old":
                inputs[gate_pin] = values[netlist.instances[registers[register]][1][pin]]
            elif source in gates:
                inputs[gate_pin] = results[source]
            else:
                leaf, leaf_pin = source.rsplit("/", 1)
                if leaf not in registers or leaf_pin not in netlist.instances[registers[leaf]][1]:
                    fail(f"{source} is not a register pin of {netlist.path}")
                inputs[gate_pin] = values[netlist.instances[registers[leaf]][1][leaf_pin]]
        master = masters[gate.name]
        results[gate.name] = logic.evaluator(master, logic.cells[master].outputs()[0])(inputs, MASK)
    return results


def damage(gates, masters, netlist, values, logic, register, pin, last, target):
    """A wrong mapping for the proof to refuse: the sources of two spare pins exchanged, the first
    such pair that makes no loop and changes the endpoint's value. Pins of one AND or OR tree can be
    exchanged without effect, so the effect is simulated."""
    pins = [(gate.name, gate_pin) for gate in ordered(gates) for gate_pin in sorted(gate.inputs)]
    for (first, first_pin), (second, second_pin) in itertools.combinations(pins, 2):
        if first == second:
            continue
        changed = {name: Gate(name, gate.kind, dict(gate.inputs)) for name, gate in gates.items()}
        changed[first].inputs[first_pin], changed[second].inputs[second_pin] = \
            gates[second].inputs[second_pin], gates[first].inputs[first_pin]
        if changed[first].inputs[first_pin] == changed[second].inputs[second_pin]:
            continue
        if ordered(changed) is None:
            continue
        if evaluate_change(changed, masters, netlist, values, logic, register, pin)[last] != target:
            return changed, f"{first}/{first_pin} and {second}/{second_pin}"
    fail("no exchange of two sources changes the endpoint, so no damaged plan can be written")


# NETLIST EDITS
# The plan's own commands are applied to the text of the routed netlist, so that the proof covers
# the plan as the layout stage will run it.
COMMAND = re.compile(r"^(make_net|connect_pin|disconnect_pin) \{([^}]*)\}(?: \{([^}]*)\})?$")
MARK = re.compile(r"^(un)?set_dont_touch \[get_(cells|nets) \{[^}]*\}\]$")


def verilog_name(name, vectors):
    bus = re.fullmatch(r"([A-Za-z_][\w$]*)\[\d+\]", name)
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) or (bus and bus.group(1) in vectors):
        return name
    return f"\\{name} "


STATEMENT = re.compile(r"^[ \t]*[A-Za-z_]\w*[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)


def apply_plan(routed_path, commands, out_path, bypass):
    """The routed netlist with the plan's edits, and with the spare flops that bypass names taken out
    of their scan chains: each SI that read one reads the chain ahead of it instead."""
    text = open(routed_path).read()
    vectors = set(re.findall(r"^\s*(?:wire|input|output)\s*\[[^\]]*\]\s*([A-Za-z_][\w$]*)\s*;", text, re.M))
    new_nets = []
    pins = defaultdict(dict)
    for command in commands:
        match = COMMAND.match(command)
        if not match:
            if command and not command.startswith("#") and not MARK.match(command):
                fail(f"cannot apply the plan's line '{command}'")
            continue
        verb, first, second = match.groups()
        if verb == "make_net":
            new_nets.append(first)
        elif verb in ("connect_pin", "disconnect_pin"):
            instance, gate_pin = second.replace("\\[", "[").replace("\\]", "]").rsplit("/", 1)
            pins[instance][gate_pin] = first if verb == "connect_pin" else None
    removed, rewired = bypass
    for instance, changes in rewired.items():
        pins[instance].update(changes)

    pieces = []
    position = 0
    found = set()
    for statement in STATEMENT.finditer(text):
        name = statement.group(1)
        name = name[1:].rstrip() if name.startswith("\\") else name
        if name not in removed and name not in pins:
            continue
        found.add(name)
        pieces.append(text[position:statement.start()])
        position = statement.end()
        if name in removed:
            continue
        body = statement.group(2)
        for gate_pin, net in pins[name].items():
            connection = re.compile(rf"\.{gate_pin}\s*\((?:[^()]*)\)")
            written = f".{gate_pin}({verilog_name(net, vectors) if net else ''})"
            if connection.search(body):
                body = connection.sub(lambda _: written, body, count=1)
            elif net:
                body = body.rstrip() + f",\n    {written}"
        pieces.append(text[statement.start():statement.start(2)] + body + text[statement.end(2):statement.end()])
    pieces.append(text[position:])
    missing = (set(pins) | set(removed)) - found
    if missing:
        fail(f"{sorted(missing)[:5]} are not in {routed_path}")
    text = "".join(pieces)
    declarations = "".join(f" wire {net};\n" for net in new_nets)
    first_wire = re.search(r"^\s*wire\b", text, re.M)
    if first_wire is None:
        fail(f"{routed_path} declares no wire")
    text = text[:first_wire.start()] + "\n" + declarations + text[first_wire.start() + 1:]
    with open(out_path, "w") as out:
        out.write(text)


def chain_bypass(routed, spares):
    """The spare flops to take out, and the SI pins that read them with the net that each reads
    instead, the first one up the chain that no spare flop drives."""
    flops = {row["instance"] for row in spares if row["kind"] == "flop"}
    rewired = defaultdict(dict)
    for flop in sorted(flops):
        if flop not in routed.instances:
            fail(f"spare {flop} is not in the routed netlist")
        master, connections = routed.instances[flop]
        for gate_pin, net in connections.items():
            if routed.cells[master].directions.get(gate_pin) != "output":
                continue
            for load, load_pin in routed.loads.get(net, []):
                if load in flops:
                    continue
                if load == "port" or not scan_link_buffer(routed, load, load_pin):
                    fail(f"spare {flop} drives {load}/{load_pin}, which is not a scan input")
                source = net
                while routed.drivers.get(source, ("", ""))[0] in flops:
                    source = routed.instances[routed.drivers[source][0]][1]["SI"]
                rewired[load][load_pin] = source
    return flops, rewired


def scan_link_buffer(routed, instance, pin):
    """Whether a pin is the input of buffers that lead only to scan inputs or to scan_out, as repair
    puts on a shift link and as where a spare flop ends its chain."""
    if instance == "port":
        return pin.startswith("scan_out")
    if pin == "SI":
        return True
    master, connections = routed.instances[instance]
    if not master.startswith("BUF") or pin != "A":
        return False
    loads = routed.loads.get(connections.get("Y"), [])
    return bool(loads) and all(scan_link_buffer(routed, load, load_pin) for load, load_pin in loads)

if __name__ == "__main__":
    main()

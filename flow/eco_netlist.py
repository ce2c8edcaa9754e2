import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def fail(message):
    sys.exit(f"{os.path.splitext(os.path.basename(sys.argv[0]))[0]}: {message}")


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.state = None
        self.next_state = None
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open_text(path) as source:
            for line in source:
                group = GROUP.match(line)
                rest = line
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    rest = line[group.end():]
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif cell and kind in ("pin", "bus") and len(stack) == 3:
                        pin = name
                        if kind == "bus":
                            cell.buses[name] = None
                    elif cell and kind in ("ff", "latch", "statetable", "memory") and len(stack) == 3:
                        cell.sequential = True
                        if kind == "ff":
                            cell.state = [part.strip() for part in name.split(",")]
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell and len(stack) == 3 and pin:
                        key, value = attribute.groups()
                        if key == "direction":
                            cell.directions[pin] = value.strip()
                        elif key == "function":
                            cell.functions[pin] = value.strip()
                    elif attribute and cell and len(stack) == 3 and stack[-1] == "ff" \
                            and attribute.group(1) == "next_state":
                        cell.next_state = attribute.group(2).strip()
                    elif attribute and cell and len(stack) == 2 \
                            and attribute.group(1) == "clock_gating_integrated_cell":
                        cell.sequential = True
                for _ in range(rest.count("{")):
                    stack.append("?")
                for _ in range(rest.count("}")):
                    if not stack:
                        fail(f"{path}: unbalanced braces")
                    kind = stack.pop()
                    if kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    elif kind == "cell" and len(stack) == 1:
                        cell = None
        if stack:
            fail(f"{path}: unbalanced braces")
    for cell in cells.values():
        if not cell.sequential and (not cell.outputs() or set(cell.outputs()) - set(cell.functions)):
            cell.sequential = True
    return cells


# Liberty's operators map onto Python's bitwise ones; every gate output is masked afterwards.
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|(!)|([*&])|(\+|\|)|(\^)|(\()|(\))|([01]))")


def python_expression(function):
    parts = []
    position = 0
    previous = None
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match or match.end() == position:
            if function[position:].strip() == "":
                break
            fail(f"cannot read the function '{function}'")
        name, negate, conjoin, disjoin, exclusive, opening, closing, constant = match.groups()
        operand_start = name or negate or opening or constant
        if operand_start and previous in ("operand", ")"):
            parts.append("&")
        if name:
            parts.append(f"v[{name!r}]")
            previous = "operand"
        elif negate:
            parts.append("~")
            previous = "!"
        elif conjoin:
            parts.append("&")
            previous = "op"
        elif disjoin:
            parts.append("|")
            previous = "op"
        elif exclusive:
            parts.append("^")
            previous = "op"
        elif opening:
            parts.append("(")
            previous = "("
        elif closing:
            parts.append(")")
            previous = ")"
        else:
            parts.append("M" if constant == "1" else "0")
            previous = "operand"
        position = match.end()
    return " ".join(parts)


class Logic:
    """Bit-parallel evaluators and truth tables of the combinational cells."""

    def __init__(self, cells):
        self.cells = cells
        self.evaluators = {}
        self.tables = {}

    def evaluator(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.evaluators:
            expression = python_expression(self.cells[cell_name].functions[pin])
            self.evaluators[key] = eval(f"lambda v, M: ({expression}) & M")
        return self.evaluators[key]

    def table(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.tables:
            inputs = sorted(self.cells[cell_name].inputs())
            rows = 1 << len(inputs)
            values = {}
            for index, name in enumerate(inputs):
                pattern = 0
                for row in range(rows):
                    if row >> index & 1:
                        pattern |= 1 << row
                values[name] = pattern
            self.tables[key] = (inputs, self.evaluator(cell_name, pin)(values, (1 << rows) - 1))
        return self.tables[key]

    def kind(self, cell_name):
        """'buffer', 'inverter' or None, for a one-input, one-output cell."""
        cell = self.cells[cell_name]
        if cell.sequential or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
            return None
        _, table = self.table(cell_name, cell.outputs()[0])
        return {0b10: "buffer", 0b01: "inverter"}.get(table)


# NETLIST
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")


def base_name(instance):
    """Registers keep their names through synthesis and layout, but their type suffix follows the reset value."""
    return REGISTER_SUFFIX.sub("", instance)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def layout_name(name):
    """The name that the layout database holds, with the brackets of an escaped name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]") if "[" in name and not re.fullmatch(r"[\w$]+\[\d+\]", name) \
        else name


STATEMENT_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{}\[\]:]")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            tokens = STATEMENT_TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout"):
                self.read_ports(tokens)
            elif keyword in self.cells:
                self.read_instance(tokens)
            elif keyword not in ("module", "wire", "endmodule"):
                fail(f"{path}: '{keyword}' is neither a declaration nor a cell of the timing libraries")
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    def read_ports(self, tokens):
        direction = tokens[0]
        rest = tokens[1:]
        bits = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            bits = range(min(high, low), max(high, low) + 1)
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = unescape(token)
            if bits is None:
                self.ports[name] = direction
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = direction

    def read_instance(self, tokens):
        cell = self.cells[tokens[0]]
        name = unescape(tokens[1])
        connections = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = unescape(tokens[position + 1])
            depth = 0
            position += 2
            nets = []
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ","):
                    if position + 3 < len(tokens) and tokens[position + 1] == "[" and not token.startswith("\\"):
                        token = f"{token}[{tokens[position + 2]}]"
                        position += 3
                    nets.append(unescape(token))
                position += 1
            position += 1
            if pin in cell.buses:
                for index, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - index}]"] = net
            elif len(nets) == 1:
                connections[pin] = nets[0]
            elif nets:
                fail(f"{self.path}: pin {pin} of {name} joins {len(nets)} nets")
        self.instances[name] = (cell.name, connections)
        for pin, net in connections.items():
            direction = cell.directions.get(re.sub(r"\[\d+\]$", "", pin))
            if direction == "output":
                if net in self.drivers:
                    fail(f"{self.path}: net {net} has several drivers")
                self.drivers[net] = (name, pin)
            elif direction == "input":
                self.loads[net].append((name, pin))
            else:
                fail(f"{self.path}: {cell.name} has no pin {pin}")

    def sequential(self, name):
        return self.cells[self.instances[name][0]].sequential

    def register_names(self):
        names = {}
        for name in self.instances:
            if self.sequential(name):
                key = base_name(name)
                if key in names:
                    fail(f"{self.path}: {names[key]} and {name} share the name {key}")
                names[key] = name
        return names


# SIMULATION
def leaf_value(key):
    digest = hashlib.shake_256(repr(key).encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


def register_output(netlist, name, pin):
    """A flip-flop's output from its state, which is the value of D at the last edge; other outputs are free."""
    cell = netlist.cells[netlist.instances[name][0]]
    if not cell.state or pin not in cell.functions:
        return leaf_value(("pin", base_name(name), pin))
    state = leaf_value(("state", base_name(name)))
    inputs = {input_pin: 0 for input_pin in cell.inputs()}
    inputs["D"] = 1
    stored = eval(f"lambda v, M: ({python_expression(cell.next_state)}) & M")(inputs, 1)
    variables = {cell.state[0]: state if stored else ~state & MASK}
    variables[cell.state[1]] = ~variables[cell.state[0]] & MASK
    return eval(f"lambda v, M: ({python_expression(cell.functions[pin])}) & M")(variables, MASK)


def simulate(netlist, logic):
    """Random values on the leaves (register states, ports, memory and clock-gate outputs), the rest by evaluation."""
    values = {}
    for net, (name, pin) in netlist.drivers.items():
        if name == "port":
            values[net] = leaf_value(("port", pin))
        elif netlist.sequential(name):
            values[net] = register_output(netlist, name, pin)
    pending = defaultdict(int)
    waiting = defaultdict(list)
    ready = []
    for name, (cell_name, connections) in netlist.instances.items():
        if netlist.sequential(name):
            continue
        inputs = [net for pin, net in connections.items() if netlist.cells[cell_name].directions[pin] == "input"]
        missing = [net for net in inputs if net not in values]
        pending[name] = len(missing)
        for net in missing:
            waiting[net].append(name)
        if not missing:
            ready.append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        cell_name, connections = netlist.instances[name]
        cell = netlist.cells[cell_name]
        inputs = {pin: values[net] for pin, net in connections.items() if cell.directions[pin] == "input"}
        for pin in cell.outputs():
            net = connections.get(pin)
            if net is None:
                continue
            values[net] = logic.evaluator(cell_name, pin)(inputs, MASK)
            for load in waiting.pop(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    combinational = sum(1 for name in netlist.instances if not netlist.sequential(name))
    if done != combinational:
        fail(f"{netlist.path}: {combinational - done} gates lie on a loop or read an undriven net")
    return values


def endpoints(netlist):
    """Inputs of registers, memories and clock gates by base name and pin, and output ports."""
    points = {}
    for name, (cell_name, connections) in netlist.instances.items():
        if not netlist.sequential(name):
            continue
        for pin, net in connections.items():
            if netlist.cells[cell_name].directions[re.sub(r"\[\d+\]$", "", pin)] == "input":
                points[(base_name(name), pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


# PROOF
def write_blif(path, netlist, logic, outputs, leaves):
    """The logic between the leaves and the given endpoints, with leaves and endpoints named by their keys."""
    names = {}

    def net_name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    cone = set()
    stack = [net for net in outputs.values()]
    while stack:
        net = stack.pop()
        driver = netlist.drivers.get(net)
        if driver is None:
            fail(f"{netlist.path}: net {net} has no driver")
        name, _ = driver
        if name == "port" or netlist.sequential(name) or name in cone:
            continue
        cone.add(name)
        cell_name, connections = netlist.instances[name]
        stack.extend(net for pin, net in connections.items() if netlist.cells[cell_name].directions[pin] == "input")
    with open(path, "w") as blif:
        blif.write(".model cones\n.inputs " + " ".join(leaves.values()) + "\n")
        blif.write(".outputs " + " ".join(f"e{index}" for index in range(len(outputs))) + "\n")
        for net, (name, pin) in netlist.drivers.items():
            if name == "port" or netlist.sequential(name):
                key = leaf_key(netlist, name, pin)
                blif.write(f".names {leaves[key]} {net_name(net)}\n1 1\n")
        for name in sorted(cone):
            cell_name, connections = netlist.instances[name]
            for pin in netlist.cells[cell_name].outputs():
                if pin not in connections:
                    continue
                inputs, table = logic.table(cell_name, pin)
                blif.write(".names " + " ".join(net_name(connections[i]) for i in inputs) +
                           f" {net_name(connections[pin])}\n")
                for row in range(1 << len(inputs)):
                    if table >> row & 1:
                        bits = "".join(str(row >> index & 1) for index in range(len(inputs)))
                        blif.write(f"{bits} 1\n" if inputs else "1\n")
        for index, net in enumerate(outputs.values()):
            blif.write(f".names {net_name(net)} e{index}\n1 1\n")
        blif.write(".end\n")


def leaf_key(netlist, name, pin):
    if name == "port":
        return ("port", pin)
    return (base_name(name), pin)


def prove(base, patched, logic, keys, abc, folder):
    """Proves the endpoints that simulation found equal to be equal, with ABC's combinational check."""
    leaves = {}
    for netlist in (base, patched):
        for net, (name, pin) in netlist.drivers.items():
            if name == "port" or netlist.sequential(name):
                leaves.setdefault(leaf_key(netlist, name, pin), f"l{len(leaves)}")
    files = []
    for label, netlist, points in (("base", base, endpoints(base)), ("patched", patched, endpoints(patched))):
        path = os.path.join(folder, f"{label}.blif")
        write_blif(path, netlist, logic, {key: points[key] for key in keys}, leaves)
        files.append(path)
    command = [abc, "-c", f"cec {files[0]} {files[1]}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    with open(os.path.join(folder, "cec.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or "Networks are equivalent" not in result.stdout:
        fail(f"the endpoints that simulation found equal are not proved equal; see {folder}/cec.log")
    return [line for line in result.stdout.splitlines() if "equivalent" in line][0].strip()


def tcl(name):
    return "{" + name + "}"


# CHANGED ENDPOINTS
def changed_endpoints(base, patched, logic, abc, work):
    """Endpoints whose value differs under random leaves; the others are then proved equal."""
    base_registers = base.register_names()
    patched_registers = patched.register_names()
    if set(base_registers) != set(patched_registers):
        only_base = sorted(set(base_registers) - set(patched_registers))[:5]
        only_patched = sorted(set(patched_registers) - set(base_registers))[:5]
        fail(f"the two syntheses differ in their registers (only before: {only_base}; only after: {only_patched})")
    base_values = simulate(base, logic)
    patched_values = simulate(patched, logic)
    base_points = endpoints(base)
    patched_points = endpoints(patched)
    if set(base_points) != set(patched_points):
        fail(f"the two syntheses differ in their endpoints: {sorted(set(base_points) ^ set(patched_points))[:5]}")
    changed = sorted(key for key in base_points if base_values[base_points[key]] != patched_values[patched_points[key]])
    if not changed:
        fail("no endpoint differs between the two syntheses")
    for key in changed:
        if key[0] == "port" or key[1] != "D":
            fail(f"endpoint {key} changed; only the data inputs of registers are handled")
    unchanged = [key for key in sorted(base_points) if key not in changed]
    os.makedirs(work, exist_ok=True)
    proof = prove(base, patched, logic, unchanged, abc, work)
    return changed, len(unchanged), proof, base_values, patched_values

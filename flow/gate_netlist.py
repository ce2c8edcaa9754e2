import re
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CONSTANT = re.compile(r"^(\d+)'[bB]([01xXzZ_]+)$")


def plain(name):
    return name.replace("\\", "").strip()


# LEF
def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                master["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_sites(paths):
    """Width and height of every placement site in the LEF files."""
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE (\S+) BY (\S+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def area(masters, name):
    width, height = masters[name]["size"]
    return width * height


# VERILOG
class Netlist:
    """A flat structural netlist: ports, and cells with their pins joined to nets, bit by bit."""

    def __init__(self, path, masters):
        self.masters = masters
        self.ports = {}                 # port bit -> INPUT or OUTPUT
        self.cells = {}                 # instance -> (master, {pin: net})
        self.ranges = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
        for statement in text.split(";"):
            self.read_statement(statement.strip())
        self.drivers = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "INPUT":
                self.drivers[port] = ("PORT", port)
            else:
                self.loads.setdefault(port, []).append(("PORT", port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def direction(self, master, pin):
        if master == "assign":
            return "OUTPUT" if pin == "Y" else "INPUT"
        return self.masters[master]["pins"].get(pin, {}).get("direction", "INPUT")

    def read_statement(self, statement):
        statement = re.sub(r"^endmodule\b", "", statement).strip()
        if not statement or statement.startswith("module"):
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"\w+\s*(?:wire\s*)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", statement, re.S)
            names = [plain(name) for name in match.group(4).split(",") if name.strip()]
            for name in names:
                if match.group(1):
                    self.ranges[name] = (int(match.group(2)), int(match.group(3)))
                if keyword in ("input", "output"):
                    for bit in self.bits(name):
                        self.ports[bit] = keyword.upper()
            return
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            for index, (target, source) in enumerate(zip(self.bits(left), self.bits(right))):
                self.cells[f"assign:{target}:{index}"] = ("assign", {"A": source, "Y": target})
            return
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"cannot read: {statement[:80]}")
        master, name, body = match.groups()
        if master not in self.masters:
            raise ValueError(f"{plain(name)}: no LEF for {master}")
        pins = {}
        for pin, expression in connections(body):
            bits = self.bits(expression)
            if len(bits) == 1 and pin in self.masters[master]["pins"]:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.cells[plain(name)] = (master, pins)

    def bits(self, expression):
        """Nets of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        constant = CONSTANT.match(expression)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return [f"1'b{digit}" for digit in digits[-int(constant.group(1)):]]
        if expression.startswith("\\"):
            return [plain(expression)]
        select = re.match(r"^([\w$.]+)\s*\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]$", expression)
        if select:
            high = int(select.group(2))
            low = int(select.group(3)) if select.group(3) is not None else high
            step = -1 if high >= low else 1
            return [f"{select.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if expression in self.ranges:
            high, low = self.ranges[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]

    def is_sequential(self, name):
        master = self.cells[name][0]
        return master != "assign" and (SEQUENTIAL.match(master) or self.masters[master]["class"].startswith("BLOCK"))

    def output_nets(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.direction(master, pin) == "OUTPUT"]

    def input_nets(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.direction(master, pin) != "OUTPUT"]


def connections(body):
    """(pin, expression) pairs of a named port list."""
    result = []
    position = 0
    while True:
        match = re.compile(r"\.\s*([\w$]+)\s*\(").search(body, position)
        if not match:
            return result
        depth, index = 1, match.end()
        while depth:
            character = body[index]
            if character == "\\":
                while not body[index].isspace():
                    index += 1
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        result.append((match.group(1), body[match.end():index - 1]))
        position = index


def split_top(text):
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]

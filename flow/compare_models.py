#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_right
from itertools import product

# UNITS
# Tables of these kinds hold times, and these attributes times or capacitances. Any other attribute
# must match as text.
TIME_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
               "fall_constraint", "retaining_rise", "retaining_fall", "retain_rise_slew", "retain_fall_slew"}
CAPACITANCE_ATTRIBUTES = {"capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
                          "fall_capacitance_range", "max_capacitance", "min_capacitance"}
TIME_ATTRIBUTES = {"max_transition", "min_transition", "min_pulse_width_high", "min_pulse_width_low",
                   "min_period"}
LIBRARY_UNITS = {"time_unit": "1ps", "capacitive_load_unit": "1,fF"}

# Attributes that tell apart the groups of one kind, as arcs from different pins.
IDENTITY = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when", "related_pg_pin",
            "related_output_pin")


class ModelError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\\[ \t]*\r?\n|\s+|/\*.*?\*/|//[^\n]*|(?P<string>"(?:[^"\\\n]|\\.)*")'
                   r'|(?P<punct>[(){}:;,])|(?P<word>[^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def attribute(self, name):
        values = self.attributes.get(name)
        return values[0] if values else None


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        if match.lastgroup == "string":
            found.append(("word", match.group()[1:-1], line))
        elif match.lastgroup:
            found.append((match.lastgroup, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return found


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    stream = tokens(text, path)
    root = Group("", [], 0)
    stack = [root]
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index][1] != value or stream[index][0] != "punct":
            where = stream[index][2] if index < len(stream) else "end"
            raise ModelError(f"{path}:{where}: '{value}' expected")
        index += 1

    while index < len(stream):
        kind, value, line = stream[index]
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                raise ModelError(f"{path}:{line}: '}}' without a group")
            stack.pop()
            index += 1
            continue
        if kind != "word" or index + 1 >= len(stream):
            raise ModelError(f"{path}:{line}: unexpected {value!r}")
        name = value
        index += 1
        if stream[index][1] == ":":
            index += 1
            words = []
            while index < len(stream) and stream[index][0] == "word":
                words.append(stream[index][1])
                index += 1
            expect(";")
            if not words:
                raise ModelError(f"{path}:{line}: attribute {name} has no value")
            stack[-1].attributes.setdefault(name, []).append(" ".join(words))
            continue
        expect("(")
        args = []
        while index < len(stream) and stream[index][:2] != ("punct", ")"):
            if stream[index][0] != "word":
                raise ModelError(f"{path}:{line}: unexpected {stream[index][1]!r} in the arguments of {name}")
            args.append(stream[index][1])
            index += 1
            if index < len(stream) and stream[index][:2] == ("punct", ","):
                index += 1
        expect(")")
        if index < len(stream) and stream[index][1] == "{":
            index += 1
            group = Group(name, args, line)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            expect(";")
            stack[-1].attributes.setdefault(name, []).append(",".join(args))
    if len(stack) != 1:
        raise ModelError(f"{path}: group {stack[-1].name} from line {stack[-1].line} is not closed")
    if len(root.groups) != 1 or root.groups[0].name != "library":
        raise ModelError(f"{path}: one library group expected")
    return root.groups[0]


# TABLES
def numbers(text, where):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise ModelError(f"{where}: unparsed numbers {text[:60]!r}")


class Table:
    def __init__(self, group, templates, where):
        if len(group.args) != 1:
            raise ModelError(f"{where}: table without one template")
        if group.args[0] == "scalar":
            self.variables, self.indexes = [], []
        else:
            template = templates.get(group.args[0])
            if template is None:
                raise ModelError(f"{where}: unknown template {group.args[0]}")
            self.variables = [template.attribute(f"variable_{axis}") for axis in (1, 2, 3)
                              if template.attribute(f"variable_{axis}")]
            self.indexes = []
            for axis in range(1, len(self.variables) + 1):
                text = group.attribute(f"index_{axis}") or template.attribute(f"index_{axis}")
                if text is None:
                    raise ModelError(f"{where}: no index_{axis}")
                self.indexes.append(numbers(text, where))
        if len(self.indexes) > 2:
            raise ModelError(f"{where}: table of {len(self.indexes)} variables")
        for index in self.indexes:
            if not index or any(low >= high for low, high in zip(index, index[1:])):
                raise ModelError(f"{where}: index {index} is not rising")
        self.values = numbers(",".join(group.attributes.get("values", [])), where)
        size = 1
        for index in self.indexes:
            size *= len(index)
        if len(self.values) != size:
            raise ModelError(f"{where}: {len(self.values)} values for {size} breakpoints")

    def flat(self, positions):
        offset = 0
        for index, position in zip(self.indexes, positions):
            offset = offset * len(index) + position
        return offset

    def at(self, point):
        """Value at a point inside the index range, bilinear between the breakpoints around it."""
        axes = []
        for index, coordinate in zip(self.indexes, point):
            if len(index) == 1:
                axes.append([(0, 1.0)])
                continue
            lower = min(max(bisect_right(index, coordinate) - 1, 0), len(index) - 2)
            fraction = (coordinate - index[lower]) / (index[lower + 1] - index[lower])
            axes.append([(lower, 1 - fraction), (lower + 1, fraction)])
        value = 0.0
        for corner in product(*axes):
            weight = 1.0
            for _, part in corner:
                weight *= part
            value += weight * self.values[self.flat([position for position, _ in corner])]
        return value


def largest_difference(own, other):
    """Largest difference from other at own's breakpoints inside both index ranges, and their count."""
    axes = []
    for index, other_index in zip(own.indexes, other.indexes):
        low = max(index[0], other_index[0]) - 1e-9
        high = min(index[-1], other_index[-1]) + 1e-9
        axes.append([(position, value) for position, value in enumerate(index) if low <= value <= high])
    largest, count = 0.0, 0
    for corner in product(*axes):
        value = own.values[own.flat([position for position, _ in corner])]
        largest = max(largest, abs(value - other.at([coordinate for _, coordinate in corner])))
        count += 1
    return largest, count


# FLATTENED MODEL
# Every table and attribute of the library is keyed by its path of groups. A group is named by its
# kind, its arguments and its identity attributes, and a repeated name gets an ordinal.
def label(group):
    text = group.name + (f"({','.join(group.args)})" if group.args else "")
    identity = [f"{name}={group.attribute(name)}" for name in IDENTITY if group.attribute(name) is not None]
    return text + (f"[{' '.join(identity)}]" if identity else "")


def flatten(path):
    library = read_liberty(path)
    for name, unit in LIBRARY_UNITS.items():
        if (library.attribute(name) or "").replace(" ", "") != unit:
            raise ModelError(f"{path}: {name} is {library.attribute(name)}, where {unit} is expected")
    templates = {group.args[0]: group for group in library.groups
                 if group.name.endswith("_template") and group.args}
    entries = {}

    def walk(group, trail):
        for name, values in group.attributes.items():
            for ordinal, value in enumerate(values):
                entries[trail + (name + (f"#{ordinal + 1}" if ordinal else ""),)] = ("attribute", name, value)
        seen = {}
        for child in group.groups:
            if child.name.endswith("_template"):
                continue
            key = child.name if "values" in child.attributes else label(child)
            seen[key] = seen.get(key, 0) + 1
            key += f"#{seen[key]}" if seen[key] > 1 else ""
            if "values" in child.attributes:
                where = f"{path}:{child.line}"
                entries[trail + (key,)] = ("table", child.name, Table(child, templates, where))
            else:
                entries[trail + (key,)] = ("group", child.name, None)
                walk(child, trail + (key,))

    walk(library, ())
    return entries


# COMPARISON
def compare(reference_path, model_path, tolerance, capacitance_tolerance):
    reference = flatten(reference_path)
    model = flatten(model_path)
    failures = []
    largest = {}
    counts = {"pin": 0, "timing": 0, "tables": 0, "points": 0}

    def note(kind, unit, difference, key, limit):
        entry = largest.setdefault(kind, [unit, 0.0, "", 0])
        entry[3] += 1
        if difference > entry[1] or not entry[2]:
            entry[1:3] = [difference, " ".join(key)]
        if difference > limit:
            failures.append(f"{' '.join(key)} differs by {difference:.4f} {unit}")

    for one, other, other_path in ((reference, model, model_path), (model, reference, reference_path)):
        for key in one.keys() - other.keys():
            if key[:-1] in other or not key[:-1]:
                failures.append(f"{' '.join(key)} missing in {other_path}")

    for key in sorted(reference.keys() & model.keys()):
        kind, name, reference_value = reference[key]
        _, _, model_value = model[key]
        if kind == "group":
            if name in counts:
                counts[name] += 1
        elif kind == "table":
            if reference_value.variables != model_value.variables:
                failures.append(f"{' '.join(key)} has variables {reference_value.variables} against "
                                f"{model_value.variables}")
                continue
            forward, forward_count = largest_difference(reference_value, model_value)
            backward, backward_count = largest_difference(model_value, reference_value)
            if not forward_count or not backward_count:
                failures.append(f"{' '.join(key)} has no breakpoint in the common index range")
                continue
            counts["tables"] += 1
            counts["points"] += forward_count + backward_count
            unit = "ps" if name in TIME_TABLES else "library units"
            note(name, unit, max(forward, backward), key, tolerance)
        elif name in CAPACITANCE_ATTRIBUTES or name in TIME_ATTRIBUTES:
            reference_numbers = numbers(reference_value, " ".join(key))
            model_numbers = numbers(model_value, " ".join(key))
            if len(reference_numbers) != len(model_numbers) or not reference_numbers:
                failures.append(f"{' '.join(key)} is {reference_value} against {model_value}")
                continue
            difference = max(abs(a - b) for a, b in zip(reference_numbers, model_numbers))
            if name in CAPACITANCE_ATTRIBUTES:
                note("capacitance", "fF", difference, key, capacitance_tolerance)
            else:
                note(name, "ps", difference, key, tolerance)
        elif reference_value != model_value:
            failures.append(f"{' '.join(key)} is {reference_value!r} against {model_value!r}")

    if not counts["pin"] or not counts["timing"] or not counts["tables"]:
        failures.append(f"empty comparison: {counts['pin']} pins, {counts['timing']} arcs, "
                        f"{counts['tables']} tables in common")
    return largest, counts, sorted(failures)


# DAMAGED COPY
# shift: the first cell_rise table has every value 10 ps later. remove: the first setup arc is gone.
def owner(text, position):
    pins = re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', text[:position])
    return pins[-1] if pins else "?"


def damage(source, target, kind):
    with open(source) as handle:
        text = handle.read()
    if kind == "shift":
        match = re.search(r"(\bcell_rise\s*\([^)]*\)\s*\{\s*values\s*\()([^;]*)(\)\s*;)", text)
        if not match:
            raise ModelError(f"{source}: no cell_rise table to damage")
        shifted = re.sub(r"-?\d+(\.\d*)?([eE][-+]?\d+)?", lambda number: f"{float(number.group()) + 10:g}",
                         match.group(2))
        text = text[:match.start(2)] + shifted + text[match.end(2):]
        print(f"damaged copy {target}: cell_rise of pin {owner(text, match.start())} 10 ps later")
    else:
        match = re.search(r"\n[ \t]*timing\s*\(\s*\)\s*\{[^{}]*timing_type\s*:\s*setup_rising", text)
        if not match:
            raise ModelError(f"{source}: no setup arc to remove")
        depth, position = 0, text.index("{", match.start())
        while True:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
            if depth == 0:
                break
        print(f"damaged copy {target}: setup arc of pin {owner(text, match.start())} removed")
        text = text[:match.start()] + text[position:]
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty timing models of a block, table by table.")
    parser.add_argument("reference")
    parser.add_argument("model")
    parser.add_argument("--tolerance", type=float, help="largest difference of a time, ps")
    parser.add_argument("--capacitance-tolerance", type=float, help="largest difference of a capacitance, fF")
    parser.add_argument("--damage", choices=["shift", "remove"],
                        help="write a damaged copy of the reference to MODEL instead of comparing")
    args = parser.parse_args()

    try:
        if args.damage:
            damage(args.reference, args.model, args.damage)
            return 0
        if args.tolerance is None or args.capacitance_tolerance is None:
            parser.error("--tolerance and --capacitance-tolerance are needed")
        largest, counts, failures = compare(args.reference, args.model, args.tolerance, args.capacitance_tolerance)
    except (ModelError, OSError) as error:
        print(f"MODELS FAIL {error}")
        return 1

    print(f"reference {args.reference}")
    print(f"model     {args.model}")
    print(f"{counts['pin']} pins, {counts['timing']} arcs, {counts['tables']} tables, "
          f"{counts['points']} points compared")
    print(f"{'kind':18} {'largest':>10}  {'unit':4} {'count':>6}  where")
    for kind, (unit, difference, where, count) in sorted(largest.items()):
        print(f"{kind:18} {difference:10.4f}  {unit:4} {count:6}  {where}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        print(f"MODELS FAIL {len(failures)} entries missing, unlike or above {args.tolerance} ps and "
              f"{args.capacitance_tolerance} fF")
        return 1
    print(f"MODELS PASS no difference above {args.tolerance} ps and {args.capacitance_tolerance} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())

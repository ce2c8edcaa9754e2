#!/usr/bin/env python3
import argparse
import re
import shutil
import struct
import sys

# PLACES OF THE BLOCK NAME
# Each text view names the block at these places, and at each of them exactly once. NAME stands for
# the block name. The name may appear nowhere else, not even inside a longer word, so that a view
# with a name left over or a name that the writer put somewhere new fails instead of going out half
# renamed.
PLACES = {
    "lef": [
        ("header", r"^# Abstract of (?P<name>NAME),"),
        ("MACRO line", r"^MACRO (?P<name>NAME)$"),
        ("FOREIGN line", r"^\s*FOREIGN (?P<name>NAME) "),
        ("END line", r"^END (?P<name>NAME)$"),
    ],
    "lib": [
        ("header", r"^/\* Timing model of (?P<name>NAME) at corner "),
        ("library group", r"^library \(\"?(?P<name>NAME)_[A-Z]+\"?\) \{"),
        ("cell group", r"^\s*cell \(\"?(?P<name>NAME)\"?\) \{"),
    ],
    "verilog": [("module", r"^module (?P<name>NAME) \(")],
    "spef": [("*DESIGN line", r"^\*DESIGN \"(?P<name>NAME)\"$")],
    "sdc": [("current_design", r"^current_design (?P<name>NAME)$")],
    "regfile": [("title", r"^Register file \S+ of (?P<name>NAME)$")],
    "chains": [],
}
KINDS = sorted(PLACES) + ["gds"]

# Lines that name input files by their path in the build folder, which holds the level's name. They
# are copied as they are.
PATH_LINES = {
    "regfile": r"^(Synthesis netlist|Layout netlist|Layout|Paths): +\S+$",
}


class RenameError(Exception):
    pass


def line_of(text, position):
    number = text.count("\n", 0, position) + 1
    start = text.rfind("\n", 0, position) + 1
    end = text.find("\n", position)
    return f"line {number}: {text[start:end if end >= 0 else len(text)][:120]}"


def occurrences(text, name):
    position = text.find(name)
    while position >= 0:
        yield position
        position = text.find(name, position + 1)


def places(text, kind, name):
    """Spans of the name at each of the view's places, which must hold it once."""
    spans = []
    for label, pattern in PLACES[kind]:
        found = [match.span("name") for match in
                 re.finditer(pattern.replace("NAME", re.escape(name)), text, re.M)]
        if len(found) != 1:
            raise RenameError(f"{name} found {len(found)} times at the {label}, where exactly once is expected")
        spans += found
    return spans


def check_text(text, kind, name, others):
    """Spans of the name's places, after checking that it and the other names appear nowhere else."""
    spans = places(text, kind, name)
    paths = [match.span() for match in re.finditer(PATH_LINES[kind], text, re.M)] if kind in PATH_LINES else []
    for word in {name, *others}:
        for position in occurrences(text, word):
            if not any(start <= position and position + len(word) <= end for start, end in spans + paths):
                raise RenameError(f"{word} left outside the block name's places, {line_of(text, position)}")
    return spans


def rename_text(source, target, kind, old, new):
    with open(source) as stream:
        text = stream.read()
    spans = check_text(text, kind, old, [new])
    pieces = []
    last = 0
    for start, end in sorted(spans):
        pieces += [text[last:start], new]
        last = end
    pieces.append(text[last:])
    renamed = "".join(pieces)
    check_text(renamed, kind, new, [old])
    with open(target, "w") as stream:
        stream.write(renamed)
    return len(spans)


# GDS
# The stream is read record by record, apart from KLayout, to list every structure, every reference
# and every string. A structure that another one references is not a top cell.
STRNAME, SNAME, STRING, PROPVALUE = 0x06, 0x12, 0x19, 0x2C


def gds_names(path):
    structures, references, strings = [], set(), []
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise RenameError(f"{path}: record of length {length} at byte {position}")
        if record in (STRNAME, SNAME, STRING, PROPVALUE):
            value = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            if record == STRNAME:
                structures.append(value)
            elif record == SNAME:
                references.add(value)
            else:
                strings.append(value)
        position += length
        if record == 0x04:
            break
    return structures, references, strings


def check_gds(path, name, others):
    structures, references, strings = gds_names(path)
    tops = [structure for structure in structures if structure not in references]
    if tops != [name]:
        raise RenameError(f"{path}: the top cells are {tops}, where {name} alone must be")
    for word in {name, *others}:
        cells = [structure for structure in structures if word in structure and structure != name]
        used = sorted(reference for reference in references if word in reference)
        texts = [text for text in strings if word in text]
        if cells or used or texts:
            raise RenameError(f"{path}: {word} left in cells {cells[:5]}, references {used[:5]}, "
                              f"texts {texts[:5]}")


def gds_figures(layout):
    shapes = sum(cell.shapes(layer).size() for cell in layout.each_cell() for layer in layout.layer_indexes())
    instances = sum(cell.child_instances() for cell in layout.each_cell())
    return layout.cells(), str(layout.top_cell().bbox()), shapes, instances, layout.dbu


def rename_gds(source, target, old, new):
    import klayout.db as db

    check_gds(source, old, [new])
    if old == new:
        shutil.copyfile(source, target)
    else:
        layout = db.Layout()
        layout.read(source)
        before = gds_figures(layout)
        layout.rename_cell(layout.cell(old).cell_index(), new)
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.gds2_write_timestamps = False
        layout.write(target, options)

        written = db.Layout()
        written.read(target)
        if gds_figures(written) != before:
            raise RenameError(f"{target}: cells, box, shapes, instances, unit {gds_figures(written)} "
                              f"differ from the source's {before}")
    check_gds(target, new, [old])
    return 1


# DAMAGED COPIES
# A text view gets a second copy of the line at its last place (the LEF END line, the Liberty cell
# group, the netlist module), in its middle, or a line with the name where it has none. The GDS gets a cell that holds a reference to the top.
def damage(source, target, kind, name):
    if kind == "gds":
        import klayout.db as db

        layout = db.Layout()
        layout.read(source)
        wrapper = layout.create_cell("wrapper")
        wrapper.insert(db.CellInstArray(layout.cell(name).cell_index(), db.Trans()))
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        layout.write(target, options)
        return
    with open(source) as stream:
        text = stream.read()
    spans = places(text, kind, name)
    if spans:
        start = text.rfind("\n", 0, spans[-1][0]) + 1
        copy = text[start:text.find("\n", start)]
    else:
        copy = f"{name}\t{name}"
    lines = text.split("\n")
    lines.insert(len(lines) // 2, copy)
    with open(target, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=KINDS, required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--damage", action="store_true", help="write a damaged copy of the source instead")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    if args.damage:
        damage(args.source, args.target, args.kind, args.old)
        return
    try:
        if args.kind == "gds":
            count = rename_gds(args.source, args.target, args.old, args.new)
        else:
            count = rename_text(args.source, args.target, args.kind, args.old, args.new)
    except RenameError as error:
        sys.exit(f"rename of {args.source}: {error}")
    print(f"{args.target}: block {args.old} named {args.new} at {count} places")


if __name__ == "__main__":
    main()

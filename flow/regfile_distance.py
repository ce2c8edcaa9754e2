#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import plain, read_lef  # noqa: E402

# GROUPS
GROUPS = {
    "register file": "u_solver.u_regfile.",
    "update lane": "u_solver.u_lane.",
}
FLOP = re.compile(r"^(DFF|SDF|ASYNC)")
COMPONENT = re.compile(r"^- (\S+) (\S+)(.*?);$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


class Fault(Exception):
    pass


# LAYOUT
def read_components(path):
    """Master and lower-left corner in um of every component, with the DEF's own count."""
    if not Path(path).is_file():
        raise Fault(f"no file {path}")
    text = Path(path).read_text()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise Fault(f"{path}: no END DESIGN, so the file is cut short")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise Fault(f"{path}: no units or no COMPONENTS section")
    scale = float(units.group(1))

    # The flow writes each component on one line.
    components = {}
    for line in section.group(2).splitlines():
        line = line.strip()
        if not line:
            continue
        match = COMPONENT.match(line)
        if not match:
            raise Fault(f"{path}: unreadable component: {line[:100]}")
        name, master, rest = plain(match.group(1)), match.group(2), match.group(3)
        place = PLACEMENT.search(rest)
        components[name] = (master, None if place is None else
                            (int(place.group(2)) / scale, int(place.group(3)) / scale))
    if len(components) != int(section.group(1)):
        raise Fault(f"{path}: COMPONENTS gives {section.group(1)} components and the section holds {len(components)}")
    return components


def centroid(components, masters, prefix):
    xs, ys = [], []
    for name, (master, corner) in components.items():
        if not name.startswith(prefix) or not FLOP.match(master):
            continue
        if master not in masters:
            raise Fault(f"{name}: no LEF for {master}")
        if corner is None:
            raise Fault(f"{name}: not placed")
        width, height = masters[master]["size"]
        xs.append(corner[0] + width / 2)
        ys.append(corner[1] + height / 2)
    if not xs:
        raise Fault(f"no flop named {prefix}*")
    return len(xs), sum(xs) / len(xs), sum(ys) / len(ys)


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components = read_components(args.layout)
        centres = {group: centroid(components, masters, prefix) for group, prefix in GROUPS.items()}
    except (Fault, OSError) as fault:
        print(f"REGFILE DISTANCE FAIL: {fault}")
        sys.exit(1)

    lines = [f"Layout: {args.layout}", "",
             f"{'group':<16}{'prefix':<22}{'flops':>7}{'x um':>10}{'y um':>10}"]
    for group, (count, x, y) in centres.items():
        lines.append(f"{group:<16}{GROUPS[group]:<22}{count:>7}{x:>10.2f}{y:>10.2f}")
    (_, x0, y0), (_, x1, y1) = centres.values()
    lines += ["", "Each flop stands at the centre of its cell.",
              f"Register file to update lane: dx {abs(x1 - x0):.2f} um, dy {abs(y1 - y0):.2f} um, "
              f"Manhattan {abs(x1 - x0) + abs(y1 - y0):.2f} um"]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import copy
import json
import re
import sys
from pathlib import Path

# TARGETS
WEST_PORTS = ("clk", "rst_n", "scan_en", "in_", "scan_in")
EAST_PORTS = ("beam_", "stat_", "scan_out")
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
POWER_PIN_LAYER = "M9"
MIN_ROUTING_LAYER = "M2"
MAX_ROUTING_LAYER = "M7"
ASPECT = (1.55, 1.65)
CLOCK_OFF_CENTRE = 2.0           # um from the middle of the west edge
POSITION_TOLERANCE = 0.5         # um between a macro and its planned site
CHAINS = 16
PIN_TOLERANCE = 0.0005           # um, half a database unit
# Each block's die as fixed, its starting and placed utilization and the greatest planned density of
# the rows east of the SRAM group. mvdr_engine's die was fixed at RTL freeze, mvdr_engine_l1's by its
# plan from the one-lane trial synthesis, and mvdr_engine_compact's is the chip's slot, whose bands
# follow from it. The level's settings must give the same die.
LEVELS = {
    "mvdr_engine": {"outline": (150.498, 93.96), "start": (0.535, 0.545), "placed": (0.50, 0.62), "east": 0.70},
    "mvdr_engine_l1": {"outline": (146.448, 91.53), "start": (0.535, 0.545), "placed": (0.50, 0.62), "east": 0.70},
    "mvdr_engine_compact": {"outline": (138.888, 86.4), "start": (0.632, 0.642), "placed": (0.60, 0.72),
                            "east": 0.762},
}
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def plain(name):
    return name.replace("\\", "")


# READERS
def read_lef(paths):
    """Sizes of every macro and, for blocks, the x of their signal pins."""
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = []
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pin = None
            elif macro and pin and words[0] == "RECT":
                pins[macro].append((float(words[1]) + float(words[3])) / 2)
                pin = None
    return sizes, pins


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set()}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, rows, step_x, step_y = (float(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step_x) / scale, (y + rows * 270) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
        design["components"][plain(name)] = {"master": master, "status": status, "x": float(x) / scale,
                                            "y": float(y) / scale, "orient": orient}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        name, _, rest = match.groups()
        layers = re.findall(r"LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        use = re.search(r"USE (\S+)", rest)
        shape = re.search(r"LAYER \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", rest)
        design["pins"][plain(name)] = {"layers": layers, "use": use.group(1) if use else "SIGNAL",
                                       "x": float(place.group(2)) / scale if place else None,
                                       "y": float(place.group(3)) / scale if place else None,
                                       "box": pin_box(place, shape, scale) if place and shape else None}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section.group(1)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        name, body = match.groups()
        design["nets"][plain(name)] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    return design


def pin_box(place, shape, scale):
    """The pin's shape on the die, from its offsets turned by the pin's orientation."""
    x, y = float(place.group(2)), float(place.group(3))
    x0, y0, x1, y1 = (float(value) for value in shape.groups())
    turn = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "W": lambda u, v: (-v, u),
            "E": lambda u, v: (v, -u), "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
            "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u)}[place.group(4)]
    corners = [turn(u, v) for u, v in ((x0, y0), (x1, y1))]
    xs, ys = [x + u for u, _ in corners], [y + v for _, v in corners]
    return (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)


def read_pin_table(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    columns = rows[0] if rows else []
    if not {"pin", "layer", "edge", "x", "y", "width", "height"} <= set(columns):
        sys.exit(f"FAIL {path} lacks a column of pin, layer, edge, x, y, width and height")
    table = {}
    for fields in rows[1:]:
        if len(fields) != len(columns):
            sys.exit(f"FAIL unreadable line in {path}: {fields}")
        row = dict(zip(columns, fields))
        table[row["pin"]] = {"layer": row["layer"], "edge": row["edge"],
                             **{key: float(row[key]) for key in ("x", "y", "width", "height")}}
    if not table:
        sys.exit(f"FAIL {path} holds no pins")
    return table


def read_config(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_chains(path):
    chains = {}
    lines = Path(path).read_text().splitlines()[1:]
    for line in lines:
        chain, position, instance = line.split("\t")
        chains.setdefault(int(chain), []).append((int(position), plain(instance)))
    return {chain: [name for _, name in sorted(flops)] for chain, flops in chains.items()}


# CHECKS
def check(design, plan, chains, settings, sizes, macro_pins, legal, pin_table, bands):
    faults = []
    notes = []
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # outline and utilization
    if not ASPECT[0] <= width / height <= ASPECT[1]:
        faults.append(f"outline {width:.2f} x {height:.2f} um is {width / height:.3f}:1, not about 1.6:1 west to east")
    frozen = [0.0, 0.0, *bands["outline"]]
    if [round(v, 3) for v in frozen] != [round(v, 3) for v in die]:
        faults.append(f"die {die} is not the frozen outline {frozen}")
    settled = [float(value) for value in settings.get("DIE_AREA", "").split()]
    if [round(v, 3) for v in settled] != [round(v, 3) for v in frozen]:
        faults.append(f"the settings' die {settled} is not the frozen outline {frozen}")
    if [round(v, 3) for v in plan["die"]] != [round(v, 3) for v in die]:
        faults.append(f"die {die} differs from the plan's {plan['die']}")
    if not bands["start"][0] <= plan["start_utilization"] <= bands["start"][1]:
        faults.append(f"starting utilization {plan['start_utilization']:.3f} lies outside {bands['start']}")
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
               if c["master"] in sizes and not c["master"].startswith(("FILLER", "DECAP")))
    placed_utilization = used / core_area
    if not bands["placed"][0] <= placed_utilization <= bands["placed"][1]:
        faults.append(f"placed utilization {placed_utilization:.3f} lies outside {bands['placed']}")

    # density east of the SRAM group, as planned and as placed
    region = plan.get("regions", {}).get("east_of_sram")
    if region is None:
        faults.append("the plan gives no density for the region east of the SRAM group")
    else:
        if region["density"] > bands["east"]:
            faults.append(f"planned density east of the SRAM group {region['density']:.3f} exceeds {bands['east']}")
        placed = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
                     if c["master"] in sizes and c["master"] not in plan["slots"]
                     and not c["master"].startswith(("FILLER", "DECAP"))
                     and region["west"] <= c["x"] + sizes[c["master"]][0] / 2 < region["east"])
        notes.append(f"density east of the SRAM group: {region['density']:.3f} planned, "
                     f"{placed / region['free_area_um2']:.3f} placed")

    # macros, orientation and the side their pins face
    halo = plan["halo"]
    keepouts = []
    for master, slots in plan["slots"].items():
        names = sorted((n for n, c in design["components"].items() if c["master"] == master), key=natural)
        if len(names) != len(slots):
            faults.append(f"{len(names)} {master} for {len(slots)} sites")
            continue
        macro_w, macro_h = sizes[master]
        for name, (x, y, orient) in zip(names, slots):
            component = design["components"][name]
            if component["status"] not in ("FIXED", "FIRM"):
                faults.append(f"{name} is {component['status']}, not fixed")
            if ORIENTATIONS.get(component["orient"]) != orient:
                faults.append(f"{name} faces {ORIENTATIONS.get(component['orient'])}, planned {orient}")
            if abs(component["x"] - x) > POSITION_TOLERANCE or abs(component["y"] - y) > POSITION_TOLERANCE:
                faults.append(f"{name} at ({component['x']}, {component['y']}), planned ({x}, {y})")
            pin_x = [px if ORIENTATIONS.get(component["orient"]) == "R0" else macro_w - px for px in macro_pins[master]]
            facing = "west" if max(pin_x) < macro_w / 2 else "east" if min(pin_x) > macro_w / 2 else "both"
            wanted = "west" if orient == "R0" else "east"
            if facing != wanted:
                faults.append(f"{name} has its pins on the {facing} face, planned {wanted}")
            keepouts.append((name, component["x"] - halo, component["y"] - halo,
                             component["x"] + macro_w + halo, component["y"] + macro_h + halo))

    # keep-outs: no row and no placed cell inside a macro's halo
    for name, x0, y0, x1, y1 in keepouts:
        for rx0, ry0, rx1, ry1 in design["rows"]:
            if rx0 < x1 - 0.01 and x0 + 0.01 < rx1 and ry0 < y1 - 0.01 and y0 + 0.01 < ry1:
                faults.append(f"a row at ({rx0}, {ry0}) enters the halo of {name}")
                break
        inside = [n for n, c in design["components"].items() if c["master"] in sizes
                  and c["master"] not in plan["slots"] and x0 + 0.01 < c["x"] + sizes[c["master"]][0]
                  and c["x"] < x1 - 0.01 and y0 + 0.01 < c["y"] + sizes[c["master"]][1] and c["y"] < y1 - 0.01]
        if inside:
            # Global placement still lets cells overlap the halos; the rows keep them out once legalized.
            (faults if legal else notes).append(f"{len(inside)} cells inside the halo of {name}, such as {inside[0]}")

    # pins: sides, layers, clock at the middle of the west edge
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {POWER_PIN_LAYER}:
                faults.append(f"supply pin {name} on {pin['layers']}, not {POWER_PIN_LAYER}")
            continue
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        if not set(pin["layers"]) <= SIGNAL_LAYERS:
            faults.append(f"pin {name} on {pin['layers']}, above M7")
        side = ("west" if pin["x"] <= die[0] + 0.5 else "east" if pin["x"] >= die[2] - 0.5 else
                "south" if pin["y"] <= die[1] + 0.5 else "north")
        wanted = "west" if name.startswith(WEST_PORTS) else "east" if name.startswith(EAST_PORTS) else None
        if side != wanted:
            faults.append(f"pin {name} on the {side} edge, wanted {wanted}")
    clock = design["pins"].get("clk")
    if clock and clock["y"] is not None and abs(clock["y"] - (die[1] + die[3]) / 2) > CLOCK_OFF_CENTRE:
        faults.append(f"clk at y = {clock['y']} um, not at the middle of the west edge")

    # pins against the level's pin table: layer, edge, centre and size
    if pin_table is not None:
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            row = pin_table.get(name)
            if row is None:
                faults.append(f"pin {name} has no row in the pin table")
                continue
            if pin["box"] is None:
                faults.append(f"pin {name} has no placed shape to compare with the pin table")
                continue
            x0, y0, x1, y1 = pin["box"]
            if pin["layers"] != [row["layer"]]:
                faults.append(f"pin {name} on {pin['layers']}, the pin table has {row['layer']}")
            edges = [edge for edge, touches in (("west", x0 <= die[0] + PIN_TOLERANCE),
                                                ("east", x1 >= die[2] - PIN_TOLERANCE),
                                                ("south", y0 <= die[1] + PIN_TOLERANCE),
                                                ("north", y1 >= die[3] - PIN_TOLERANCE)) if touches]
            if edges != [row["edge"]]:
                faults.append(f"pin {name} touches the edges {edges}, the pin table has {row['edge']}")
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            if abs(centre[0] - row["x"]) > PIN_TOLERANCE or abs(centre[1] - row["y"]) > PIN_TOLERANCE:
                faults.append(f"pin {name} at ({centre[0]:.3f}, {centre[1]:.3f}) um, "
                              f"the pin table has ({row['x']:.3f}, {row['y']:.3f})")
            if abs(x1 - x0 - row["width"]) > PIN_TOLERANCE or abs(y1 - y0 - row["height"]) > PIN_TOLERANCE:
                faults.append(f"pin {name} is {x1 - x0:.3f} x {y1 - y0:.3f} um, "
                              f"the pin table has {row['width']:.3f} x {row['height']:.3f}")
        for name in sorted(set(pin_table) - set(design["pins"]), key=natural):
            faults.append(f"pin {name} of the pin table is not in the layout")

    # layers of the flow
    if settings.get("MIN_ROUTING_LAYER") != MIN_ROUTING_LAYER or settings.get("MAX_ROUTING_LAYER") != MAX_ROUTING_LAYER:
        faults.append(f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')},"
                      f" not {MIN_ROUTING_LAYER} to {MAX_ROUTING_LAYER}")
    if not {"M8", "M9"} <= design["special_layers"]:
        faults.append(f"the power grid has no M8 and M9 mesh (layers {sorted(design['special_layers'])})")

    # scan chains: count, balance, coverage and the links in the netlist
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} scan chains, not {CHAINS}")
    lengths = [len(flops) for flops in chains.values()]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"scan chains from {min(lengths)} to {max(lengths)} flops long")
    chained = [name for flops in chains.values() for name in flops]
    if set(chained) != scan_flops or len(chained) != len(scan_flops):
        faults.append(f"{len(scan_flops - set(chained))} scan flops on no chain, {len(chained) - len(set(chained))} twice")
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def reached(term):
        """Terminals that a signal from term reaches unchanged, through the buffers and inverter pairs
        that the repairs put in, clock inverters among them."""
        found, pending = set(), [(term, 0)]
        while pending:
            start, inverted = pending.pop()
            for inst, pin in design["nets"].get(net_of.get(start), []):
                if (inst, pin, inverted) in found:
                    continue
                found.add((inst, pin, inverted))
                master = design["components"].get(inst, {}).get("master", "")
                if pin == "A" and master.startswith(("BUF", "INV", "CKINV")):
                    pending.append(((inst, "Y"), inverted ^ master.startswith(("INV", "CKINV"))))
        return {(inst, pin) for inst, pin, inverted in found if not inverted}

    for chain, flops in chains.items():
        previous = ("PIN", f"scan_in[{chain}]")
        for flop in flops:
            if (flop, "SI") not in reached(previous):
                faults.append(f"chain {chain}: {flop}/SI is not driven by {previous[0]} {previous[1]}")
                break
            previous = (flop, "QN")
        else:
            if ("PIN", f"scan_out[{chain}]") not in reached(previous):
                faults.append(f"chain {chain} does not end at scan_out[{chain}]")
        xs = [design["components"][f]["x"] for f in flops if f in design["components"]]
        if xs and xs[0] > xs[-1]:
            faults.append(f"chain {chain} runs east to west")
    return faults, notes, placed_utilization


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# SELF-TEST
def damaged_copies(design, chains, settings, legal, pin_table, plan, bands):
    """Yields a description and a damaged copy of the inputs, each of which the check must fail."""
    crowded = copy.deepcopy(plan)
    if "east_of_sram" in crowded.get("regions", {}):
        crowded["regions"]["east_of_sram"]["density"] = bands["east"] + 0.01
    yield "a plan 0.01 denser east of the SRAM group than allowed", "planned density east", design, chains, settings, crowded
    fuller = dict(plan, start_utilization=bands["start"][1] + 0.01)
    yield "a plan 0.01 above the level's starting utilization", "starting utilization", design, chains, settings, fuller
    macro = next(n for n, c in design["components"].items() if c["master"].startswith("fakeram"))
    broken = copy.deepcopy(design)
    broken["components"][macro]["orient"] = "FN" if broken["components"][macro]["orient"] == "N" else "N"
    yield "a transform SRAM turned the wrong way", "faces", broken, chains, settings, plan
    broken = copy.deepcopy(design)
    broken["pins"]["in_valid"]["y"] = design["die"][3]
    broken["pins"]["in_valid"]["x"] = design["die"][2] / 2
    yield "an input pin moved to the north edge", "pin in_valid on the north edge", broken, chains, settings, plan
    damaged = copy.deepcopy(chains)
    damaged[0] = damaged[0][1:] + damaged[0][:1]
    yield "scan chain 0 out of order", "chain 0:", design, damaged, settings, plan
    changed = dict(settings, MAX_ROUTING_LAYER="M9")
    yield "signals allowed on M9", "signal layers", design, chains, changed, plan
    broken = copy.deepcopy(design)
    bank = next(n for n, c in design["components"].items() if c["master"].startswith("fakeregfile"))
    broken["components"][bank]["y"] += 5
    yield "a covariance bank off its site", "planned (", broken, chains, settings, plan
    broken = copy.deepcopy(design)
    broken["die"] = [0.0, 0.0, design["die"][2] + 0.216, design["die"][3]]
    yield "a die 0.216 um wider than the frozen outline", "not the frozen outline", broken, chains, settings, plan

    wider = dict(settings, DIE_AREA=" ".join(f"{value:g}" for value in broken["die"]))
    yield "the settings and the die 0.216 um wider together", "the settings' die", broken, chains, wider, plan
    if pin_table is not None:
        broken = copy.deepcopy(design)
        pin = broken["pins"]["in_data[0]"]
        pin["y"] += 0.192
        pin["box"] = (pin["box"][0], pin["box"][1] + 0.192, pin["box"][2], pin["box"][3] + 0.192)
        yield "in_data[0] moved two tracks along the west edge", "pin in_data[0] at (", broken, chains, settings, plan
        broken = copy.deepcopy(design)
        broken["pins"]["beam_valid"]["layers"] = ["M6"]
        yield "beam_valid on M6", "pin beam_valid on ['M6'], the pin table", broken, chains, settings, plan
    if legal:
        broken = copy.deepcopy(design)
        cell = next(n for n, c in design["components"].items() if c["master"].startswith("SDFH"))
        broken["components"][cell]["x"] = design["components"][macro]["x"] - 1.0
        broken["components"][cell]["y"] = design["components"][macro]["y"] + 1.0
        yield "a flop moved into a halo", "inside the halo", broken, chains, settings, plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--selftest", action="store_true", help="damage the inputs and expect each to fail")
    parser.add_argument("--legal", action="store_true", help="the placement is legalized: no cell in a halo")
    parser.add_argument("--pins", help="pin table that every pin must match")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    args = parser.parse_args()
    bands = LEVELS[args.level]

    design = read_def(args.def_file)
    plan = json.loads(Path(args.plan).read_text())
    chains = read_chains(args.chains)
    settings = read_config(args.config)
    sizes, macro_pins = read_lef(args.lef)

    # The table given must be the one that the level's settings name, so that no check is skipped.
    named = Path(settings.get("PIN_TABLE", "")).name
    if named != (Path(args.pins).name if args.pins else ""):
        sys.exit(f"FAIL the settings name the pin table '{named}', the check was given '{args.pins or ''}'")
    pin_table = read_pin_table(args.pins) if args.pins else None

    if args.selftest:
        missed = 0
        for what, reason, broken, broken_chains, broken_settings, broken_plan in damaged_copies(
                design, chains, settings, args.legal, pin_table, plan, bands):
            faults, _, _ = check(broken, broken_plan, broken_chains, broken_settings, sizes, macro_pins, args.legal,
                                 pin_table, bands)
            caught = [fault for fault in faults if reason in fault]
            print(f"self-test, {what}: {'caught: ' + caught[0] if caught else 'MISSED'}")
            missed += not caught
        sys.exit(1 if missed else 0)

    faults, notes, placed_utilization = check(design, plan, chains, settings, sizes, macro_pins, args.legal, pin_table,
                                              bands)
    print(f"floorplan: die {design['die'][2]:.2f} x {design['die'][3]:.2f} um, start utilization "
          f"{plan['start_utilization']:.3f}, placed {placed_utilization:.3f}, {len(chains)} scan chains")
    if pin_table is not None:
        print(f"pins: {len(pin_table)} rows in {args.pins}, compared with "
              f"{sum(pin['use'] not in ('POWER', 'GROUND') for pin in design['pins'].values())} signal pins")
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check " + ("FAILED" if faults else "passed"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

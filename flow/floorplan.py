#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION = 0.54        # starting utilization, by which the covariance unit's share is sized
HALO = 2.0                # keep-out round each macro group (um)
MACRO_GAP = 2 * HALO      # between macros of one group, so that no row is left in between
STRIP = 15.0              # west strip for port flops, framer and configuration decoder (um)

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TAP_AREA = 0.108 * 0.27
TAP_DISTANCE = 25.0       # the platform's tap pitch along a row (um)
ASPECT = 1.6              # die width to height
MARGIN = 1.08             # four rows and twenty sites round the core (um)
MACRO_PITCH_Y = 2.16      # rows of 0.27 and M4 tracks of 0.048 meet, so macro pins land on tracks

# Flops are swapped for scan flops after the floorplan, so the core is sized for the scan flops.
SCAN_TWIN = re.compile(r"^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$")

TRANSFORM_MACRO = "fakeram7_128x64"
BANK_MACRO = "fakeregfile_32x46"

# West-to-east order of the units, by the first part of their instance names.
UNIT_ORDER = ["strip", "u_transform", "u_covariance", "u_solver", "u_beamformer"]
STRIP_UNITS = {"u_reset", "u_input", "u_framer", "u_config"}
EAST_UNITS = {"u_output"}

# The covariance lanes by instance name, and the bank faces that each lane count takes.
LANE_INSTANCE = re.compile(r"^u_covariance\.g_lane\[(\d+)\]\.")
LANE_FACES = {1: "inward", 2: "outward"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


OUTPUT_PINS = {"Y", "CON", "SN", "QN", "Q", "GCLK", "H", "L", "rd_out", "rdata_out"}


def read_instances(netlist, masters):
    """Yields (master, instance name, {pin: net}) for every cell of the flat netlist."""
    text = Path(netlist).read_text()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in masters:
            pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
            yield master, name.lstrip("\\").strip(), pins


def attribute_logic(cells):
    """Gives each unnamed logic cell the unit of the nearest register that it feeds. Synthesis names
    registers after the RTL but not the gates between them, so the gates follow their registers."""
    driver = {}
    for index, (_, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index
    unit = [unit_of(name) if "." in name or "$" in name else None for _, name, _ in cells]
    pending = [index for index, value in enumerate(unit) if value is not None]
    while pending:
        following = []
        for index in pending:
            for pin, net in cells[index][2].items():
                source = driver.get(net)
                if pin not in OUTPUT_PINS and source is not None and unit[source] is None:
                    unit[source] = unit[index]
                    following.append(source)
        pending = following
    return unit


def unit_of(instance):
    head = instance.split(".")[0]
    if head in STRIP_UNITS:
        return "strip"
    if head in EAST_UNITS:
        return "u_beamformer"
    return head if head in UNIT_ORDER else "strip"


def count_lanes(cells):
    """The number of covariance lanes that the netlist holds, from its cells' instance names."""
    lanes = {int(match.group(1)) for _, name, _ in cells for match in [LANE_INSTANCE.match(name)] if match}
    if not lanes:
        sys.exit("floorplan: the netlist holds no cell of a covariance lane (u_covariance.g_lane[N])")
    if lanes != set(range(len(lanes))) or len(lanes) not in LANE_FACES:
        sys.exit(f"floorplan: the netlist holds covariance lanes {sorted(lanes)}, "
                 "where one or two lanes numbered from 0 are expected")
    return len(lanes)


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 4)


def macro_rows(centre, height):
    """Bottom edges of two stacked macros centred on centre, at least MACRO_GAP apart, on the macro pitch."""
    low = snap(centre - height - MACRO_GAP / 2, MACRO_PITCH_Y)
    return [low, snap_up(low + height + MACRO_GAP, MACRO_PITCH_Y)]


def merge(boxes):
    """The boxes with overlaps between them cut away, so that an area is counted once."""
    merged = []
    for x0, y0, x1, y1 in boxes:
        pieces = [(x0, y0, x1, y1)]
        for m0, n0, m1, n1 in merged:
            cut = []
            for a0, b0, a1, b1 in pieces:
                if a0 >= m1 or m0 >= a1 or b0 >= n1 or n0 >= b1:
                    cut.append((a0, b0, a1, b1))
                    continue
                cut += [piece for piece in ((a0, b0, m0, b1), (m1, b0, a1, b1),
                                            (max(a0, m0), b0, min(a1, m1), n0), (max(a0, m0), n1, min(a1, m1), b1))
                        if piece[2] > piece[0] and piece[3] > piece[1]]
            pieces = cut
        merged += pieces
    return merged


def derive_outline(cell_area, macro_area):
    """Prints the die and core at which the cells as scan flops, the taps and the macros fill the
    starting utilization, with the die nearest ASPECT:1 and a margin of MARGIN round the core. Among
    the whole rows and sites that meet both within tolerance, the one nearest the utilization wins."""
    best = None
    for rows in range(200, 400):
        core_h = rows * ROW_HEIGHT
        die_h = core_h + 2 * MARGIN
        for sites in range(round((ASPECT * die_h - 2 * MARGIN) / SITE_WIDTH) - 10,
                           round((ASPECT * die_h - 2 * MARGIN) / SITE_WIDTH) + 11):
            core_w = sites * SITE_WIDTH
            taps = rows * (2 + math.ceil(core_w / TAP_DISTANCE)) * TAP_AREA
            utilization = (cell_area + taps + macro_area) / (core_w * core_h)
            aspect = (core_w + 2 * MARGIN) / die_h
            if abs(aspect - ASPECT) > 0.005 or abs(utilization - UTILIZATION) > 0.0015:
                continue
            score = (abs(utilization - UTILIZATION), abs(aspect - ASPECT))
            if best is None or score < best[0]:
                best = (score, core_w, core_h, utilization, aspect)
    if best is None:
        sys.exit("floorplan: no outline meets the utilization and aspect")
    _, core_w, core_h, utilization, aspect = best
    die = (0, 0, round(core_w + 2 * MARGIN, 3), round(core_h + 2 * MARGIN, 3))
    core = (MARGIN, MARGIN, round(MARGIN + core_w, 3), round(MARGIN + core_h, 3))
    print(f"# cells {cell_area:.1f} um2, macros {macro_area:.1f} um2: utilization {utilization:.4f}, die {aspect:.4f}:1")
    print("export DIE_AREA = " + " ".join(f"{value:g}" for value in die))
    print("export CORE_AREA = " + " ".join(f"{value:g}" for value in core))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--derive", action="store_true", help="print the outline that this netlist gives and stop")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    cell_area = 0.0
    scan_flops = 0
    unit_area = {unit: 0.0 for unit in UNIT_ORDER}
    macros = {TRANSFORM_MACRO: [], BANK_MACRO: []}
    cells = list(read_instances(args.netlist, sizes))
    for (master, name, _), unit in zip(cells, attribute_logic(cells)):
        if master in macros:
            macros[master].append(name)
            continue
        twin = SCAN_TWIN.match(master)
        if twin:
            master = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
            scan_flops += 1
        width, height = sizes[master]
        cell_area += width * height
        unit_area[unit or "strip"] += width * height

    if len(macros[TRANSFORM_MACRO]) != 4 or len(macros[BANK_MACRO]) != 4:
        sys.exit(f"floorplan: expected 4 + 4 macros, found {len(macros[TRANSFORM_MACRO])} + {len(macros[BANK_MACRO])}")

    # MACRO GROUPS
    # Each group is 2 x 2 with the macros' backs together; its halo ring and inner gaps hold no rows.
    ram_w, ram_h = sizes[TRANSFORM_MACRO]
    bank_w, bank_h = sizes[BANK_MACRO]
    ram_group = (2 * ram_w + MACRO_GAP, 2 * ram_h + MACRO_GAP)
    bank_group = (2 * bank_w + MACRO_GAP, 2 * bank_h + MACRO_GAP)
    macro_area = 4 * ram_w * ram_h + 4 * bank_w * bank_h
    blocked_area = sum((w + 2 * HALO) * (h + 2 * HALO) for w, h in (ram_group, bank_group))

    if args.derive:
        derive_outline(cell_area, macro_area)
        return

    # OUTLINE
    # The outline was fixed at RTL freeze and stands in the level's settings; the utilization that this
    # netlist gives in it is measured and reported.
    settings = read_settings(args.config)
    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = tuple(float(value) for value in settings["CORE_AREA"].split())
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    core_w, core_h = round(core[2] - core[0], 4), round(core[3] - core[1], 4)
    rows = round(core_h / ROW_HEIGHT)
    tap_area = rows * (2 + math.ceil(core_w / TAP_DISTANCE)) * TAP_AREA
    free_density = cell_area / (core_w * core_h - blocked_area)
    centre_y = core[1] + core_h / 2

    # TRANSFORM SRAMS
    # Words 0 and 1 face west (R0) to the port flops; words 2 and 3 face east (MY) to their subtractors.
    # UNIT SHARES
    # A level whose settings ask for derived shares sizes the strip and the covariance unit's share from
    # their cell areas at the density that its cells give over the rows, so that a smaller outline takes
    # its lost width from every unit alike. The others keep the strip and share fixed at RTL freeze.
    derived = settings.get("UNIT_SHARES", "") == "derived"
    if settings.get("UNIT_SHARES", "") not in ("", "derived"):
        sys.exit(f"floorplan: UNIT_SHARES is '{settings['UNIT_SHARES']}', not 'derived' or unset")
    share_density = free_density if derived else UTILIZATION
    strip = snap_up(unit_area["strip"] / (share_density * core_h), SITE_WIDTH) if derived else STRIP

    ram_x = [core[0] + strip + HALO, core[0] + strip + HALO + ram_w + MACRO_GAP]
    ram_y = macro_rows(centre_y, ram_h)
    ram_slots = []
    for word in range(4):
        column, row = word // 2, word % 2
        ram_slots.append((snap(ram_x[column], SITE_WIDTH), ram_y[row], ["R0", "MY"][column]))

    # COVARIANCE BANKS
    # The transform's few gates fit beside its SRAMs, so the covariance unit's share of the core width
    # starts at the SRAM group's halo. It holds the bank group with its halos and the unit's cells at
    # the target utilization, and the lane count decides where those cells stand. With two lanes,
    # lane 0 owns banks 0 and 2 (west column, R0) and lane 1 banks 1 and 3 (east column, MY), so the
    # columns stand back to back in the middle of the share and each lane sits beside the pins of its
    # own banks. With one lane, that lane reads and writes both banks of a pair, so the columns face
    # each other (west column MY, east column R0) across a channel that holds the unit's cells, and
    # the share is the bank group alone.
    lanes = count_lanes(cells)
    faces = settings.get("BANK_FACES", "")
    if faces != LANE_FACES[lanes]:
        sys.exit(f"floorplan: BANK_FACES is '{faces}', but a netlist with L = {lanes} needs '{LANE_FACES[lanes]}'")
    ram_east = ram_x[1] + ram_w + HALO
    unit_width = unit_area["u_covariance"] / (share_density * core_h)
    if lanes == 2:
        gap = MACRO_GAP
        beside = unit_width
        orientations = ["R0", "MY"]
    else:
        gap = snap_up(max(unit_width, MACRO_GAP) + 2 * HALO, SITE_WIDTH)
        beside = 0.0
        orientations = ["MY", "R0"]
    bank_span = 2 * bank_w + gap
    bank_group = (bank_span, bank_group[1])
    blocked_area = sum((w + 2 * HALO) * (h + 2 * HALO) for w, h in (ram_group, bank_group))
    if lanes == 1:
        blocked_area -= (gap - 2 * HALO) * (bank_group[1] + 2 * HALO)
    free_density = cell_area / (core_w * core_h - blocked_area)
    covariance_w = beside + bank_span + 2 * HALO
    bank_x0 = ram_east + (covariance_w - bank_span) / 2
    bank_x = [bank_x0, bank_x0 + bank_w + gap]
    bank_y = macro_rows(centre_y, bank_h)
    bank_slots = []
    for bank in range(4):
        column, row = bank % 2, bank // 2
        bank_slots.append((snap(bank_x[column], SITE_WIDTH), bank_y[row], orientations[column]))

    # REGION DENSITIES
    # Each region spans the core's height: the strip, the SRAM group's column with its halos, the
    # covariance share and the rest east of it. A region's density is the cell area of its units over
    # its rows outside the macro groups and halos.
    regions = {
        "strip": (core[0], ram_x[0] - HALO, ["strip"]),
        "transform": (ram_x[0] - HALO, ram_east, ["u_transform"]),
        "covariance": (ram_east, ram_east + covariance_w, ["u_covariance"]),
        "solver": (ram_east + covariance_w, core[2], ["u_solver", "u_beamformer"]),
    }
    keepouts = [(x - HALO, y - HALO, x + w + HALO, y + h + HALO)
                for slots, (w, h) in ((ram_slots, (ram_w, ram_h)), (bank_slots, (bank_w, bank_h)))
                for x, y, _ in slots]
    region_plan = {}
    for region, (west, east, units) in regions.items():
        blocked = sum(max(0.0, min(east, x1) - max(west, x0)) * (y1 - y0) for x0, y0, x1, y1 in merge(keepouts))
        free = (east - west) * core_h - blocked
        area = sum(unit_area[unit] for unit in units)
        region_plan[region] = {"west": round(west, 3), "east": round(east, 3), "cell_area_um2": round(area, 3),
                               "free_area_um2": round(free, 3), "density": round(area / free, 4)}
    east_units = ["u_covariance", "u_solver", "u_beamformer"]
    east_free = sum(region_plan[region]["free_area_um2"] for region in ("covariance", "solver"))
    region_plan["east_of_sram"] = {"west": round(ram_east, 3), "east": round(core[2], 3),
                                   "cell_area_um2": round(sum(unit_area[unit] for unit in east_units), 3),
                                   "free_area_um2": round(east_free, 3),
                                   "density": round(sum(unit_area[unit] for unit in east_units) / east_free, 4)}

    plan = {
        "die": die,
        "core": list(core),
        "utilization": UTILIZATION,
        "aspect": round(die_w / die_h, 4),
        "halo": HALO,
        "strip": strip,
        "unit_shares": "derived" if derived else "fixed",
        "share_density": round(share_density, 4),
        "cell_area_um2": round(cell_area, 3),
        "scan_flops": scan_flops,
        "macro_area_um2": round(macro_area, 3),
        "blocked_area_um2": round(blocked_area, 3),
        "core_area_um2": round(core_w * core_h, 3),
        "tap_area_um2": round(tap_area, 3),
        "start_utilization": round((cell_area + tap_area + macro_area) / (core_w * core_h), 4),
        "free_density": round(free_density, 4),
        "unit_area_um2": {unit: round(area, 3) for unit, area in unit_area.items()},
        "regions": region_plan,
        "slots": {TRANSFORM_MACRO: ram_slots, BANK_MACRO: bank_slots},
    }
    Path(args.json).write_text(json.dumps(plan, indent=2) + "\n")

    lines = [
        f"# Generated by flow/floorplan.py from {args.netlist}; do not edit.",
        f"# cells {cell_area:.1f} um2 with {scan_flops} scan flops, taps {tap_area:.1f} um2, macros {macro_area:.1f} um2",
        f"# die {die_w:.3f} x {die_h:.3f} um, core {core_w} x {core_h} um, so the cells, taps and macros fill"
        f" {100 * plan['start_utilization']:.1f}% of the core",
        f"# macros with halos and inner gaps {blocked_area:.1f} um2, so cells fill {100 * free_density:.1f}% of the rest",
        "set ::floorplan_slots {}",
    ]
    for master, slots in plan["slots"].items():
        text = " ".join(f"{{{x} {y} {orient}}}" for x, y, orient in slots)
        lines.append(f"dict set ::floorplan_slots {master} {{{text}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"floorplan: die {die_w:.3f} x {die_h:.3f} um, core {core_w} x {core_h} um, "
          f"start utilization {plan['start_utilization']:.3f}, density beside the macros {free_density:.3f}")
    print(f"floorplan: strip {strip:.3f} um, shares {plan['unit_shares']} at density {share_density:.3f}")
    for region, figures in region_plan.items():
        print(f"floorplan: region {region} x {figures['west']:.3f} to {figures['east']:.3f} um, cells "
              f"{figures['cell_area_um2']:.1f} um2 in {figures['free_area_um2']:.1f} um2 of rows, "
              f"density {figures['density']:.3f}")


if __name__ == "__main__":
    main()

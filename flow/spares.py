#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import area, read_lef, read_sites  # noqa: E402

# CLUSTER CONTENT
# Each entry is (kind, master, count). Every spare is LVT, the threshold that the design uses first.
THRESHOLD = "_ASAP7_75t_L"
GRID_CELLS = (("flop", "SDFHx1", 2), ("inv1", "INVx1", 2), ("inv3", "INVx3", 1), ("buf2", "BUFx2", 1),
              ("buf4", "BUFx4f", 1), ("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2), ("and2", "AND2x2", 1),
              ("or2", "OR2x2", 1), ("xor2", "XOR2x2", 1), ("aoi22", "AOI22x1", 1), ("oai22", "OAI22x1", 1),
              ("tie", "TIELOx1", 2))
WEST_CELLS = (("flop", "SDFHx1", 2), ("buf2", "BUFx2", 3), ("tie", "TIELOx1", 1))
EAST_CELLS = (("flop", "SDFHx1", 2), ("buf4", "BUFx4f", 1), ("buf2", "BUFx2", 1), ("tie", "TIELOx1", 1))

# A thinned cluster keeps its flops, INVx1, BUFx2, NAND2 and NOR2, from which any small function can
# still be built, and drops the rest.
OPTIONAL_KINDS = {"inv3", "buf4", "and2", "or2", "xor2", "aoi22", "oai22"}

# LATTICE
ROW_PITCH = 16.0          # um between lattice rows
POINT_PITCH = 32.0        # um between points of a row; every other row is shifted by half of it
REACH = 16.0              # planned Manhattan distance from any row site to a grid cluster
GRID_ROWS = 3             # cell rows of a grid cluster
PORT_ROWS = 2
PORT_GROUPS = 8           # on each side
PORT_MARGIN = 0.5         # um between the core edge and a port group's cells
GREEDY_SAMPLES = 4000     # uncovered sites that score a candidate for an added cluster
GREEDY_STEP_X = 0.54      # um between candidate centres along a row
GREEDY_STEP_ROWS = 2      # rows between candidate centres

# Row orientations of the DEF by their database names.
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

WEST_PORTS = ("clk", "rst_n", "scan_en", "in_", "scan_in")
EAST_PORTS = ("beam_", "stat_", "scan_out")


def plain(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    """Units, rows, components and pins of a DEF; the nets are read by read_nets."""
    text = Path(path).read_text()
    design = {"text": text, "components": {}, "pins": {}, "rows": []}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, orient, count, _, step, _ = match.groups()
        design["rows"].append({"site": site, "x": float(x) / scale, "y": float(y) / scale, "orient": orient,
                               "count": int(count), "step": float(step) / scale})
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
        design["components"][plain(name)] = {"master": master, "status": status, "x": float(x) / scale,
                                            "y": float(y) / scale, "orient": orient}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        name, net, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", rest)
        use = re.search(r"USE (\S+)", rest)
        direction = re.search(r"DIRECTION (\S+)", rest)
        design["pins"][plain(name)] = {"net": plain(net), "use": use.group(1) if use else "SIGNAL",
                                       "direction": direction.group(1) if direction else "INPUT",
                                       "x": float(place.group(1)) / scale if place else None,
                                       "y": float(place.group(2)) / scale if place else None}
    return design


def read_nets(text):
    """Terminals of every net of the NETS section, as (instance, pin), with PIN for a port."""
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        name, body = match.groups()
        # Routing follows the first '+'; its points look like terminals.
        body = body.split("+", 1)[0]
        nets[plain(name)] = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    return nets


# ROW AREA
class Rows:
    """The row area of the core: for each row, its y, orientation and free x intervals."""

    def __init__(self, rows, site_height):
        self.height = site_height
        spans = {}
        for row in rows:
            spans.setdefault(round(row["y"], 4), []).append(
                (row["x"], row["x"] + row["count"] * row["step"], row["orient"]))
        self.ys = sorted(spans)
        self.orient = {y: spans[y][0][2] for y in self.ys}
        self.intervals = [merge([(x0, x1) for x0, x1, _ in spans[y]]) for y in self.ys]
        self.step = rows[0]["step"]
        self.origin = min(row["x"] for row in rows)

    def fitting(self, index, rows, width):
        """Intervals of centre x at which a block of the given rows and width, whose lowest row is
        row index, lies on row area."""
        if index < 0 or index + rows > len(self.ys):
            return []
        allowed = self.intervals[index]
        for other in range(index + 1, index + rows):
            if abs(self.ys[other] - self.ys[other - 1] - self.height) > 1e-3:
                return []
            allowed = intersect(allowed, self.intervals[other])
        return [(x0 + width / 2, x1 - width / 2) for x0, x1 in allowed if x1 - x0 >= width]

    def centre_y(self, index, rows):
        return self.ys[index] + rows * self.height / 2

    def nearest(self, x, y, rows, width):
        """The nearest centre (Manhattan) at which the block lies on row area."""
        best = None
        for index in range(len(self.ys)):
            centre_y = self.centre_y(index, rows)
            if best and abs(centre_y - y) >= best[0]:
                continue
            for x0, x1 in self.fitting(index, rows, width):
                centre_x = min(max(x, x0), x1)
                distance = abs(centre_x - x) + abs(centre_y - y)
                if best is None or distance < best[0]:
                    best = (distance, centre_x, index)
        if best is None:
            raise SystemExit("spares: no row area holds a cluster")
        return best[1], best[2]

    def sites(self):
        """Centres of every site of every row, as x and y arrays."""
        xs, ys = [], []
        for y, intervals in zip(self.ys, self.intervals):
            for x0, x1 in intervals:
                count = int(round((x1 - x0) / self.step))
                xs.append(x0 + (numpy.arange(count) + 0.5) * self.step)
                ys.append(numpy.full(count, y + self.height / 2))
        return numpy.concatenate(xs), numpy.concatenate(ys)


def merge(intervals):
    merged = []
    for x0, x1 in sorted(intervals):
        if merged and x0 <= merged[-1][1] + 1e-6:
            merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
        else:
            merged.append((x0, x1))
    return merged


def intersect(first, second):
    result = []
    for a0, a1 in first:
        for b0, b1 in second:
            low, high = max(a0, b0), min(a1, b1)
            if high > low:
                result.append((low, high))
    return result


# DISTANCE
def nearest_distance(site_x, site_y, centres, chunk=200000):
    """Manhattan distance from each site to the nearest centre, and the index of that centre."""
    centres = numpy.asarray(centres, dtype=float)
    distance = numpy.empty(len(site_x))
    owner = numpy.empty(len(site_x), dtype=int)
    for start in range(0, len(site_x), chunk):
        part = slice(start, start + chunk)
        table = (numpy.abs(site_x[part, None] - centres[None, :, 0]) +
                 numpy.abs(site_y[part, None] - centres[None, :, 1]))
        owner[part] = table.argmin(axis=1)
        distance[part] = table[numpy.arange(table.shape[0]), owner[part]]
    return distance, owner


# CLUSTERS
def content(cells, thinned):
    return [(kind, master + THRESHOLD, count) for kind, master, count in cells
            if not (thinned and kind in OPTIONAL_KINDS)]


def arrange(cells, rows, masters):
    """Packs a cluster's cells into rows, widest first into the shortest row; returns the rows as
    lists of (kind, index, master, width) and the widest row's width."""
    items = []
    for kind, master, count in cells:
        for index in range(count):
            items.append((kind, index, master, masters[master]["size"][0]))
    packed = [[] for _ in range(rows)]
    for item in sorted(items, key=lambda item: -item[3]):
        shortest = min(packed, key=lambda row: sum(cell[3] for cell in row))
        shortest.append(item)
    return packed, max(sum(cell[3] for cell in row) for row in packed)


def lattice(core):
    """Points of the staggered lattice over an area, south to north and west to east, with the first
    row on the area's south edge and the first point on its west edge."""
    points = []
    y = core[1]
    row = 0
    while y <= core[3]:
        x = core[0] + (POINT_PITCH / 2 if row % 2 else 0.0)
        while x <= core[2]:
            points.append((x, y))
            x += POINT_PITCH
        y += ROW_PITCH
        row += 1
    return points


def in_keepout(x, y, keepouts):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in keepouts)


def add_clusters(centres, area_rows, site_x, site_y, width, tolerance, log):
    """Adds grid clusters until no row site is farther than REACH from one. Each new cluster covers
    the farthest site, at the position among those within REACH of it that covers the most sites
    still uncovered."""
    # A centre stands half a cluster's height inside the core, on the row grid, so a site at the
    # core's edge can miss the reach by that much. Such a site gets no cluster of its own.
    limit = REACH + tolerance
    added = []
    while True:
        distance, _ = nearest_distance(site_x, site_y, centres + added)
        worst = int(distance.argmax())
        if distance[worst] <= limit:
            return added
        uncovered = numpy.flatnonzero(distance > limit)
        sample = uncovered[numpy.linspace(0, len(uncovered) - 1, min(GREEDY_SAMPLES, len(uncovered))).astype(int)]
        wx, wy = site_x[worst], site_y[worst]
        candidates = []
        for index in range(0, len(area_rows.ys), GREEDY_STEP_ROWS):
            centre_y = area_rows.centre_y(index, GRID_ROWS)
            room = REACH - abs(centre_y - wy)
            if room < 0:
                continue
            for x0, x1 in area_rows.fitting(index, GRID_ROWS, width):
                low, high = max(x0, wx - room), min(x1, wx + room)
                for centre_x in numpy.arange(low, high + 1e-9, GREEDY_STEP_X):
                    candidates.append((centre_x, centre_y))
        if not candidates:
            raise SystemExit(f"spares: no cluster position within {REACH} um of ({wx:.2f}, {wy:.2f})")
        candidates = numpy.asarray(candidates)
        covered = ((numpy.abs(candidates[:, None, 0] - site_x[None, sample]) +
                    numpy.abs(candidates[:, None, 1] - site_y[None, sample])) <= REACH).sum(axis=1)
        best = candidates[int(covered.argmax())]
        added.append((float(best[0]), float(best[1])))
        log(f"spares: site ({wx:.2f}, {wy:.2f}) is {distance[worst]:.2f} um from every cluster; "
            f"cluster added at ({best[0]:.2f}, {best[1]:.2f})")


def snap(value, origin, step):
    return origin + round((value - origin) / step) * step


def place_cells(name, centre, packed, area_rows, index):
    """Locations of a cluster's cells: its rows centred on the cluster, each on the site grid."""
    cells = []
    for offset, row in enumerate(packed):
        y = area_rows.ys[index + offset]
        width = sum(cell[3] for cell in row)
        x = snap(centre[0] - width / 2, area_rows.origin, area_rows.step)
        for kind, number, master, cell_width in row:
            cells.append({"instance": f"spare_{name}_{kind}_{number}", "kind": kind, "master": master,
                          "cluster": name, "x": x, "y": y, "orient": area_rows.orient[y]})
            x += cell_width
    return cells


def tie_net(cluster, kind, cells):
    """The tie net that a cell's inputs go to: in a grid cluster tie 0 holds the gates and tie 1 the
    flops, and a port group has one. A net may not share a name with an instance, which a netlist
    reader refuses, so the net of tie cell spare_g07_tie_1 is spare_g07_tie_net_1."""
    ties = sorted(cell["instance"] for cell in cells if cell["cluster"] == cluster and cell["kind"] == "tie")
    tie = ties[1] if kind == "flop" and len(ties) > 1 else ties[0]
    return tie_net_of(tie)


def tie_net_of(tie):
    stem, number = tie.rsplit("_", 1)
    return f"{stem}_net_{number}"


# CONFIGURATION
def read_config(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="globally placed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--clusters", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    sites = read_sites(args.lef)
    settings = read_config(args.config)
    design = read_def(args.def_file)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    halo = (float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0)))
    thinned = set(settings.get("SPARE_THINNED_CLUSTERS", "").split())

    site_height = sites[design["rows"][0]["site"]][1]
    area_rows = Rows(design["rows"], site_height)
    site_x, site_y = area_rows.sites()

    keepouts = []
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            keepouts.append((component["x"] - halo[0], component["y"] - halo[1],
                             component["x"] + width + halo[0], component["y"] + height + halo[1]))

    # PORT GROUPS
    # Evenly over the span of each side's signal pins, just inside the core edge.
    clusters = []
    for side, cells, prefixes in (("west", WEST_CELLS, WEST_PORTS), ("east", EAST_CELLS, EAST_PORTS)):
        packed, width = arrange(content(cells, False), PORT_ROWS, masters)
        pins = [pin["y"] for name, pin in design["pins"].items()
                if pin["use"] not in ("POWER", "GROUND") and name.startswith(prefixes) and pin["y"] is not None]
        if not pins:
            raise SystemExit(f"spares: no {side} pins in {args.def_file}")
        x = core[0] + PORT_MARGIN + width / 2 if side == "west" else core[2] - PORT_MARGIN - width / 2
        for number in range(PORT_GROUPS):
            y = min(pins) + (number + 0.5) * (max(pins) - min(pins)) / PORT_GROUPS
            centre_x, index = area_rows.nearest(x, y, PORT_ROWS, width)
            clusters.append({"cluster": f"{side[0]}{number}", "kind": side, "index": index, "packed": packed,
                             "centre": (centre_x, area_rows.centre_y(index, PORT_ROWS))})

    # GRID CLUSTERS
    # The lattice spans the centres at which a cluster lies inside the core, so its first row and
    # column hold the south and west edges. Each point goes to the nearest row area that holds the
    # cluster, out of a macro's halo. Clusters are then added where the lattice leaves a site out of
    # reach. Port groups hold no gates, so they don't count for the reach. Port groups hold no gates, so they don't count for the reach.
    packed, width = arrange(content(GRID_CELLS, False), GRID_ROWS, masters)
    height = GRID_ROWS * site_height
    inner = (core[0] + width / 2, core[1] + height / 2, core[2] - width / 2, core[3] - height / 2)
    centres, moved = [], 0
    for x, y in lattice(inner):
        moved += in_keepout(x, y, keepouts)
        x, index = area_rows.nearest(x, y, GRID_ROWS, width)
        centres.append((x, area_rows.centre_y(index, GRID_ROWS)))
    ports = [cluster["centre"] for cluster in clusters]
    added = add_clusters(centres, area_rows, site_x, site_y, width, height / 2, print)
    for number, centre in enumerate(centres + added):
        name = f"g{number:02d}"
        x, index = area_rows.nearest(*centre, GRID_ROWS, width)
        cells = content(GRID_CELLS, name in thinned)
        clusters.append({"cluster": name, "kind": "grid", "centre": (x, area_rows.centre_y(index, GRID_ROWS)),
                         "index": index, "packed": arrange(cells, GRID_ROWS, masters)[0]})
    unknown = thinned - {cluster["cluster"] for cluster in clusters}
    if unknown:
        raise SystemExit(f"spares: SPARE_THINNED_CLUSTERS names no grid cluster {sorted(unknown)}")
    clusters.sort(key=lambda cluster: ({"grid": 0, "west": 1, "east": 2}[cluster["kind"]], cluster["cluster"]))

    # CELLS
    cells = []
    for cluster in clusters:
        cells += place_cells(cluster["cluster"], cluster["centre"], cluster["packed"], area_rows, cluster["index"])
    for cell in cells:
        if cell["kind"] == "tie":
            cell["tie"] = tie_net_of(cell["instance"])
        else:
            cell["tie"] = tie_net(cell["cluster"], cell["kind"], cells)

    grid = [cluster for cluster in clusters if cluster["kind"] == "grid"]
    distance, owner = nearest_distance(site_x, site_y, [cluster["centre"] for cluster in grid])
    for number, cluster in enumerate(grid):
        mine = distance[owner == number]
        cluster["reach"] = float(mine.max()) if len(mine) else 0.0
    for cluster in clusters:
        cluster.setdefault("reach", 0.0)

    # OUTPUTS
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    with open(args.table, "w") as table:
        table.write("instance\tkind\tmaster\tcluster\tx_um\ty_um\tcluster_x_um\tcluster_y_um\n")
        centre_of = {cluster["cluster"]: cluster["centre"] for cluster in clusters}
        for cell in cells:
            centre = centre_of[cell["cluster"]]
            table.write(f"{cell['instance']}\t{cell['kind']}\t{cell['master']}\t{cell['cluster']}\t{cell['x']:.3f}\t"
                        f"{cell['y']:.3f}\t{centre[0]:.3f}\t{centre[1]:.3f}\n")
    with open(args.clusters, "w") as table:
        table.write("cluster\tkind\tx_um\ty_um\tcells\tmax_distance_um\n")
        for cluster in clusters:
            count = sum(1 for cell in cells if cell["cluster"] == cluster["cluster"])
            table.write(f"{cluster['cluster']}\t{cluster['kind']}\t{cluster['centre'][0]:.3f}\t"
                        f"{cluster['centre'][1]:.3f}\t{count}\t{cluster['reach']:.2f}\n")
    Path(args.tcl).parent.mkdir(parents=True, exist_ok=True)
    with open(args.tcl, "w") as plan:
        plan.write(f"# Written by flow/spares.py from {Path(args.def_file).name}.\n")
        plan.write("# instance master cluster kind x y orientation tie_net\n")
        plan.write("set ::spare_cells {\n")
        for cell in cells:
            plan.write(f"  {{{cell['instance']} {cell['master']} {cell['cluster']} {cell['kind']} {cell['x']:.3f} "
                       f"{cell['y']:.3f} {ORIENTATIONS[cell['orient']]} {cell['tie']}}}\n")
        plan.write("}\n")

    spare_area = sum(area(masters, cell["master"]) for cell in cells)
    print(f"spares: {len(centres)} lattice clusters ({moved} moved out of a halo), {len(added)} added and "
          f"{len(ports)} port groups; {len(cells)} cells, {spare_area:.2f} um2")
    print(f"spares: largest planned distance from a row site to a grid cluster {distance.max():.2f} um")


if __name__ == "__main__":
    main()

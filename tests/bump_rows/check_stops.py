#!/usr/bin/env python3
import argparse
import ast
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TIMEOUT = 300           # s for one run of a script

SEGMENT = re.compile(
    r"(?P<keyword>\+\s+ROUTED|\+\s+FIXED|\+\s+COVER|NEW)\s+(?P<layer>\S+)\s+(?P<width>\d+)(?P<options>(?:\s+\+\s+\S+\s+\S+)*)"
    r"\s+\(\s*(?P<x1>-?\d+)\s+(?P<y1>-?\d+)\s*\)\s*\(\s*(?P<x2>-?\d+|\*)\s+(?P<y2>-?\d+|\*)\s*\)")


# DEF
class Layout:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", self.text, re.M)
        die = re.search(r"^DIEAREA\s+(.*?);", self.text, re.M | re.S)
        if not units or not die:
            raise SystemExit(f"CHECK FAIL: {path} has no UNITS or DIEAREA, so it is no good input")
        self.scale = int(units.group(1))
        corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
        self.left = min(x for x, _ in corners)
        self.bottom = min(y for _, y in corners)
        self.height = (max(y for _, y in corners) - self.bottom) / self.scale
        self.width = (max(x for x, _ in corners) - min(x for x, _ in corners)) / self.scale
        self.straps = {}
        self.mesh = {}
        for net, match in self.segments(self.text.splitlines()):
            segment = self.read(match)
            if segment["layer"] == "M9" and segment["x1"] == segment["x2"]:
                self.straps.setdefault(net, set()).add(segment["x1"])
            elif segment["layer"] == "M8" and segment["y1"] == segment["y2"]:
                self.mesh.setdefault(net, set()).add(segment["y1"])
        for name in ("VDD", "VSS"):
            if len(self.straps.get(name, ())) < 2 or len(self.mesh.get(name, ())) < 2:
                raise SystemExit(f"CHECK FAIL: {path} lacks M8 or M9 straps of {name}, so it is no good input")

    @staticmethod
    def read(match):
        segment = match.groupdict()
        for key in ("width", "x1", "y1"):
            segment[key] = int(segment[key])
        segment["x2"] = segment["x1"] if segment["x2"] == "*" else int(segment["x2"])
        segment["y2"] = segment["y1"] if segment["y2"] == "*" else int(segment["y2"])
        return segment

    @staticmethod
    def segments(lines, indices=False):
        inside = False
        net = None
        for index, line in enumerate(lines):
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            head = re.match(r"\s*-\s+(\S+)", line)
            if head:
                net = head.group(1)
            match = SEGMENT.search(line)
            if match:
                yield (index, net, match) if indices else (net, match)

    def microns(self, value):
        return value / self.scale

    def write(self, path, text):
        Path(path).write_text(text)
        return str(path)

    def edit(self, path, net, layer, change, text=None):
        # The change returns the segment to keep, altered or not, or None to drop it. A dropped
        # first segment hands its ROUTED keyword to the next segment of the net.
        lines = (text or self.text).splitlines()
        pending = False
        drop = []
        for index, name, match in list(self.segments(lines, indices=True)):
            if name != net:
                continue
            segment = self.read(match)
            if segment["layer"] != layer:
                if pending and segment["keyword"] == "NEW":
                    lines[index] = lines[index][:match.start()] + "+ ROUTED" + lines[index][match.start() + 3:]
                    pending = False
                continue
            result = change(dict(segment))
            if result is None:
                rest = lines[index][:match.start()] + lines[index][match.end():]
                if segment["keyword"].startswith("+"):
                    pending = True
                if rest.strip():
                    lines[index] = rest
                else:
                    drop.append(index)
                continue
            keyword = result["keyword"]
            if pending and keyword == "NEW":
                keyword = "+ ROUTED"
                pending = False
            text = (f"{keyword} {result['layer']} {result['width']}{result['options']} "
                    f"( {result['x1']} {result['y1']} ) ( {result['x2']} {result['y2']} )")
            lines[index] = lines[index][:match.start()] + text + lines[index][match.end():]
        for index in reversed(drop):
            del lines[index]
        return self.write(path, "\n".join(lines) + "\n")


# RUNS
class Check:
    def __init__(self, rows_script, sweep_script):
        self.scripts = {"bump_rows": Path(rows_script), "bump_sweep": Path(sweep_script)}
        self.prefix = {"bump_rows": "bump_rows: ", "bump_sweep": "SWEEP FAIL: "}
        self.covered = {"bump_rows": [], "bump_sweep": []}
        self.failures = 0

    def run(self, script, arguments, environment=None):
        command = [sys.executable, str(self.scripts[script])] + [str(argument) for argument in arguments]
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT, cwd=ROOT, env=environment)
        except subprocess.TimeoutExpired:
            return None, "", f"timed out after {TIMEOUT} s"
        return done.returncode, done.stdout, done.stderr

    def report(self, passed, label, seen):
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {label}: {seen}")

    def stop(self, script, source, label, arguments, expected):
        # The source fragment names the fail call of the script that this case must reach.
        self.covered[script].append(source)
        status, _, errors = self.run(script, arguments)
        lines = [line for line in errors.splitlines() if line.strip()]
        seen = lines[-1] if lines else "(nothing on stderr)"
        if status is None:
            self.report(False, f"{script} {label}", errors)
            return
        pattern = re.escape(self.prefix[script]) + expected
        passed = status != 0 and "Traceback" not in errors and re.match(pattern, seen) is not None
        self.report(passed, f"{script} {label}", f"exit {status}, {seen}")

    def good(self, script, label, arguments, markers, environment=None):
        status, output, errors = self.run(script, arguments, environment)
        passed = status == 0 and all(marker in output for marker in markers)
        lines = [line for line in (errors or output).splitlines() if line.strip()]
        self.report(passed, f"{script} {label}", f"exit {status}, {lines[-1] if lines else '(no output)'}")
        return passed

    def coverage(self):
        for script, path in self.scripts.items():
            source = path.read_text()
            calls = [node for node in ast.walk(ast.parse(source))
                     if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id == "fail"]
            written = len(re.findall(r"\bfail\s*\(", source)) - len(re.findall(r"\bdef\s+fail\s*\(", source))
            uncovered = []
            for call in sorted(calls, key=lambda node: node.lineno):
                text = ast.get_source_segment(source, call)
                if not any(fragment in text for fragment in self.covered[script]):
                    uncovered.append(f"line {call.lineno}")
            stray = [fragment for fragment in self.covered[script]
                     if sum(fragment in ast.get_source_segment(source, call) for call in calls) != 1]
            passed = not uncovered and not stray and written == len(calls)
            seen = f"{len(calls)} stops, {len(calls) - len(uncovered)} covered"
            if written != len(calls):
                seen += f", {written} fail( in the text"
            if uncovered:
                seen += ", no case for " + ", ".join(uncovered)
            if stray:
                seen += ", cases that match no single stop: " + "; ".join(stray)
            self.report(passed, f"{path.name} coverage", seen)


# REPORTS
def drop_item(rail, percent, status="pass"):
    return {"name": f"drop/{rail}", "status": status,
            "text": f"{percent:.4f} % (at most 3), {percent * 7:.3g} mV at _38654_ (15.714, 43.74)"}


def ir_report(items):
    return {"verdict": "pass", "checks": {"ir": {"status": "pass", "items": items}}}


def sample_list(path, names):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("name\trow_um\tkind\n" + "".join(f"{name}\t{40 + index:.2f}\tgrid\n" for index, name in enumerate(names)))
    return str(path)


def main():
    parser = argparse.ArgumentParser(description="Runs the bump-row scripts on damaged inputs and requires each of their stops.")
    parser.add_argument("def_path", metavar="DEF", help="routed DEF with M8 and M9 straps of VDD and VSS")
    parser.add_argument("--out", default="build/bump_rows_check")
    parser.add_argument("--rows-script", default=str(ROOT / "flow" / "bump_rows.py"))
    parser.add_argument("--sweep-script", default=str(ROOT / "flow" / "bump_sweep.py"))
    arguments = parser.parse_args()

    layout = Layout(arguments.def_path)
    out = ROOT / arguments.out
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    check = Check(arguments.rows_script, arguments.sweep_script)
    good = str(Path(arguments.def_path).resolve())
    width = f"{layout.width:g}"
    vdd = sorted(layout.straps["VDD"])
    vss_mesh = sorted(layout.mesh["VSS"])

    # GOOD INPUTS
    base = out / "base.toml"
    base.write_text(f'limit = 3\n\n[files]\ndef = "layout/{Path(good).name}"\n\n[power]\nsources.VDD = []\nsources.VSS = []\n')
    check.good("bump_rows", "report of the routed DEF", [good], ["one full row"])
    sweep = out / "sweep"
    swept = check.good("bump_rows", "sweep written", [good, "--sweep", 2, "--base", base, "--files", Path(good).parent,
                                                      "--prefix", "sample", "--write-dir", sweep], ["analyses"])
    samples = sweep / "samples.tsv"
    runs = out / "runs"
    names = [line.split("\t")[0] for line in samples.read_text().splitlines()[1:]] if swept and samples.is_file() else []
    for index, name in enumerate(names):
        (runs / name).mkdir(parents=True)
        (runs / name / "report.json").write_text(json.dumps(ir_report([drop_item("VDD", 1.1 + index / 100), drop_item("VSS", 1.7)])))
    # Every sample has its report, so the run step keeps them all. The search path holds no sign-off
    # command, so a missing report ends the run instead of starting an eight-minute analysis.
    empty = out / "empty"
    empty.mkdir()
    if names:
        check.good("bump_sweep", "run and table of made-up reports", ["--samples", samples, "--out", runs, "--run", "--table", out / "table.tsv"],
                   ["worst VSS"] + [f"{name}: kept" for name in names], environment={"PATH": str(empty)})
    else:
        check.report(False, "bump_sweep run and table of made-up reports", f"no sample list at {samples}")

    # DEF READING
    damaged = out / "damaged"
    damaged.mkdir()
    path = layout.write(damaged / "no_diearea.def", re.sub(r"^DIEAREA.*?;\n", "", layout.text, count=1, flags=re.M | re.S))
    check.stop("bump_rows", "has no UNITS or DIEAREA", "DEF without DIEAREA", [path], re.escape(f"{path} has no UNITS or DIEAREA"))

    cut = layout.text.index("\nSPECIALNETS") + 1
    path = layout.write(damaged / "cut.def", layout.text[:cut])
    check.stop("bump_rows", "has no SPECIALNETS section", "DEF cut before its special nets", [path],
               re.escape(f"{path} has no SPECIALNETS section"))

    path = layout.write(damaged / "one_corner.def", re.sub(r"^DIEAREA.*?;", "DIEAREA ( 0 0 ) ;", layout.text, count=1, flags=re.M | re.S))
    check.stop("bump_rows", "has an unreadable DIEAREA", "DIEAREA of one corner", [path], re.escape(f"{path} has an unreadable DIEAREA"))

    path = layout.write(damaged / "no_ground.def", re.sub(r"\+\s+USE\s+GROUND\b", "+ USE SIGNAL", layout.text))
    check.stop("bump_rows", "supply nets; a power and a ground rail", "VSS not a ground net", [path],
               re.escape(f"{path} has 1 supply nets; a power and a ground rail are needed"))

    path = layout.edit(damaged / "no_vss_m9.def", "VSS", "M9", lambda segment: None if segment["x1"] == segment["x2"] else segment)
    check.stop("bump_rows", "has no vertical {LAYER} strap on", "VSS without M9 straps", [path],
               re.escape(f"{path} has no vertical M9 strap on VSS"))

    # COLUMNS
    def off_die(segment):
        if segment["x1"] == segment["x2"]:
            segment["x1"] = segment["x2"] = layout.left + 4 * layout.scale
        return segment
    path = layout.edit(damaged / "vss_at_edge.def", "VSS", "M9", off_die)
    check.stop("bump_rows", "fits on a {LAYER} strap inside the die", "VSS straps 4 um from the west edge", [path],
               re.escape("no 16 um bump of VSS fits on a M9 strap inside the die"))

    # Uniform grids of the two rails always leave some interleaving, so both rails are gathered
    # onto one strap place each, 10.8 um apart.
    middle = min(vdd, key=lambda x: abs(layout.microns(x) - layout.width / 2))
    def gather(place):
        def change(segment):
            if segment["x1"] == segment["x2"]:
                segment["x1"] = segment["x2"] = place
            return segment
        return change
    first_rail = Path(layout.edit(damaged / "crowded_vdd.def", "VDD", "M9", gather(middle)))
    path = layout.edit(damaged / "crowded.def", "VSS", "M9", gather(middle + round(10.8 * layout.scale)), first_rail.read_text())
    check.stop("bump_rows", "no interleaving of the rails' columns", "rails crowded 10.8 um apart", [path],
               re.escape("no interleaving of the rails' columns keeps their bumps apart"))
    first_rail.unlink()

    # ROWS AND CANDIDATES
    check.stop("bump_rows", "no bump fits on a die", "die 12 um high", [good, "--die", width, 12],
               re.escape("no bump fits on a die 12 um high"))
    check.stop("bump_rows", "no offset leaves a single full row", "die 120 um high", [good, "--die", width, 120],
               re.escape("no offset leaves a single full row on a die 120 um high"))

    first = min(layout.mesh["VDD"])
    path = layout.edit(damaged / "one_vdd_m8.def", "VDD", "M8",
                       lambda segment: None if segment["y1"] == segment["y2"] and segment["y1"] != first else segment)
    check.stop("bump_rows", "a rail has fewer than two", "VDD with one M8 strap", [path],
               re.escape("a rail has fewer than two M8 straps"))

    check.stop("bump_rows", "row {item!r} is neither", "unknown row name", [good, "--rows", "nowhere"],
               re.escape("row 'nowhere' is neither a centre in um nor one of low, middle, high, far-VDD"))
    check.stop("bump_rows", "a row centred at {row:g} um", "row below the bump band", [good, "--rows", 5],
               re.escape(f"a row centred at 5 um puts its bumps off the die {layout.height:g} um high"))
    check.stop("bump_rows", "are not on one", "rows 20 um apart", [good, "--rows", 20, 40],
               re.escape("rows at 20 and 40 um are not on one 50 um grid"))
    check.stop("bump_rows", "--single takes one row", "two rows with --single", [good, "--single", "--rows", 20, 70],
               re.escape("--single takes one row, not 2"))
    check.stop("bump_rows", "the grid through", "one row of a two-row grid", [good, "--rows", 20],
               re.escape("the grid through 20 um has full rows at 20, 70 um, not only those asked for"))

    def short(segment):
        if segment["x1"] == segment["x2"]:
            segment["y1"], segment["y2"] = layout.bottom + layout.scale * 2, layout.bottom + layout.scale * 20
        return segment
    path = layout.edit(damaged / "short_vss.def", "VSS", "M9", short)
    check.stop("bump_rows", "is off its strap", "VSS straps ending 20 um up, row at 40 um", [path, "--single", "--rows", 40],
               r"feed point \([-0-9.]+, 34\.6\) of VSS is off its strap")

    # WRITING
    check.stop("bump_rows", "--write needs --base", "write without a base", [good, "--single", "--rows", 40, "--write", out / "x.toml"],
               re.escape("--write needs --base"))
    missing = out / "no_files"
    missing.mkdir()
    check.stop("bump_rows", "is missing; copy the layout's", "layout files not copied", [good, "--single", "--rows", 40, "--base", base,
                                                                                      "--files", missing, "--write", out / "x.toml"],
               re.escape(f"{missing / Path(good).name} is missing; copy the layout's {Path(good).name} there first"))

    # FEED FROM A CONFIGURATION
    config = out / "vdd_only.toml"
    config.write_text(f'[power]\nsources.VDD = [["M9", {layout.microns(vdd[1]):g}, 40.0]]\n')
    check.stop("bump_rows", "has no power.sources.", "configuration without VSS", [good, "--columns-from", config],
               re.escape(f"{config} has no power.sources.VSS"))
    between = layout.microns(vdd[1] + vdd[2]) / 2
    config = out / "between.toml"
    config.write_text(f'[power]\nsources.VDD = [["M9", {between:g}, 40.0]]\nsources.VSS = []\n')
    check.stop("bump_rows", "off every {LAYER} strap of", "VDD fed between two straps", [good, "--columns-from", config],
               re.escape(f"{config} feeds VDD at x {between:g}, off every M9 strap of VDD"))

    config = out / "no_vss_points.toml"
    config.write_text(f'[power]\nsources.VDD = [["M9", {layout.microns(vdd[1]):g}, 40.0]]\nsources.VSS = []\n')
    check.stop("bump_rows", "has no {LAYER} feed point of", "configuration with no VSS point", [good, "--columns-from", config],
               re.escape(f"{config} has no M9 feed point of VSS"))

    # SWEEP
    check.stop("bump_rows", "a row centred at {stop:g} um", "sweep on a die 60 um high", [good, "--die", width, 60, "--sweep", 2],
               re.escape("a row centred at 58 um puts its bumps off the die 60 um high"))
    check.stop("bump_rows", "the sweep step must be positive", "sweep step of zero", [good, "--sweep", 0],
               re.escape("the sweep step must be positive, not 0"))
    check.stop("bump_rows", "--write-dir needs --base and --prefix", "sweep written without a base", [good, "--sweep", 2, "--write-dir", out / "x"],
               re.escape("--write-dir needs --base and --prefix"))

    # A feed square wider than the M8 gap of its rail overlaps a strap at every row, so the north
    # candidate of each period falls on a strap.
    gap = max(upper - lower for lower, upper in zip(vss_mesh, vss_mesh[1:]))
    wide = 2 * gap + 2 * layout.scale
    def widen(segment):
        if segment["x1"] == segment["x2"]:
            segment["width"] = wide
        return segment
    path = layout.edit(damaged / "wide_vss_m9.def", "VSS", "M9", widen)
    check.stop("bump_rows", "overlaps the {MESH_LAYER} strap south of it", f"VSS M9 straps {layout.microns(wide):g} um wide", [path, "--sweep", 2],
               r"the feed square of north-VSS-1 at [0-9.]+ um overlaps the M8 strap south of it \(-?[0-9.]+ um\)")

    # SAMPLE LISTS
    sweeps = out / "sweep_inputs"
    sweeps.mkdir()
    absent = sweeps / "absent.tsv"
    check.stop("bump_sweep", 'f"{path} is missing"', "sample list missing", ["--samples", absent, "--out", runs, "--table", sweeps / "t.tsv"],
               re.escape(f"{absent} is missing"))
    header = sweeps / "bad_header.tsv"
    header.write_text("name\trow\tkind\nsample_40.00\t40.00\tgrid\n")
    check.stop("bump_sweep", "is no sample list", "sample list with a bad header", ["--samples", header, "--out", runs, "--table", sweeps / "t.tsv"],
               re.escape(f"{header} is no sample list (name, row_um, kind)"))
    header = sweeps / "header_only.tsv"
    header.write_text("name\trow_um\tkind\n")
    check.stop("bump_sweep", "is no sample list", "sample list without samples", ["--samples", header, "--out", runs, "--table", sweeps / "t.tsv"],
               re.escape(f"{header} is no sample list (name, row_um, kind)"))

    # REPORTS
    reports = {
        "report.json missing": (None, "{report} is missing"),
        "report.json not JSON": ("{ir", "{report} has no ir check ("),
        "report.json without the ir check": ({"checks": {"drc": {"items": []}}}, "{report} has no ir check ('ir')"),
        "unread rail": (ir_report([drop_item("VDD", 1.1), drop_item("VSSX", 1.7)]), "{report}: unread item 'drop/VSSX'"),
        "unread drop text": (ir_report([drop_item("VDD", 1.1), {"name": "drop/VSS", "status": "pass", "text": "1.7 percent"}]),
                             "{report}: unread item 'drop/VSS': '1.7 percent'"),
        "VSS drop missing": (ir_report([drop_item("VDD", 1.1)]), "{report} lacks the drop of VSS"),
    }
    for index, (label, (content, message)) in enumerate(reports.items()):
        folder = sweeps / f"report_{index}"
        listed = sample_list(folder / "samples.tsv", ["sample_40.00"])
        report = folder / "runs" / "sample_40.00" / "report.json"
        report.parent.mkdir(parents=True)
        if content is not None:
            report.write_text(content if isinstance(content, str) else json.dumps(content))
        check.stop("bump_sweep", '"; ".join(problems)', label, ["--samples", listed, "--out", folder / "runs", "--table", folder / "table.tsv"],
                   re.escape(message.format(report=report)))

    check.coverage()
    if check.failures:
        print(f"CHECK FAIL: {check.failures} cases did not end as required")
        sys.exit(1)
    print("CHECK PASS: every stop of both scripts fired on its damaged input")


if __name__ == "__main__":
    main()

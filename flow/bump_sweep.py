#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DROP = re.compile(r"^(?P<pct>[0-9.]+) % \(at most (?P<limit>[0-9.]+)\), (?P<mv>[0-9.]+) mV at (?P<node>\S+) \((?P<x>[-0-9.]+), (?P<y>[-0-9.]+)\)")
RAILS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"SWEEP FAIL: {message}")


def read_samples(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or any(set(row) != {"name", "row_um", "kind"} for row in rows):
        fail(f"{path} is no sample list (name, row_um, kind)")
    return rows


# RUNS
def run_sample(sample, configs, out, threads):
    folder = Path(out) / sample["name"]
    log = Path(out) / f"{sample['name']}.log"
    config = Path(configs) / f"{sample['name']}.toml"
    if (folder / "report.json").is_file():
        return sample["name"], "kept"
    command = ["signoff", "run", str(config), "--only", "ir", "-j", str(threads), "--out", str(folder)]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    return sample["name"], f"exit {status}"


# TABLE
def drops(report_path):
    if not report_path.is_file():
        return None, f"{report_path} is missing"
    try:
        report = json.loads(report_path.read_text())
        items = report["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        return None, f"{report_path} has no ir check ({error})"
    found = {}
    for item in items:
        rail = item.get("name", "").removeprefix("drop/")
        match = DROP.match(item.get("text", ""))
        if rail not in RAILS or not match:
            return None, f"{report_path}: unread item {item.get('name')!r}: {item.get('text')!r}"
        found[rail] = {**match.groupdict(), "status": item.get("status")}
    if set(found) != set(RAILS):
        return None, f"{report_path} lacks the drop of {', '.join(sorted(set(RAILS) - set(found)))}"
    return found, None


def table(samples, out, path):
    lines = ["name\trow_um\tkind\tvdd_pct\tvss_pct\tvdd_node\tvss_node\tverdict"]
    problems = []
    worst = {rail: None for rail in RAILS}
    for sample in samples:
        found, problem = drops(Path(out) / sample["name"] / "report.json")
        if problem:
            problems.append(problem)
            continue
        verdict = "pass" if all(found[rail]["status"] == "pass" for rail in RAILS) else "fail"
        nodes = [f"{found[rail]['node']} ({found[rail]['x']}, {found[rail]['y']})" for rail in RAILS]
        lines.append("\t".join([sample["name"], sample["row_um"], sample["kind"], found["VDD"]["pct"], found["VSS"]["pct"], *nodes, verdict]))
        for rail in RAILS:
            value = float(found[rail]["pct"])
            if worst[rail] is None or value > worst[rail][0]:
                worst[rail] = (value, sample["row_um"], sample["kind"])
    Path(path).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    if problems:
        fail("; ".join(problems))
    for rail in RAILS:
        value, row, kind = worst[rail]
        print(f"worst {rail}: {value:.4f} % at a row centred {row} um ({kind})")
    failed = [line.split("\t")[1] for line in lines[1:] if line.endswith("\tfail")]
    print(f"{len(samples)} samples, {len(samples) - len(failed)} within the limit" + (f", over it at {', '.join(failed)} um" if failed else ""))


def main():
    parser = argparse.ArgumentParser(description="Runs the bump-row sweep's analyses side by side and tabulates their drops.")
    parser.add_argument("--samples", required=True, help="samples.tsv written by flow/bump_rows.py --sweep")
    parser.add_argument("--out", required=True, help="folder of the analyses' runs")
    parser.add_argument("--run", action="store_true", help="run the analyses that have no report yet")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--table", help="write the table of drops here")
    arguments = parser.parse_args()

    samples = read_samples(arguments.samples)
    if arguments.run:
        Path(arguments.out).mkdir(parents=True, exist_ok=True)
        configs = Path(arguments.samples).parent
        with ThreadPoolExecutor(arguments.jobs) as pool:
            for name, status in pool.map(lambda sample: run_sample(sample, configs, arguments.out, arguments.threads), samples):
                print(f"{name}: {status}", flush=True)
    if arguments.table:
        table(samples, arguments.out, arguments.table)


if __name__ == "__main__":
    main()

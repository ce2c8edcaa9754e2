import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import params
import scenarios
from engine import Engine

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
LANE_FOLDERS = {2: CASES, 1: os.path.join(CASES, "l1")}
DEFAULT_INPUT = (1, 0, 0, 0)
TAIL = 16


def input_line(cycle, word):
    rst_n, valid, kind, data = word
    value = (cycle << 64) | (rst_n << 55) | (valid << 52) | (kind << 48) | data
    return f"{value:024x}"


def output_line(cycle, row):
    beam_valid, beam_first, weights, fail, frame_err, beam_i, beam_q = row
    value = (cycle << 64) | (frame_err << 44) | (fail << 43) | (weights << 42) | (beam_first << 41)
    value |= (beam_valid << 40) | ((beam_i & 0x3FFFF) << 18) | (beam_q & 0x3FFFF)
    return f"{value:024x}"


def simulate(stream, lanes):
    """Runs the model long enough for every output, then trims the run to its last event."""
    stream.verify()
    engine = Engine(lanes, check=True)
    horizon = len(stream) + params.WEIGHT_BUDGET + 64
    rows = engine.run(stream.cycles, horizon)
    active = [c for c, row in enumerate(rows) if any(row[:5])]
    cycles = max([len(stream)] + [c + 1 for c in active]) + TAIL
    return engine, rows[:cycles], cycles


def case_files(stream, lanes):
    engine, rows, cycles = simulate(stream, lanes)
    inputs = [input_line(c, word) for c, word in enumerate(stream.cycles) if word != DEFAULT_INPUT]
    outputs = []
    held = (0, 0)
    for cycle, row in enumerate(rows):
        if any(row[:5]) or (row[5], row[6]) != held:
            outputs.append(output_line(cycle, row))
        held = (row[5], row[6])
    masks = [f"{j:08x}{j + 2:08x}" for j, _ in engine.events.resets]
    meta = [f"{cycles:08x}", f"{len(inputs):08x}", f"{len(outputs):08x}", f"{len(masks):08x}"]
    return {"in.hex": inputs, "out.hex": outputs, "mask.hex": masks, "meta.hex": meta}, engine, cycles


def summary(name, engine, cycles, files):
    events = engine.events
    latencies = [out - word for word, out, _ in events.beams]
    intervals = [b[1] - a[1] for a, b in zip(events.beams, events.beams[1:]) if b[2] == a[2] + 1]
    solves = [s for s in events.solves if not s.aborted]
    parts = [f"{name:13s} cycles {cycles:6d}", f"in {len(files['in.hex']):5d}",
             f"out {len(files['out.hex']):5d}", f"beams {len(events.beams):4d}",
             f"closes {len(events.closes)}",
             f"swaps {sum(not s.rejected and not s.frozen for s in solves)}",
             f"fails {sum(s.rejected for s in solves)}",
             f"frozen {sum(s.frozen and not s.rejected for s in solves)}",
             f"aborted {len(events.solves) - len(solves)}",
             f"frame_err {len(events.frame_errors)}", f"resets {len(events.resets)}"]
    if latencies:
        parts.append(f"beam latency {min(latencies)}-{max(latencies)}")
    if intervals:
        parts.append(f"interval {max(intervals)}")
    if solves:
        parts.append(f"weight latency {max(s.report - s.close for s in solves)}")
    return "  ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=params.LANE_COUNTS, action="append")
    parser.add_argument("--out", help="folder for the runs, with one lane count only")
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()
    lane_counts = arguments.lanes or sorted(LANE_FOLDERS, reverse=True)
    if arguments.out and len(lane_counts) > 1:
        parser.error("--out needs one --lanes")

    for lanes in lane_counts:
        print(f"L = {lanes}")
        for name in arguments.runs or scenarios.RUNS:
            try:
                files, engine, cycles = case_files(scenarios.RUNS[name](lanes), lanes)
            except scenarios.CaseError as error:
                sys.exit(f"run {name} at L = {lanes}: {error}")
            folder = os.path.join(arguments.out or LANE_FOLDERS[lanes], name)
            os.makedirs(folder, exist_ok=True)
            for file_name, lines in files.items():
                with open(os.path.join(folder, file_name), "w") as handle:
                    handle.write("".join(line + "\n" for line in lines))
            print(summary(name, engine, cycles, files))


if __name__ == "__main__":
    main()

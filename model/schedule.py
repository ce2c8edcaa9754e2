import argparse
import os
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import params

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROM_PATH = os.path.join(ROOT, "rtl", "mvdr_solver_program.sv")
TABLE_PATH = os.path.join(ROOT, "doc", "solver_schedule.rst")

# MICROWORD ENCODING
X_SELECT = {"file": 0, "D": 1, "zero": 2}
Y_SELECT = {"file": 0, "M": 1, "R": 2}
MODES = {"FIX18": 0, "FIX18_REAL": 1, "FLT18": 2, "FLT18_REAL": 3, "FLT24": 4, "W16": 5}
RECIP_SELECT = {"file": 0, "D": 1}
FIELDS = [
    ("lane_valid", 1), ("x_sel", 2), ("x_addr", 6), ("y_sel", 2), ("y_addr", 6),
    ("z_addr", 6), ("y_conj", 1), ("z_conj", 1), ("neg", 1), ("mode", 3), ("dest", 6),
    ("recip_valid", 1), ("recip_sel", 1), ("recip_addr", 6), ("recip_dest", 4), ("last", 1),
]
RECIP_D = 8


def entry(i, j):
    return sum(8 - r for r in range(i)) + (j - i)


def rhs(i):
    return 36 + i


@dataclass(frozen=True)
class Op:
    name: str
    unit: str                    # "lane" or "recip"
    x: tuple = ("zero",)
    y: tuple = ("zero",)
    z: tuple = ("zero",)
    y_conj: bool = False
    z_conj: bool = False
    neg: bool = False
    mode: str = ""
    dest: int = 0
    source: tuple = ("zero",)    # reciprocal input
    recip_dest: int = 0

    @property
    def kind(self):
        return self.name.split()[0]

    def reads(self):
        if self.unit == "recip":
            return [self.source]
        return [operand for operand in (self.x, self.y, self.z) if operand[0] != "zero"]

    def writes(self):
        if self.unit == "recip":
            return ("R", self.recip_dest)
        if self.mode in ("FIX18", "FIX18_REAL", "FLT18"):
            return ("file", self.dest)
        if self.mode == "FLT18_REAL":
            return ("D",)
        if self.mode == "FLT24":
            return ("M", self.dest)
        return ("W", self.dest)


def program():
    ops = []

    # FORWARD ELIMINATION
    for k in range(8):
        ops.append(Op(f"RECIP {k}", "recip", source=("file", entry(k, k)), recip_dest=k))
        for i in range(k + 1, 8):
            ops.append(Op(f"MULT {k},{i}", "lane", y=("R", k), z=("file", entry(k, i)),
                          z_conj=True, mode="FLT24", dest=i))
            for j in range(i, 8):
                ops.append(Op(f"UPD {k},{i},{j}", "lane", x=("file", entry(i, j)), y=("M", i),
                              z=("file", entry(k, j)), neg=True,
                              mode="FIX18_REAL" if j == i else "FIX18", dest=entry(i, j)))
            ops.append(Op(f"RHS {k},{i}", "lane", x=("file", rhs(i)), y=("M", i),
                          z=("file", rhs(k)), neg=True, mode="FLT18", dest=rhs(i)))
        ops.append(Op(f"C {k}", "lane", y=("R", k), z=("file", rhs(k)), mode="FLT24", dest=k))
        ops.append(Op(f"DACC {k}", "lane", x=("zero",) if k == 0 else ("D",), y=("M", k),
                      z=("file", rhs(k)), z_conj=True, mode="FLT18_REAL"))
    ops.append(Op("RECIP d", "recip", source=("D",), recip_dest=RECIP_D))

    # BACK SUBSTITUTION
    for j in range(7, -1, -1):
        ops.append(Op(f"Z {j}", "lane", y=("R", j), z=("file", rhs(j)), mode="FLT18", dest=rhs(j)))
        for k in range(j - 1, -1, -1):
            ops.append(Op(f"BS {j},{k}", "lane", x=("file", rhs(k)), y=("file", entry(k, j)),
                          z=("file", rhs(j)), neg=True, mode="FLT18", dest=rhs(k)))

    # WEIGHTS
    for e in range(8):
        ops.append(Op(f"W {e}", "lane", y=("R", RECIP_D), z=("file", rhs(e)), mode="W16", dest=e))
    return ops


def is_critical(op):
    indices = [int(word) for word in op.name.split()[1].split(",")] if op.kind in ("MULT", "UPD") else []
    if op.kind == "MULT":
        return indices[1] == indices[0] + 1
    if op.kind == "UPD":
        return indices[1] == indices[0] + 1 and indices[2] == indices[0] + 1
    return False


def dependencies(ops):
    """For every op: the op that wrote each of its sources, and the earlier readers and writer of its destination."""
    last_writer = {}
    readers_since = {}
    sources = []
    hazards = []
    for index, op in enumerate(ops):
        sources.append([last_writer.get(location) for location in op.reads()])
        target = op.writes()
        hazards.append((list(readers_since.get(target, [])), last_writer.get(target)))
        for location in op.reads():
            readers_since.setdefault(location, []).append(index)
        last_writer[target] = index
        readers_since[target] = []
    return sources, hazards


def latency(op, lane_depth, recip_latency):
    return lane_depth if op.unit == "lane" else recip_latency


def schedule(lane_depth=params.P, recip_latency=params.R):
    ops = program()
    sources, hazards = dependencies(ops)
    issue = [None] * len(ops)
    lanes = [i for i, op in enumerate(ops) if op.unit == "lane"]
    recips = [i for i, op in enumerate(ops) if op.unit == "recip"]
    lane_order = [i for i in lanes if is_critical(ops[i])] + [i for i in lanes if not is_critical(ops[i])]

    def ready(index, cycle):
        for writer in sources[index]:
            if writer is not None:
                if issue[writer] is None:
                    return False
                if issue[writer] + latency(ops[writer], lane_depth, recip_latency) > cycle:
                    return False
        readers, writer = hazards[index]
        # Earlier readers of the old value must have issued already; a stricter rule than the
        # write-after-read limit, so the choice never depends on future issues.
        if any(issue[reader] is None or issue[reader] > cycle for reader in readers):
            return False
        if writer is not None:
            if issue[writer] is None:
                return False
            old_write = issue[writer] + latency(ops[writer], lane_depth, recip_latency)
            if old_write >= cycle + latency(ops[index], lane_depth, recip_latency):
                return False
        return True

    cycle = 0
    remaining = len(ops)
    while remaining:
        for order in (recips, lane_order):
            for index in order:
                if issue[index] is None and ready(index, cycle):
                    issue[index] = cycle
                    remaining -= 1
                    break
        cycle += 1
        assert cycle < 4096, "schedule does not converge"

    end = max(issue[i] + latency(ops[i], lane_depth, recip_latency) - 1 for i in range(len(ops)))
    check(ops, issue, lane_depth, recip_latency)
    return ops, issue, end


def check(ops, issue, lane_depth, recip_latency):
    sources, _ = dependencies(ops)

    # one issue per unit and cycle
    for unit in ("lane", "recip"):
        cycles = [issue[i] for i, op in enumerate(ops) if op.unit == unit]
        if len(cycles) != len(set(cycles)):
            raise AssertionError(f"two {unit} ops issue in one cycle")

    # every write lands in its own cycle per location
    writes = {}
    for i, op in enumerate(ops):
        done = issue[i] + latency(op, lane_depth, recip_latency) - 1
        writes.setdefault(op.writes(), []).append((done, i))
    for location, events in writes.items():
        if len({done for done, _ in events}) != len(events):
            raise AssertionError(f"two writes to {location} land in one cycle")
        if [i for _, i in sorted(events)] != sorted(i for _, i in events):
            raise AssertionError(f"writes to {location} land out of program order")

    # every read sees exactly the value of its program-order writer
    for i, op in enumerate(ops):
        for location, writer in zip(op.reads(), sources[i]):
            visible = [w for done, w in writes.get(location, []) if done < issue[i]]
            seen = max(visible, key=lambda w: issue[w]) if visible else None
            if seen != writer:
                raise AssertionError(
                    f"{op.name} at cycle {issue[i]} reads {location} from "
                    f"{ops[seen].name if seen is not None else 'the load'}, expected "
                    f"{ops[writer].name if writer is not None else 'the load'}")


def microwords(ops, issue, end):
    words = [dict.fromkeys([name for name, _ in FIELDS], 0) for _ in range(end + 1)]
    labels = [[] for _ in range(end + 1)]
    for i, op in enumerate(ops):
        word = words[issue[i]]
        if op.unit == "lane":
            word.update(lane_valid=1, x_sel=X_SELECT[op.x[0]], x_addr=op.x[1] if len(op.x) > 1 else 0,
                        y_sel=Y_SELECT[op.y[0]], y_addr=op.y[1], z_addr=op.z[1],
                        y_conj=int(op.y_conj), z_conj=int(op.z_conj), neg=int(op.neg),
                        mode=MODES[op.mode], dest=op.dest if op.mode != "FLT18_REAL" else 0)
            labels[issue[i]].insert(0, op.name)
        else:
            word.update(recip_valid=1, recip_sel=RECIP_SELECT[op.source[0]],
                        recip_addr=op.source[1] if op.source[0] == "file" else 0,
                        recip_dest=op.recip_dest)
            labels[issue[i]].append(op.name)
    words[end]["last"] = 1
    return words, labels


def write_rom(path, ops, issue, end, lane_depth, recip_latency):
    words, labels = microwords(ops, issue, end)
    counter_bits = max(9, end.bit_length())
    lines = [
        f"// Generated by model/schedule.py (P = {lane_depth}, R = {recip_latency}); do not edit.",
        "module mvdr_solver_program (",
        f"  input  logic [{counter_bits - 1}:0] program_counter,",
        "  output mvdr_solver_pkg::microword_t microword",
        ");",
        "",
        "  always_comb begin",
        "    case (program_counter)",
    ]
    for cycle, word in enumerate(words):
        key = f"{counter_bits}'d{cycle}:".ljust(counter_bits // 3 + 9)
        if not any(word.values()):
            lines.append(f"      {key} microword = '0;  // idle")
            continue
        fields = ", ".join(f"{width}'d{word[name]}" for name, width in FIELDS)
        label = " | ".join(labels[cycle]) if labels[cycle] else "idle"
        if word["last"]:
            label += " | last"
        lines.append(f"      {key} microword = {{{fields}}};  // {label}")
    lines += [
        "      default: microword = '0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(path, ops, issue, lane_depth, recip_latency):
    rows = sorted(range(len(ops)), key=lambda i: (issue[i], ops[i].unit != "recip"))
    name_width = max(len(op.name) for op in ops) + 2
    rule = "=" * name_width + " " + "=" * 6 + " " + "=" * 6 + " " + "=" * 7
    lines = [f".. Generated by model/schedule.py (P = {lane_depth}, R = {recip_latency}); do not edit.",
             "",
             "Solver schedule",
             "===============",
             "",
             f"Issue and result cycles of every operation at lane depth P = {lane_depth} and reciprocal",
             f"latency R = {recip_latency}. Cycle 0 is the first word of the program.",
             "",
             rule, "op".ljust(name_width) + " unit   issue  result", rule]
    for i in rows:
        op = ops[i]
        lines.append(f"{op.name.ljust(name_width)} {op.unit.ljust(6)} {issue[i]:<6} "
                     f"{issue[i] + latency(op, lane_depth, recip_latency)}")
    lines.append(rule)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-depth", type=int, default=params.P)
    parser.add_argument("--recip-latency", type=int, default=params.R)
    parser.add_argument("--rom", default=ROM_PATH)
    parser.add_argument("--table", default=TABLE_PATH)
    arguments = parser.parse_args()

    lane_depth = arguments.lane_depth
    recip_latency = arguments.recip_latency
    ops, issue, end = schedule(lane_depth, recip_latency)
    write_rom(arguments.rom, ops, issue, end, lane_depth, recip_latency)
    write_table(arguments.table, ops, issue, lane_depth, recip_latency)
    lane_count = sum(op.unit == "lane" for op in ops)
    tail = max(params.cov_tail(lanes) for lanes in params.LANE_COUNTS)
    budget = params.WEIGHT_BUDGET - params.LOAD - params.OUT - tail - params.PIN
    print(f"ops {len(ops)} (lane {lane_count}, reciprocal {len(ops) - lane_count})")
    print(f"S_END {end} at P = {lane_depth}, R = {recip_latency} (limit {budget})")
    for lanes in params.LANE_COUNTS:
        print(f"weight latency {params.weight_latency(end, lanes)} cycles at L = {lanes}")
    _, _, wider = schedule(lane_depth + 2, recip_latency)
    print(f"S_END {wider} at P = {lane_depth + 2}, R = {recip_latency}")
    _, _, widest = schedule(lane_depth + 2, recip_latency + 2)
    print(f"S_END {widest} at P = {lane_depth + 2}, R = {recip_latency + 2}")
    if end > budget:
        raise SystemExit(f"S_END {end} exceeds {budget}")


if __name__ == "__main__":
    main()

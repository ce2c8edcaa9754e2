#!/usr/bin/env python3
import argparse
import re
import sys

# Each compared macro input counts only in cycles in which its port is clocked.
CLOCK_OF_PIN = {"ren_in": "rclk", "raddr_in": "rclk", "wen_in": "wclk", "waddr_in": "wclk", "wdata_in": "wclk",
                "wmask_in": "wclk", "ce_in": "clk", "we_in": "clk", "addr_in": "clk", "wd_in": "clk"}


def ports_of(netlist):
    found = re.findall(r"^  (input|output) (\[\d+:\d+\] )?(\w+);$", open(netlist).read(), re.M)
    return [(direction, bits.strip() or "[0:0]", name) for direction, bits, name in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--reset", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--invariants")
    args = parser.parse_args()

    golden, mutant = ports_of(args.golden), ports_of(args.mutant)
    reset, level = args.reset.split("=")
    constants = dict(item.split("=") for item in args.constant)
    inputs = [(bits, name) for direction, bits, name in golden if direction == "input" and name not in constants and name not in ("first", "settled")]
    inputs += [(bits, name) for direction, bits, name in mutant if direction == "input" and name.startswith("open_")]
    outputs = [(bits, name) for direction, bits, name in golden if direction == "output"]
    followed = {name[7:] for direction, _, name in mutant if name.startswith("follow_")}
    if [p for p in golden if p[0] == "output"] != [p for p in mutant if p[0] == "output"]:
        sys.exit("the two netlists have different outputs")

    lines = ["module miter(" + ", ".join(name for _, name in inputs) + ");"]
    lines += [f"  input {bits} {name};" for bits, name in inputs]

    # The reset is held in the first cycle, and every input is free after it.
    lines.append("  reg first = 1'b1;")
    lines.append("  always @(posedge clk) first <= 1'b0;")
    lines.append(f"  wire held_{reset} = first ? 1'b{level} : {reset};")
    lines.append("  reg [1:0] age = 2'd0;")
    lines.append("  always @(posedge clk) if (age != 2'd3) age <= age + 2'd1;")
    lines.append("  wire settled = age == 2'd3;")
    lines += [f"  wire {bits} {side}_{name};" for side in ("golden", "mutant") for bits, name in outputs]
    for side, listing in (("golden", golden), ("mutant", mutant)):
        connections = [".first(first)"] + ([".settled(settled)"] if side == "mutant" and followed else [])
        for direction, _, name in listing:
            if name in constants:
                connections.append(f".{name}(1'b{constants[name]})")
            elif name == reset:
                connections.append(f".{name}(held_{name})")
            elif name.startswith("follow_"):
                connections.append(f".{name}(golden_probe_{name[7:]})")
            elif direction == "output" or name not in ("first", "settled"):
                connections.append(f".{name}({side + '_' if direction == 'output' else ''}{name})")
        lines.append(f"  {side} {side} (" + ", ".join(connections) + ");")

    # INVARIANTS
    # A register pair must be equal, unless the invariants name a condition under which the two
    # may differ. These and the facts of the golden design are checked from the fourth cycle on,
    # after the internal reset has acted once.
    may_differ, facts = {}, []
    for line in open(args.invariants) if args.invariants else []:
        line = line.split("#")[0].strip()
        if not line:
            continue
        name, _, condition = line.partition(":")
        condition = re.sub(r"golden\.(\w+)", r"golden_probe_\1", condition.strip())
        if name.strip() == "holds":
            facts.append(condition)
        else:
            may_differ[name.strip()] = condition
    named = set()
    lines.append("  always @(*) begin")
    lines += [f"    if (settled) assert ({fact});" for fact in facts]
    for _, name in outputs:
        kind, _, register = name.partition("_")
        check = f"assert (golden_{name} == mutant_{name});"
        if kind == "probe" and register in may_differ:
            check = f"if (settled) assert ((golden_{name} == mutant_{name}) || ({may_differ[register]}));"
            named.add(register)
        elif kind == "probe" or (kind == "next" and register in may_differ):
            continue
        elif kind == "next":
            check = f"if (settled) {check}"
        elif kind != "next":
            instance, _, pin = name.rpartition("__")
            if pin in CLOCK_OF_PIN:
                check = f"if (golden_{instance}__{CLOCK_OF_PIN[pin]}) {check}"
        lines.append(f"    {check}")
    lines.append("  end")
    lines.append("endmodule")
    if may_differ.keys() - named:
        sys.exit(f"the invariants name registers that the netlists lack: {sorted(may_differ.keys() - named)}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

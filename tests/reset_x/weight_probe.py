#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ELEMENTS = 8
BITS = 32
FLOP = re.compile(r"^u_beamformer\.active\[(\d+)\]\[(\d+)\](\$\S*)?$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def flops(path):
    """Cell and output of every flop of the active weight set, by element and bit."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement.strip())
        if not match:
            continue
        name = match.group(2).lstrip("\\")
        flop = FLOP.match(name)
        if not flop:
            continue
        key = (int(flop.group(1)), int(flop.group(2)))
        if key in found:
            raise SystemExit(f"weight_probe: two flops for u_beamformer.active[{key[0]}][{key[1]}]")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        found[key] = (match.group(1), name, pins)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        raise SystemExit(f"weight_probe: no netlist {args.netlist}")
    found = flops(args.netlist)
    missing = [f"[{e}][{b}]" for e in range(ELEMENTS) for b in range(BITS) if (e, b) not in found]
    if missing or len(found) != ELEMENTS * BITS:
        raise SystemExit(f"weight_probe: {len(found)} flops of u_beamformer.active in {args.netlist}, "
                         f"missing {' '.join(missing[:8])}")

    # A flop with only QN holds the complement of QN, so the weight bit is read inverted.
    lines = []
    outputs = {}
    for (element, bit), (cell, name, pins) in sorted(found.items()):
        if "Q" in pins:
            pin, inverted = "Q", False
        elif "QN" in pins:
            pin, inverted = "QN", True
        else:
            raise SystemExit(f"weight_probe: {name} ({cell}) drives neither Q nor QN")
        net = pins[pin]
        reference = f"reset_x_tb.dut.{net} " if net.startswith("\\") else f"reset_x_tb.dut.{net}"
        lines.append(f"  assign active[{BITS * element + bit}] = {'~' if inverted else ''}{reference};"
                     f"  // {name} {cell}.{pin}")
        outputs[f"{cell}.{pin}"] = outputs.get(f"{cell}.{pin}", 0) + 1

    module = [f"// generated-by: tests/reset_x/weight_probe.py from {args.netlist}",
              "module reset_x_weights (",
              f"  output logic [{ELEMENTS * BITS - 1}:0] active",
              ");", ""] + lines + ["", "endmodule"]
    Path(args.out).write_text("\n".join(module) + "\n")
    print(f"weight_probe: {len(found)} flops of u_beamformer.active read through "
          + ", ".join(f"{count} {output}" for output, count in sorted(outputs.items())))


if __name__ == "__main__":
    sys.exit(main())

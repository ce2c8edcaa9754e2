#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from gate_netlist import Netlist, read_lef  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")


def source(netlist, net):
    """Cell that drives a net through buffers and inverters, with the inversions on the way."""
    inversions = 0
    while True:
        cell, _ = netlist.drivers.get(net, (None, None))
        if cell in (None, "PORT"):
            return cell, inversions
        master, pins = netlist.cells[cell]
        if master != "assign" and not PASS_THROUGH.match(master):
            return cell, inversions
        inversions += master.startswith("INV")
        net = pins["A"]


def register(netlist, name):
    found = [cell for cell in netlist.cells if cell == name or cell.startswith(name + "$")]
    if len(found) != 1:
        raise SystemExit(f"damage: {len(found)} flops named {name}")
    return found[0]


def tie(text, instance, pin, value):
    """Text of the netlist with one input of an instance tied to a constant."""
    head = re.compile(r"\s(?:\\" + re.escape(instance) + r"|" + re.escape(instance) + r")\s+\(")
    start = head.search(text)
    if not start:
        raise SystemExit(f"damage: {instance} not found")
    connection = re.compile(r"\." + re.escape(pin) + r"\((.*?)\)", re.S).search(text, start.end())
    return text[:connection.start()] + f".{pin}({value})" + text[connection.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flop", default="u_output.beam_valid")
    parser.add_argument("--reset", default="u_reset.rst")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_lef(args.lef))
    flop = register(netlist, args.flop)
    reset = register(netlist, args.reset)
    gate, _ = source(netlist, netlist.cells[flop][1]["D"])
    if gate is None or gate == "PORT" or netlist.is_sequential(gate):
        raise SystemExit(f"damage: no gate in front of {flop}")

    # The reset flop keeps rst on QN inverted, so an idle reset is 1 there.
    master, pins = netlist.cells[gate]
    for pin, net in pins.items():
        if netlist.direction(master, pin) == "OUTPUT":
            continue
        cell, inversions = source(netlist, net)
        if cell == reset:
            idle = f"1'b{(1 + inversions) % 2}"
            text = tie(Path(args.netlist).read_text(), gate, pin, idle)
            Path(args.out).write_text(f"// generated-by: tests/reset_x/cut_reset.py from {args.netlist}\n{text}")
            print(f"damage: reset input {pin} of {gate} ({master}) in front of {flop} tied to {idle}")
            return
    raise SystemExit(f"damage: no input of {gate} comes from {reset}")


if __name__ == "__main__":
    main()

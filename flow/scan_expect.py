#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, plain, read_lef  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        chain, position, instance = line.split("\t")
        chains.setdefault(int(chain), []).append((int(position), plain(instance)))
    return {chain: [name for _, name in sorted(flops)] for chain, flops in chains.items()}


def reached(netlist, net):
    """Scan inputs and ports that a net reaches through buffers and inverters, with the inversions."""
    found, pending, seen = [], [(net, 0)], set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in netlist.loads.get(net, []):
            if cell == "PORT":
                if pin.startswith("scan_out"):
                    found.append(("PORT", pin, inversions))
                continue
            master = netlist.cells[cell][0]
            if master == "assign" or PASS_THROUGH.match(master):
                inverting = master.startswith("INV")
                for output in netlist.output_nets(cell):
                    pending.append((output, inversions + inverting))
            elif pin == "SI":
                found.append((cell, pin, inversions))
    return found


def trace(netlist, chain):
    """Flops of one chain in shift order, the inverters on its links and the first fault met."""
    flops, inverters = [], 0
    net = f"scan_in[{chain}]"
    while True:
        ends = reached(netlist, net)
        if len(ends) != 1:
            places = ", ".join(f"{cell}/{pin}" for cell, pin, _ in ends) or "nothing"
            return flops, inverters, f"after {flops[-1] if flops else f'scan_in[{chain}]'} the chain reaches {places}"
        cell, pin, inversions = ends[0]
        inverters += inversions
        if cell == "PORT":
            if pin != f"scan_out[{chain}]":
                return flops, inverters, f"the chain ends at {pin}"
            return flops, inverters, None
        if cell in flops:
            return flops, inverters, f"the chain loops at {cell}"
        flops.append(cell)
        net = netlist.cells[cell][1].get("QN")
        if net is None:
            return flops, inverters, f"{cell} has no QN"


# A chain that differs from the report is printed, not failed: the shift simulation judges it.
def expect(args):
    netlist = Netlist(args.netlist, read_lef(args.lef))
    planned = read_chains(args.chains)
    lines, faults = [], 0
    print("chain  planned  traced  inverters  polarity")
    for chain in range(args.count):
        length = len(planned.get(chain, []))
        flops, inverters, fault = trace(netlist, chain)

        # Every scan flop stores the inverse of its input on QN.
        inverted = (len(flops) + inverters) % 2 if fault is None else length % 2
        print(f"{chain:5d}  {length:7d}  {len(flops):6d}  {inverters:9d}  {'inverted' if inverted else 'true'}")
        if fault or flops != planned.get(chain):
            faults += 1
            print(f"  chain {chain}: {fault or 'order differs from the chain report'}")
        lines.append(f"{(inverted << 16) | length:08x}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{faults} chains differ from the chain report" if faults else "every chain follows the chain report")


# DAMAGED COPIES
def reconnect(text, instance, net):
    """Text of the netlist with one scan input of an instance moved to another net."""
    head = re.compile(r"\s(?:\\" + re.escape(instance) + r"|" + re.escape(instance) + r")\s+\(")
    start = head.search(text)
    if not start:
        raise SystemExit(f"damage: {instance} not found")
    pin = re.compile(r"\.SI\((.*?)\)", re.S).search(text, start.end())
    return text[:pin.start()] + f".SI({net})" + text[pin.end():], pin.group(1).strip()


def damage(args):
    chains = read_chains(args.chains)
    text = Path(args.netlist).read_text()
    first = chains[3][len(chains[3]) // 4]
    second = chains[4][3 * len(chains[4]) // 4]
    if args.damage == "swap":
        text, net = reconnect(text, first, "SWAP_PLACEHOLDER")
        text, other = reconnect(text, second, net)
        text = text.replace("SWAP_PLACEHOLDER", other, 1)
        print(f"damage: scan inputs of {first} and {second} swapped")
    else:
        text, _ = reconnect(text, first, "1'b0")
        print(f"damage: scan input of {first} tied low")
    Path(args.out).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--out", required=True)
    parser.add_argument("--damage", choices=("swap", "cut"))
    args = parser.parse_args()
    if args.damage:
        damage(args)
    elif not args.lef:
        parser.error("the trace needs --lef")
    else:
        expect(args)


if __name__ == "__main__":
    main()

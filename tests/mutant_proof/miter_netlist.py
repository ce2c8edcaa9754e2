#!/usr/bin/env python3
import argparse
import re
import sys

MACROS = ("fakeregfile_32x46", "fakeram7_128x64")
MACRO_OUTPUTS = {"rdata_out", "rd_out"}
MACRO_CLOCKS = {"rclk", "wclk", "clk"}
NET = r"\\\S+ |\w+"


def port_name(net):
    return re.sub(r"[^A-Za-z0-9_]", "_", net.strip().lstrip("\\"))


def pins_of(text):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)", text)}


def spaced(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--probes", action="store_true")
    parser.add_argument("--follow", metavar="INVARIANTS")
    parser.add_argument("--open-start", action="store_true")
    parser.add_argument("reference")
    parser.add_argument("output")
    parser.add_argument("ports")
    args = parser.parse_args()
    text = open(args.reference).read()

    # With --follow, every register that the invariants do not name reads the golden design's value
    # of it, and the wrapper checks that both would load the same next value. An induction on that
    # shows that the two are equal in every cycle, and the logic that they share folds together.
    separate = set()
    if args.follow:
        separate = {line.split(":")[0].strip() for line in open(args.follow) if ":" in line.split("#")[0]}

    ranges = {name.strip(): bits.strip() or "[0:0]" for bits, name in re.findall(rf"^\s*wire (\[\d+:\d+\] )?({NET});", text, re.M)}
    alias = {a.strip(): b.strip() for a, b in re.findall(rf"^\s*assign ({NET}) = ({NET});$", text, re.M)}
    ports = []

    # CLOCK GATES
    # A register behind a clock gate loads at an edge exactly when the gate's enable was high before
    # it, so the gate becomes an enable on clk.
    enables = {}

    def take_gate(match):
        pins = pins_of(match[2])
        if resolve(pins["CLK"]) != "clk":
            sys.exit(f"{args.reference}: clock gate {match[1].strip()} is not on clk")
        enables[pins["GCLK"]] = f"({spaced(pins['ENA'])} | {spaced(pins['SE'])})"
        return ""

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    def enable_of(net):
        while net not in enables:
            if net == "clk":
                return None
            if net not in alias:
                sys.exit(f"{args.reference}: clock {net} is neither clk nor a gated clk")
            net = alias[net]
        return enables[net]

    text = re.sub(r"^  ICGx1_ASAP7_75t_L (\S+ ) \(\n(.*?)\n  \);\n", take_gate, text, flags=re.M | re.S)

    # MACROS
    # Outputs become inputs that both designs share, and inputs become outputs to compare.
    def take_macro(match):
        instance = port_name(match[2])
        lines = []
        for pin, net in pins_of(match[3]).items():
            port = f"{instance}__{pin}"
            if pin in MACRO_OUTPUTS:
                ports.append(("input", ranges[net], port))
                lines.append(f"  assign {spaced(net)} = {port};")
            elif pin in MACRO_CLOCKS:
                ports.append(("output", "[0:0]", port))
                lines.append(f"  assign {port} = {enable_of(net) or 1};")
            else:
                constant = re.fullmatch(r"(\d+)'h[0-9a-f]+", net)
                bits = f"[{int(constant[1]) - 1}:0]" if constant else ranges[net]
                ports.append(("output", bits, port))
                lines.append(f"  assign {port} = {spaced(net)};")
        return "\n".join(lines) + "\n"

    text = re.sub(rf"^  ({'|'.join(MACROS)}) (\S+ ) \(\n(.*?)\n  \);\n", take_macro, text, flags=re.M | re.S)

    # REGISTERS
    # Every register reads a shared start value in the first cycle, so both designs power up alike.
    def take_register(match):
        parameters, cell, pins = match[1], match[2], pins_of(match[3])
        q = pins["Q"]
        state = f"\\{port_name(q)}__state "
        start = f"start_{port_name(q)}"
        enable = enable_of(pins["CLK"])
        data = spaced(pins["D"]) if enable is None else f"{enable} ? ({spaced(pins['D'])}) : {spaced(q)}"
        lines = ""
        if args.probes:
            ports.append(("output", ranges[q], f"probe_{port_name(q)}"))
            ports.append(("output", ranges[q], f"next_{port_name(q)}"))
            lines = f"  assign probe_{port_name(q)} = {spaced(q)};\n  assign next_{port_name(q)} = {data};\n"
        if args.follow:
            # Until the wrapper's settled flag rises, the mutant's registers read the golden values,
            # so both leave the reset in one state.
            ports.append(("input", ranges[q], f"follow_{port_name(q)}"))
            if port_name(q) not in separate:
                return lines + f"  assign {spaced(q)} = follow_{port_name(q)};\n"
            # With --open-start the named registers hold any value when the settled flag rises,
            # which covers whatever the reset left in them.
            if args.open_start:
                ports.append(("input", ranges[q], f"open_{port_name(q)}"))
                data = f"settled ? ({data}) : open_{port_name(q)}"
            return (f"  \\$dff  #(\n{parameters}\n  ) {cell} (\n    .CLK(clk),\n    .D({data}),\n    .Q({state})\n  );\n"
                    f"  wire {ranges[q]} {state};\n  assign {spaced(q)} = settled ? {state} : follow_{port_name(q)};\n" + lines)
        ports.append(("input", ranges[q], start))
        return (f"  \\$dff  #(\n{parameters}\n  ) {cell} (\n    .CLK(clk),\n    .D({data}),\n    .Q({state})\n  );\n"
                f"  wire {ranges[q]} {state};\n  assign {spaced(q)} = first ? {start} : {state};\n" + lines)

    text = re.sub(r"^  \\\$dff  #\(\n(.*?)\n  \) (\S+) \(\n(.*?)\n  \);\n", take_register, text, flags=re.M | re.S)

    # UNKNOWN VALUES
    # An x of the reference is one free value that both designs share.
    def take_unknown(match):
        port = f"unknown_{len([p for p in ports if p[2].startswith('unknown_')])}"
        ports.append(("input", "[0:0]", port))
        return port

    text = re.sub(r"1'bx", take_unknown, text)
    left = re.findall(r"^  ([A-Za-z]\w*) \S+ +\($", text, re.M)
    if re.search(r"\d+'[bh][0-9a-fA-F]*[xz]", text) or left:
        sys.exit(f"{args.reference}: unknown values or cells {sorted(set(left))} are left")

    ports.append(("input", "[0:0]", "first"))
    if args.follow:
        ports.append(("input", "[0:0]", "settled"))
    header = re.search(r"module \w+\((.*?)\);", text, re.S)
    names = header[1] + ", " + ", ".join(name for _, _, name in ports)
    declarations = "".join(f"  {direction} {bits} {name};\n" for direction, bits, name in ports)
    text = text[:header.start()] + f"module {args.module}({names});\n" + declarations + text[header.end() + 1:]
    open(args.output, "w").write(text)
    with open(args.ports, "w") as listing:
        listing.writelines(f"{direction} {bits} {name}\n" for direction, bits, name in ports)


if __name__ == "__main__":
    main()

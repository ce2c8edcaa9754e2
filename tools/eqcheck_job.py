#!/usr/bin/env python3
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--findings", help="the reference's findings, for a job against the RTL")
    parser.add_argument("--netlists", nargs=2, metavar=("GOLDEN", "CANDIDATE"),
                        help="two gate netlists, compared register by register")
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()
    libraries = ", ".join(f"'{path}'" for path in args.liberty)

    # Two netlists of one clock: every register is paired by name, and the memories are compared at
    # their pins. The routed side alone has the reset's buffer tree, which the rule on control
    # signals takes for a new reader of the reset, so that rule is off. Spare flops on the scan
    # chains show at no output while scan is held off.
    if args.netlists:
        golden, candidate = args.netlists
        print(f"""input_paths: ['{golden}', '{candidate}']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libraries}]
registers: paired
clock: ['clk']
constants: {{scan_en: 0}}
control_rule: off
report_json: 'report.json'
budget_wall_s: {args.wall}
threads: {args.threads}""")
        return
    if not args.findings:
        parser.error("--findings is needed without --netlists")

    # Where the reference leaves a value open, any value of the netlist passes there.
    kinds = {line.split()[0] for line in open(args.findings) if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    print(f"""input_paths:
  - ['reference/reference.v', 'reference/reference.v.boxes']
  - ['netlist/netlist.v', 'reference/reference.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libraries}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
hints: ['stages']
report_json: 'report.json'
budget_wall_s: {args.wall}
threads: {args.threads}""")


if __name__ == "__main__":
    main()

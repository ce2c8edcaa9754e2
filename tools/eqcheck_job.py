#!/usr/bin/env python3
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    # Where the reference leaves a value open, any value of the netlist passes there.
    kinds = {line.split()[0] for line in open(args.findings) if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    libraries = ", ".join(f"'{path}'" for path in args.liberty)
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

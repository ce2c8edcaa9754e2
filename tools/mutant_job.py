#!/usr/bin/env python3
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", default="rst_n=0")
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    kinds = {line.split()[0] for line in open(args.findings) if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    # One cycle of rst_n low is the shortest reset that the interface allows, and the inputs are
    # free afterwards, so a longer reset is covered too.
    reset, level = args.reset.split("=")
    libraries = ", ".join(f"'{path}'" for path in args.liberty)
    print(f"""input_paths:
  - ['{args.golden}', '{args.golden}.boxes']
  - ['{args.candidate}', '{args.golden}.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libraries}]
mode: reset
clock: ['clk']
reset: {{{reset}: {level}}}
reset_cycles: 1
unset_registers: fixed
constants: {{scan_en: 0}}
golden_x: {golden_x}
coarse_cells: true
hints: ['{args.hints}']
report_json: '{args.report}'
budget_wall_s: {args.wall}
threads: {args.threads}""")


if __name__ == "__main__":
    main()

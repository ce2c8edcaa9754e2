#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--entry", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--stuck", type=int, choices=(0, 1), required=True)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    line = re.compile(r"^(\s*)assign entry_value\[e\] = stored_value;$", re.M)
    if len(line.findall(text)) != 1:
        sys.exit(f"{args.source}: expected one read of stored_value into entry_value")

    # The register output is forced, as a stuck-at fault of the flop is, so every reader sees it
    # and the flop itself keeps its state.
    bit = f"(36'd1 << {args.bit})"
    forced = f"stored_value | {bit}" if args.stuck else f"stored_value & ~{bit}"
    text = line.sub(lambda m: f"{m[1]}assign entry_value[e] = (e == {args.entry}) ? ({forced}) : stored_value;", text)
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()

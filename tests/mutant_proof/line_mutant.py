#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--line", type=int, required=True)
    parser.add_argument("--from", dest="original", required=True)
    parser.add_argument("--to", dest="mutated", required=True)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    if not 0 < args.line <= len(lines) or lines[args.line - 1].count(args.original) != 1:
        sys.exit(f"{args.source}:{args.line}: expected '{args.original}' once on this line")
    lines[args.line - 1] = lines[args.line - 1].replace(args.original, args.mutated)
    open(args.output, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()

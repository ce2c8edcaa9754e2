#!/usr/bin/env python3
import re
import sys

PORT = "scan_out"


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    header_end = text.index(";")
    header = re.sub(rf",\s*{PORT}\b|\b{PORT}\s*,", "", text[:header_end])
    body = text[header_end:]
    declaration = re.search(rf"^\s*output\s*(\[[^\]]*\])?\s*{PORT}\s*;\s*$", body, re.M)
    if not declaration:
        sys.exit(f"cut_scan_outputs: no output {PORT} in {source}")
    body = body[:declaration.start()] + f"\n  wire {declaration.group(1) or ''} {PORT}_cut;" + body[declaration.end():]
    body = re.sub(rf"\b{PORT}\[", f"{PORT}_cut[", body)
    body = re.sub(rf"\(\s*{PORT}\s*\)", f"({PORT}_cut)", body)
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()

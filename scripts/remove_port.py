#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into plain wires of the top module."""
import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"remove port: no module {top} in {source}")
    names = [name.strip() for name in found.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"remove port: {source} lacks one of {' '.join(ports)}")
    text = text[:found.start(2)] + ",\n ".join(kept) + text[found.end(2):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", text, count=1)
        if not count:
            sys.exit(f"remove port: no output declaration of {port}")
    open(target, "w").write(text)


main()

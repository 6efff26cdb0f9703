#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Turn output ports of a flat netlist's top module into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # HEADER
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"error: {args.top} has no port {' '.join(missing)}")
    kept = [name for name in ports if name not in args.port]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    # DECLARATIONS
    # The nets stay as wires, so the cells that drove the ports keep a load-free output.
    for port in args.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"error: {count} output declarations of {port} in {args.netlist}")

    with open(args.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()

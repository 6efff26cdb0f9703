#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import struct
import sys

VERILOG_SUFFIXES = {".v", ".vg", ".sv"}
DEF_SUFFIXES = {".def"}
GDS_SUFFIXES = {".gds", ".gds2", ".gdsii"}

# GDSII record types
SREF = 0x0A
AREF = 0x0B
SNAME = 0x12
STRNAME = 0x06


def read_bytes(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data


def kind_of(path):
    suffix = pathlib.Path(path.stem).suffix if path.suffix == ".gz" else path.suffix
    suffix = suffix.lower()
    if suffix in VERILOG_SUFFIXES:
        return "verilog"
    if suffix in DEF_SUFFIXES:
        return "def"
    if suffix in GDS_SUFFIXES:
        return "gds"
    return None


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def verilog_instances(text, macro):
    # Blank out comments but keep the line breaks, so reported line numbers stay right.
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    pattern = re.compile(
        r"(?<![\w$\\])" + re.escape(macro) +
        r"\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(")
    return [(line_of(text, match.start()), match.group(1)) for match in pattern.finditer(text)]


def def_instances(text, macro):
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(macro) + r"(?=\s)", re.M)
    found = []
    in_components = False
    for number, line in enumerate(text.splitlines(), start=1):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components:
            match = pattern.match(line)
            if match:
                found.append((number, match.group(1)))
    return found


def gds_instances(data, macro):
    found = []
    structure = None
    in_reference = False
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            raise ValueError(f"bad GDSII record at byte {position}")
        payload = data[position + 4:position + length]
        if record == STRNAME:
            structure = payload.rstrip(b"\0").decode("ascii", "replace")
        elif record in (SREF, AREF):
            in_reference = True
        elif record == SNAME and in_reference:
            if payload.rstrip(b"\0").decode("ascii", "replace") == macro:
                found.append((position, f"reference in {structure}"))
            in_reference = False
        position += length
    return found


def main():
    parser = argparse.ArgumentParser(description="Fail on any instance of a withdrawn macro in a netlist, DEF or GDS file.")
    parser.add_argument("--withdrawn", action="append", required=True, help="a macro that must not appear (repeat for more)")
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    failed = False
    for path in args.files:
        found = False
        kind = kind_of(path)
        if kind is None:
            print(f"{path}: error: unknown file kind, expected a netlist, DEF or GDS", file=sys.stderr)
            sys.exit(2)
        try:
            data = read_bytes(path)
            for macro in args.withdrawn:
                if kind == "gds":
                    hits = gds_instances(data, macro)
                    where = "byte"
                else:
                    text = data.decode("utf-8", "replace")
                    hits = (verilog_instances if kind == "verilog" else def_instances)(text, macro)
                    where = "line"
                for place, name in hits:
                    print(f"{path}: {where} {place}: withdrawn macro {macro} ({name})", file=sys.stderr)
                    found = True
        except (OSError, ValueError, EOFError) as error:
            print(f"{path}: error: {error}", file=sys.stderr)
            sys.exit(2)
        if found:
            failed = True
        else:
            print(f"{path}: no withdrawn macro")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

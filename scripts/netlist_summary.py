#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import pathlib
import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIBERTY_AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        data = path.read_bytes()
        text = (gzip.decompress(data) if path.suffix == ".gz" else data).decode("utf-8", "replace")
        cells = list(LIBERTY_CELL.finditer(text))
        for number, match in enumerate(cells):
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            area = LIBERTY_AREA.search(text, match.end(), end)
            if area:
                areas.setdefault(match.group(1), float(area.group(1)))
    return areas


def kind_of(cell, macros):
    if cell in macros:
        return "macro"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Count the cells, area and flavours of a flat netlist.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--liberty", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--macro", action="append", default=[], help="a macro cell name")
    parser.add_argument("--forbid", action="append", default=[], help="a cell pattern that must not appear")
    parser.add_argument("--most", action="append", default=[], metavar="FLAVOUR:PERCENT",
                        help="the largest share of standard cells in a flavour")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    counts = collections.Counter()
    text = args.netlist.read_text()
    for match in INSTANCE.finditer(text):
        if match.group(1) not in KEYWORDS:
            counts[match.group(1)] += 1

    unknown = sorted(cell for cell in counts if cell not in areas)
    if unknown:
        raise SystemExit(f"error: no Liberty area for {', '.join(unknown)}")

    by_kind = collections.Counter()
    area_by_kind = collections.Counter()
    flavours = collections.Counter()
    for cell, count in counts.items():
        kind = kind_of(cell, args.macro)
        by_kind[kind] += count
        area_by_kind[kind] += count * areas[cell]
        if kind != "macro":
            suffix = cell.rsplit("_", 1)[-1]
            flavours[FLAVOURS.get(suffix, suffix)] += count

    standard = sum(count for kind, count in by_kind.items() if kind != "macro")
    rows = [
        ("cells, macros aside", standard, sum(a for k, a in area_by_kind.items() if k != "macro")),
        ("logic cells, buffers and ties aside", standard - by_kind["buffer"] - by_kind["tie"], None),
    ]
    for kind in ("register", "clock gate", "logic", "buffer", "tie", "macro"):
        rows.append((kind, by_kind[kind], area_by_kind[kind]))
    print(f"{'group':40s} {'count':>8s} {'area um2':>12s}")
    for name, count, area in rows:
        print(f"{name:40s} {count:8d} {'' if area is None else f'{area:12.1f}':>12s}")
    print()
    print(f"{'flavour':40s} {'count':>8s} {'share':>12s}")
    for flavour, count in sorted(flavours.items()):
        print(f"{flavour:40s} {count:8d} {100.0 * count / standard:11.1f}%")

    errors = []
    for pattern in args.forbid:
        for cell in sorted(counts):
            if fnmatch.fnmatchcase(cell, pattern):
                errors.append(f"{counts[cell]} instances of {cell}, which matches {pattern}")
    for limit in args.most:
        flavour, percent = limit.split(":")
        share = 100.0 * flavours[flavour] / standard
        if share > float(percent):
            errors.append(f"{flavour} is {share:.1f}% of the cells, over {percent}%")
    for error in errors:
        print(f"error: {error}")
    if errors:
        raise SystemExit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Finds the free sites of a routed DEF over which the existing wires leave no room for a cell.

A cell placed in a free site of a routed block brings its pins on M1, and the router reaches them
from M2. Where wires of the routed block already run on M1 over a free site, or cover most of the
M2 tracks inside its row, the router must move those wires to reach the new pins, and every net so
moved counts as rerouted. This script lists such sites, merged into spans, as placement blockages
for the ECO's legalization, which then puts new cells where the wires leave room.

Output: a Tcl file that sets eco_busy_spans to a list of {x1 y1 x2 y2} in database units, and
prints a summary. Fill and decap cells count as free, since the ECO removes them first.
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict


def parse_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as f:
            for line in f:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
SKIP_WORDS = {"TAPER", "NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


def statements(route_text):
    """Splits the text after + ROUTED into statements that each start with a layer name."""
    parts = re.split(r"\bNEW\b", route_text)
    for part in parts:
        part = re.sub(r"\b(TAPERRULE|STYLE|SHAPE|MASK)\s+\S+", " ", part)
        part = part.replace("TAPER", " ").strip()
        if part:
            yield part


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' sizes")
    parser.add_argument("--free", action="append", default=[], help="masters that count as free (glob)")
    parser.add_argument("--m2-tracks", type=int, required=True,
                        help="a site is busy if wires cover at least this many of its row's inner M2 tracks")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = parse_lef_sizes(args.lef)
    units = None
    rows = []          # (y, x, sites, step, height)
    comps = []         # (master, x, y)
    m1_boxes = []      # (x1, y1, x2, y2)
    m2_segments = []   # (y, x1, x2)
    section = None
    pending = ""
    route_statements = 0
    with open(args.def_file) as f:
        for line in f:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    w = stripped.split()
                    rows.append((int(w[4]), int(w[3]), int(w[7]), int(w[11])))
                elif stripped.startswith("COMPONENTS "):
                    section = "C"
                elif stripped.startswith("NETS "):
                    section = "N"
                continue
            if section == "C":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending += " " + stripped
                if stripped.endswith(";"):
                    m = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                    if m:
                        comps.append((m.group(2), int(m.group(4)), int(m.group(5))))
                    pending = ""
                continue
            if section == "N":
                if stripped.startswith("END NETS"):
                    break
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                text = pending
                pending = ""
                at = text.find("+ ROUTED")
                if at < 0:
                    continue
                route = text[at + len("+ ROUTED"):]
                route = re.split(r"\s\+\s(?!ROUTED)", route)[0].rstrip(" ;")
                for statement in statements(route):
                    route_statements += 1
                    words = statement.split()
                    layer = words[0]
                    points = POINT.findall(statement)
                    if not points:
                        raise SystemExit(f"eco_route_room: unread route statement: {statement}")
                    x0, y0 = int(points[0][0]), int(points[0][1])
                    rest = statement[statement.rfind(")") + 1:].split()
                    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
                    if rect:
                        dx1, dy1, dx2, dy2 = (int(v) for v in rect.groups())
                        box = (x0 + dx1, y0 + dy1, x0 + dx2, y0 + dy2)
                        if layer == "M1":
                            m1_boxes.append(box)
                        elif layer == "M2":
                            m2_segments.append(((box[1] + box[3]) // 2, box[0], box[2]))
                        continue
                    if len(points) == 1:
                        via = rest[0] if rest else ""
                        if layer == "M1" and via.upper().startswith("VIA12"):
                            m1_boxes.append((x0 - 9, y0 - 9, x0 + 9, y0 + 9))
                            m2_segments.append((y0, x0 - 9, x0 + 9))
                        elif layer == "M2" and via.upper().startswith("VIA12"):
                            m2_segments.append((y0, x0 - 9, x0 + 9))
                        continue
                    x1 = x0 if points[1][0] == "*" else int(points[1][0])
                    y1 = y0 if points[1][1] == "*" else int(points[1][1])
                    if layer == "M1":
                        m1_boxes.append((min(x0, x1) - 9, min(y0, y1) - 9, max(x0, x1) + 9, max(y0, y1) + 9))
                    elif layer == "M2" and y0 == y1:
                        m2_segments.append((y0, min(x0, x1) - 9, max(x0, x1) + 9))
                    elif layer == "M2":
                        raise SystemExit(f"eco_route_room: M2 segment off its direction: {statement}")
    if units is None or not rows or not comps or not route_statements:
        raise SystemExit("eco_route_room: the DEF lacks units, rows, components or routes")

    height = None
    for master, _, _ in comps:
        if master in sizes and sizes[master][1] < 1.0:
            height = round(sizes[master][1] * units)
            break
    if height is None:
        raise SystemExit("eco_route_room: no cell height found in the LEF files")
    row_at = {}
    for y, x, count, step in rows:
        row_at.setdefault(y, []).append((x, count, step))
    occupied = defaultdict(list)
    unknown = set()
    for master, x, y in comps:
        if any(fnmatch.fnmatch(master, p) for p in args.free):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        x2 = x + round(w * units)
        y2 = y + round(h * units)
        for row_y in range(y - (y - rows[0][0]) % height, y2, height):
            if row_y in row_at:
                occupied[row_y].append((x, x2))
    if unknown:
        raise SystemExit(f"eco_route_room: no size for masters: {sorted(unknown)[:5]}")

    m1_by_row = defaultdict(list)
    for box in m1_boxes:
        first = box[1] - (box[1] - rows[0][0]) % height
        for row_y in range(first, box[3], height):
            m1_by_row[row_y].append(box)
    m2_by_row = defaultdict(list)
    for y, x1, x2 in m2_segments:
        row_y = y - (y - rows[0][0]) % height
        inner = y - row_y
        if 0 < inner < height:
            m2_by_row[row_y].append((inner, x1, x2))

    spans = []
    free_sites = busy_sites = 0
    for row_y, pieces in row_at.items():
        for x0, count, step in pieces:
            taken = [False] * count
            for a, b in occupied.get(row_y, []):
                for i in range(max(0, (a - x0) // step), min(count, -(-(b - x0) // step))):
                    taken[i] = True
            m1 = [False] * count
            for bx1, by1, bx2, by2 in m1_by_row.get(row_y, []):
                if by2 <= row_y or by1 >= row_y + height:
                    continue
                for i in range(max(0, (bx1 - x0) // step), min(count, -(-(bx2 - x0) // step))):
                    m1[i] = True
            tracks = [set() for _ in range(count)]
            for inner, a, b in m2_by_row.get(row_y, []):
                for i in range(max(0, (a - x0) // step), min(count, -(-(b - x0) // step))):
                    tracks[i].add(inner)
            start = None
            for i in range(count + 1):
                busy = False
                if i < count and not taken[i]:
                    free_sites += 1
                    busy = m1[i] or len(tracks[i]) >= args.m2_tracks
                    busy_sites += busy
                if busy and start is None:
                    start = i
                elif not busy and start is not None:
                    spans.append((x0 + start * step, row_y, x0 + i * step, row_y + height))
                    start = None

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/eco_route_room.py from {args.def_file.split('/')[-1]} "
                  f"with --m2-tracks {args.m2_tracks}: free sites over which routed wires leave no room.\n")
        out.write("set eco_busy_spans {\n")
        for span in spans:
            out.write("  {%d %d %d %d}\n" % span)
        out.write("}\n")
    print(f"eco_route_room: {free_sites} free sites, {busy_sites} busy ({100.0 * busy_sites / max(free_sites, 1):.1f}%), "
          f"{len(spans)} spans, {route_statements} route statements read")


if __name__ == "__main__":
    sys.exit(main())

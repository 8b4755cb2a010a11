#!/usr/bin/env python3
# ------------------------------------------------------------------
# routed_sites.py
# Row sites under signal wires on M1 and M2
# ------------------------------------------------------------------

# A cell placed under a routed M2 wire shorts it through its own M2
# shapes or leaves its pins without access, and the detailed router
# then has to move wires that were closed. The spare stage keeps its
# cells off these sites.

import re
import sys

MARGIN = 36
ROW_EDGE = 10
LAYERS = {"M1", "M2"}
VIAS_ON_M2 = re.compile(r"^(VIA12|VIA23|via1_|via2_)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: routed_sites.py DEF OUT")
    rows = []
    rects = []
    in_nets = False
    layer = None
    with open(sys.argv[1]) as source:
        for line in source:
            if line.startswith("ROW "):
                fields = line.split()
                rows.append((fields[1], int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                continue
            if not in_nets:
                continue
            match = re.match(r"\s*(?:\+ ROUTED|NEW)\s+(\S+)\s*(.*)", line)
            if not match:
                continue
            layer, rest = match.group(1), match.group(2)
            rest = re.sub(r"^\d+\s+", "", rest)
            rest = re.sub(r"\+ SHAPE \S+\s*", "", rest)
            tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|([A-Za-z_][\w]*)", rest)
            points = []
            x = y = None
            for token in tokens:
                if token[0]:
                    x = x if token[0] == "*" else int(token[0])
                    y = y if token[1] == "*" else int(token[1])
                    points.append((x, y))
                elif token[2]:
                    if layer in LAYERS and points:
                        px, py = points[-1]
                        rects.append((px + int(token[2]), py + int(token[3]), px + int(token[4]), py + int(token[5])))
                elif token[6] and points:
                    if VIAS_ON_M2.match(token[6]):
                        px, py = points[-1]
                        rects.append((px - 20, py - 20, px + 20, py + 20))
            if layer in LAYERS:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    rects.append((min(x0, x1) - 9, min(y0, y1) - 9, max(x0, x1) + 9, max(y0, y1) + 9))
    if not rows:
        sys.exit("routed_sites.py: no ROW in the DEF")
    if not rects:
        sys.exit("routed_sites.py: no routed M1 or M2 shape in the DEF")

    by_y = {}
    for name, row_x, row_y, count, step in rows:
        by_y.setdefault(row_y, []).append((name, row_x, count, step))
    height = min(abs(a - b) for a in by_y for b in by_y if a != b)
    base = min(by_y)
    taken = {}
    for x0, y0, x1, y1 in rects:
        first_row = (y0 - base) // height - 1
        for index in range(first_row, first_row + 3 + (y1 - y0) // height):
            row_y = base + index * height
            if row_y not in by_y or y1 <= row_y + ROW_EDGE or y0 >= row_y + height - ROW_EDGE:
                continue
            for name, row_x, count, step in by_y[row_y]:
                first = max(0, (x0 - MARGIN - row_x) // step)
                last = min(count, (x1 + MARGIN - row_x + step - 1) // step)
                if first < last:
                    taken.setdefault(name, []).append((first, last))
    with open(sys.argv[2], "w") as output:
        blocked = 0
        for name in sorted(taken):
            merged = []
            for first, last in sorted(taken[name]):
                if merged and first <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], last)
                else:
                    merged.append([first, last])
            for first, last in merged:
                output.write(f"{name} {first} {last}\n")
                blocked += last - first
    total = sum(count for _, _, _, count, _ in rows)
    print(f"routed_sites: {len(rects)} shapes on M1 and M2, {blocked} of {total} sites under them")


if __name__ == "__main__":
    main()

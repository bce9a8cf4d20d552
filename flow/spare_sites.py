#!/usr/bin/env python3
"""Island sites for spare cells, chosen to cover the placed logic."""

import argparse
import sys


def fail(message):
    print("spares: FAIL %s" % message)
    sys.exit(1)


def read_layout(path):
    cells, rows, keep_out = [], [], []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                values = [float(value) for value in fields[1:]]
            except ValueError:
                fail("%s:%d: unparsed line %r" % (path, number, line))
            if fields[0] == "cell" and len(values) == 2:
                cells.append(tuple(values))
            elif fields[0] == "row" and len(values) == 4:
                rows.append(tuple(values))
            elif fields[0] in ("macro", "blockage") and len(values) == 4:
                keep_out.append(tuple(values))
            else:
                fail("%s:%d: unparsed line %r" % (path, number, line))
    if not cells or not rows:
        fail("%s holds %d cells and %d rows" % (path, len(cells), len(rows)))
    return cells, rows, keep_out


def read_areas(text):
    areas = []
    for item in text.split():
        try:
            area = tuple(float(value) for value in item.split(":"))
        except ValueError:
            area = ()
        if len(area) != 4:
            fail("area %r is not x1:y1:x2:y2" % item)
        areas.append(area)
    return areas


def overlaps(first, second, grow=0.0):
    return (first[0] < second[2] + grow and second[0] - grow < first[2]
            and first[1] < second[3] + grow and second[1] - grow < first[3])


def inside(x, y, box, grow=0.0):
    return box[0] - grow <= x <= box[2] + grow and box[1] - grow <= y <= box[3] + grow


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="cells, rows, macros and blockages, in um")
    parser.add_argument("--radius", type=float, required=True, help="Manhattan reach of an island, um")
    parser.add_argument("--inner-radius", type=float, required=True,
                        help="reach that islands left over after full cover bring cells within, um")
    parser.add_argument("--grid", type=float, required=True, help="pitch of the candidate sites, um")
    parser.add_argument("--macro-space", type=float, required=True, help="clearance from macros and blockages, um")
    parser.add_argument("--half-width", type=float, required=True, help="row length an island needs on either side, um")
    parser.add_argument("--box", required=True, help="x1:y1:x2:y2 of an island about its site, um")
    parser.add_argument("--spacing", type=float, required=True, help="least Manhattan distance between islands, um")
    parser.add_argument("--keep-out", default="", help="x1:y1:x2:y2 areas that take no island")
    parser.add_argument("--exempt", default="", help="x1:y1:x2:y2 areas whose cells need no island")
    parser.add_argument("--left-out", default="", help="x1:y1:x2:y2 areas whose cells may lie further out")
    parser.add_argument("--left-out-radius", type=float, default=0.0, help="reach of an island in those areas, um")
    parser.add_argument("--islands", type=int, required=True, help="most islands")
    args = parser.parse_args()

    cells, rows, keep_out = read_layout(args.layout)
    areas = read_areas(args.keep_out)
    exempt = read_areas(args.exempt)
    left_out = read_areas(args.left_out)
    cells = [cell for cell in cells if not any(inside(cell[0], cell[1], area) for area in exempt)]

    # Global placement leaves a few cells over macros and blockages, which
    # legalization moves out of them later.
    cells = [cell for cell in cells if not any(inside(cell[0], cell[1], box) for box in keep_out)]
    wide = [any(inside(x, y, area) for area in left_out) for x, y in cells]

    extent = read_areas(args.box)
    if len(extent) != 1:
        fail("--box %r is not one x1:y1:x2:y2" % args.box)
    extent = extent[0]

    # candidate sites on rows, with the island clear of macros, blockages and keep-out areas
    x_low = min(row[0] for row in rows)
    x_high = max(row[2] for row in rows)
    y_low = min(row[1] for row in rows)
    y_high = max(row[3] for row in rows)
    sites = []
    y = y_low + args.grid / 2
    while y < y_high:
        x = x_low + args.grid / 2
        while x < x_high:
            spans = [row for row in rows if row[0] <= x - args.half_width and x + args.half_width <= row[2]]
            lower = [row for row in spans if row[1] <= y < row[3]]
            on_row = bool(lower) and any(row[1] == lower[0][3] or row[3] == lower[0][1] for row in spans)
            island = (x + extent[0], y + extent[1], x + extent[2], y + extent[3])
            clear = not any(overlaps(island, box, args.macro_space) for box in keep_out)
            allowed = not any(overlaps(island, area) for area in areas)
            if on_row and clear and allowed:
                sites.append((x, y))
            x += args.grid
        y += args.grid
    if not sites:
        fail("no candidate site for an island")

    # cells by bucket, so that each site looks only at its neighbourhood
    bucket = args.grid * 2

    def reach_of(radius, only_wide=False):
        buckets = {}
        for index, (x, y) in enumerate(cells):
            if wide[index] or not only_wide:
                buckets.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
        steps = int(radius // bucket) + 1
        reached = []
        for x, y in sites:
            column, row = int(x // bucket), int(y // bucket)
            found = set()
            for dx in range(-steps, steps + 1):
                for dy in range(-steps + abs(dx) - 1, steps - abs(dx) + 2):
                    for index in buckets.get((column + dx, row + dy), ()):
                        cx, cy = cells[index]
                        if abs(cx - x) + abs(cy - y) <= radius:
                            found.add(index)
            reached.append(found)
        return reached

    # Greedy cover: each island goes where it reaches the most cells that no
    # island reaches yet, until every cell is reached or the count is spent.
    chosen = []

    def cover(reached, covered, wanted):
        while len(chosen) < args.islands and len(covered & wanted) < len(wanted):
            best, gain = None, 0
            for index, found in enumerate(reached):
                x, y = sites[index]
                if any(abs(x - sites[other][0]) + abs(y - sites[other][1]) < args.spacing for other in chosen):
                    continue
                new = len((found - covered) & wanted)
                if new > gain:
                    best, gain = index, new
            if best is None:
                break
            chosen.append(best)
            covered |= reached[best]
        return covered

    # For the bound the cell that the fewest sites reach goes first, and the
    # site that reaches it and the most other cells takes it. Most cells
    # first spent the islands on the dense middle and left the edges out.
    def cover_hardest(reached):
        covered = set()
        sites_of = [0] * len(cells)
        for found in reached:
            for index in found:
                sites_of[index] += 1
        while len(chosen) < args.islands:
            open_cells = [index for index in range(len(cells)) if index not in covered and sites_of[index]]
            if not open_cells:
                break
            hardest = min(open_cells, key=lambda index: sites_of[index])
            best, gain = None, -1
            for site, found in enumerate(reached):
                if hardest not in found:
                    continue
                x, y = sites[site]
                if any(abs(x - sites[other][0]) + abs(y - sites[other][1]) < args.spacing for other in chosen):
                    continue
                new = len(found - covered)
                if new > gain:
                    best, gain = site, new
            if best is None:
                sites_of[hardest] = 0
                continue
            chosen.append(best)
            covered |= reached[best]
        return covered

    def reached_by_chosen(reached):
        found = set()
        for index in chosen:
            found |= reached[index]
        return found

    # First every cell within its bound: the radius, or the wider reach in
    # the left-out areas. Islands left over then bring the left-out cells
    # within the radius too, and last the cells nearest the edge of the reach
    # within the inner radius, as legalization and repair move cells later.
    everyone = set(range(len(cells)))
    outer = reach_of(args.radius)
    bound = outer
    if any(wide):
        far = reach_of(args.left_out_radius, only_wide=True)
        bound = [near | wider for near, wider in zip(outer, far)]
    # A cell that no site reaches is left to the report, which measures the
    # final layout.
    reachable = set()
    for found in bound:
        reachable |= found
    bounded = cover(bound, set(), reachable)
    if len(bounded) < len(reachable):
        first = list(chosen)
        chosen.clear()
        hardest = cover_hardest(bound)
        if len(hardest) > len(bounded):
            bounded = hardest
        else:
            chosen[:] = first
    covered = cover(outer, reached_by_chosen(outer), everyone)
    inner = reach_of(args.inner_radius)
    near = cover(inner, reached_by_chosen(inner), everyone)

    for index in chosen:
        print("island %.3f %.3f %d" % (sites[index][0], sites[index][1], len(outer[index])))
    print("cover %d %d %d %d" % (len(covered), len(near), len(cells), len(cells) - len(bounded)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Spare cell plan"""

import argparse
import json
import math
import re
import sys

# Kinds of a spare group, each with the masters that can serve it.
# The kit has no 2:1 multiplexer cell, so the multiplexer is an AO22 whose
# select comes from one of the group's inverters, the way synthesis builds one.
KINDS = [
    ("inv", r"^INVx\d+_"),
    ("buf", r"^BUFx\d+f?_"),
    ("nand2", r"^NAND2x\d+(p\d+)?_"),
    ("nor2", r"^NOR2x\d+(p\d+)?_"),
    ("aoi", r"^AOI\d+x\d+_"),
    ("oai", r"^OAI\d+x\d+_"),
    ("xor2", r"^XOR2x\d+_"),
    ("xnor2", r"^XNOR2x\d+_"),
    ("mux2", r"^AO22x\d+_"),
    ("flop", r"^SDFHx\d+_"),
]
# Spares are LVT, the flavour of every register, to keep their leakage low
FLAVOUR = "_L"
TIE_LOW = "TIELOx1_ASAP7_75t_L"
TIE_HIGH = "TIEHIx1_ASAP7_75t_L"

# Inputs that one tie cell drives at most
TIE_FANOUT = 16

# Least count of each kind in a group. The multiplexer takes one inverter
# for its select, so a group holds two.
FIRST_COUNTS = {kind: 1 for kind, _ in KINDS}
FIRST_COUNTS["inv"] = 2

# Widest row of a group, um, so that a group fits between the tap cells
GROUP_WIDTH = 4.0


def log(message):
    print(f"spare_plan: {message}", flush=True)


def choose_masters(census, kit):
    """Pick the cell and drive of each kind that the level uses most, in LVT."""
    chosen = {}
    for kind, pattern in KINDS:
        used = {}
        for name, entry in census.items():
            if re.match(pattern, name):
                cell = name.rsplit("_", 1)[0]
                used[cell] = used.get(cell, 0) + entry["count"]
        if not used:
            candidates = sorted(name for name in kit if re.match(pattern, name) and name.endswith(FLAVOUR))
            if not candidates:
                sys.exit(f"spare_plan: no master of kind {kind} in the kit")
            chosen[kind] = candidates[0]
            log(f"{kind}: the level uses none, taking {chosen[kind]}")
            continue
        cell = max(used, key=lambda name: (used[name], name))
        chosen[kind] = cell + FLAVOUR
        if chosen[kind] not in kit:
            sys.exit(f"spare_plan: no {chosen[kind]} in the kit")
        share = used[cell] / sum(used.values())
        log(f"{kind}: {chosen[kind]}, {used[cell]} of {sum(used.values())} cells of the kind ({100 * share:.0f}%)")
    return chosen


def group_content(chosen, census, kit, budget):
    """One of each kind, then more of the kinds the level uses most, up to the area budget."""
    counts = dict(FIRST_COUNTS)
    kind_cells = {}
    for kind, pattern in KINDS:
        kind_cells[kind] = sum(entry["count"] for name, entry in census.items() if re.match(pattern, name))
    total = sum(kind_cells.values())

    def area(counts_now):
        cells = sum(kit[chosen[kind]]["area"] * count for kind, count in counts_now.items())
        inputs = sum(kit[chosen[kind]]["inputs"] * count for kind, count in counts_now.items())
        ties = -(-inputs // TIE_FANOUT)
        return cells + ties * kit[TIE_LOW]["area"] + kit[TIE_HIGH]["area"]

    while True:
        deficit = {kind: kind_cells[kind] / total * (sum(counts.values()) + 1) - counts[kind] for kind in counts}
        kind = max(deficit, key=lambda name: (deficit[name], name))
        trial = dict(counts)
        trial[kind] += 1
        if area(trial) > budget:
            break
        counts = trial
    return counts, area(counts)


def free_intervals(rows, obstacles):
    """Free spans of each row, after the placed cells and blockages."""
    spans = []
    for row in rows:
        x0, y, sites, site_width, orient, row_height = row
        x1 = x0 + sites * site_width
        blocked = sorted((ox0, ox1) for ox0, oy0, ox1, oy1 in obstacles
                         if oy0 < y + row_height - 1e-6 and oy1 > y + 1e-6 and ox1 > x0 and ox0 < x1)
        cursor = x0
        free = []
        for ox0, ox1 in blocked:
            if ox0 > cursor + 1e-6:
                free.append((cursor, ox0))
            cursor = max(cursor, ox1)
        if cursor < x1 - 1e-6:
            free.append((cursor, x1))
        spans.append(free)
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--share", type=float, required=True, help="spare area over the cell area")
    parser.add_argument("--reach", type=float, required=True, help="register to group, x plus y, um")
    parser.add_argument("--step", type=float, default=2.0)
    args = parser.parse_args()

    with open(args.input) as stream:
        data = json.load(stream)
    census = data["census"]
    kit = data["kit"]
    rows = sorted(data["rows"], key=lambda row: (row[1], row[0]))
    obstacles = data["obstacles"]
    cell_area = data["cell_area"]
    site_width = rows[0][3]
    row_height = data["row_height"]

    # Masters and group content
    chosen = choose_masters(census, kit)
    spans = free_intervals([row + [row_height] for row in rows], obstacles)

    # Sample the free rows
    row_ys = sorted({row[1] for row in rows})
    stride = max(1, round(args.step / row_height))
    points = []
    for index, row in enumerate(rows):
        if round((row[1] - row_ys[0]) / row_height) % stride:
            continue
        for start, end in spans[index]:
            x = start + args.step / 2
            while x < end:
                points.append((x, row[1] + row_height / 2))
                x += args.step
    log(f"{len(points)} sample points over {len(rows)} rows")

    # Cover every sample point, with a margin for the group's own width
    radius = args.reach - 4.0
    buckets = {}
    for number, (x, y) in enumerate(points):
        buckets.setdefault((int(x // radius), int(y // radius)), []).append(number)

    def covered(x, y):
        mask = 0
        bx, by = int(x // radius), int(y // radius)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for number in buckets.get((bx + dx, by + dy), ()):
                    px, py = points[number]
                    if abs(px - x) + abs(py - y) <= radius:
                        mask |= 1 << number
        return mask

    # Size each group from the area budget of a first count of groups
    first_counts = dict(FIRST_COUNTS)

    def footprint(counts):
        cells = []
        for kind, _ in KINDS:
            for number in range(counts[kind]):
                cells.append((kind, number, chosen[kind]))
        inputs = sum(kit[chosen[kind]]["inputs"] * counts[kind] for kind in counts)
        for number in range(-(-inputs // TIE_FANOUT)):
            cells.append(("tielo", number, TIE_LOW))
        cells.append(("tiehi", 0, TIE_HIGH))
        # Stack the cells in as many rows as keep the group narrow, widest first, each to the shortest row
        total = sum(kit[cell[2]]["width"] for cell in cells)
        count = max(2, math.ceil(total / GROUP_WIDTH))
        lines = [[] for _ in range(count)]
        widths = [0.0] * count
        for cell in sorted(cells, key=lambda cell: (-kit[cell[2]]["width"], cell[0], cell[1])):
            line = widths.index(min(widths))
            lines[line].append(cell)
            widths[line] += kit[cell[2]]["width"]
        return lines, max(widths)

    def row_free(index, x0, x1):
        return any(start <= x0 + 1e-6 and x1 <= end + 1e-6 for start, end in spans[index])

    # Rows of the same span stacked above each row
    above = {}
    by_place = {(round(row[0], 4), round(row[1], 4)): index for index, row in enumerate(rows)}
    for index, row in enumerate(rows):
        above[index] = by_place.get((round(row[0], 4), round(row[1] + row_height, 4)))

    def stack(index, height):
        found = [index]
        while len(found) < height:
            following = above.get(found[-1])
            if following is None:
                return None
            found.append(following)
        return found

    def candidates(width, height):
        found = []
        for index, lower in enumerate(rows):
            if round((lower[1] - row_ys[0]) / row_height) % stride:
                continue
            stacked = stack(index, height)
            if stacked is None:
                continue
            for start, end in spans[index]:
                x = start + args.step / 2
                while x < end:
                    x0 = round(round((x - width / 2 - lower[0]) / site_width) * site_width + lower[0], 4)
                    x1 = x0 + width + 2 * site_width
                    if all(row_free(other, x0, x1) for other in stacked):
                        found.append((stacked, x0, x1))
                    x += args.step
        return found

    def overlap(first, second):
        return (set(first[0]) | {above.get(first[0][-1])}) & set(second[0]) and \
            first[1] < second[2] + site_width and first[2] > second[1] - site_width

    def cover(width, height):
        spots = candidates(width, height)
        masks = [covered((x0 + x1) / 2, rows[stacked[0]][1] + height * row_height / 2) for stacked, x0, x1 in spots]
        uncovered = (1 << len(points)) - 1
        chosen_spots = []
        while uncovered:
            best, best_gain = None, 0
            for number, mask in enumerate(masks):
                if not mask:
                    continue
                gain = (mask & uncovered).bit_count()
                if gain > best_gain:
                    best, best_gain = number, gain
            if best is None:
                break
            chosen_spots.append(spots[best])
            uncovered &= ~masks[best]
            # Drop spots that overlap the new group
            for number, other in enumerate(spots):
                if masks[number] and (overlap(spots[best], other) or overlap(other, spots[best])):
                    masks[number] = 0
        return chosen_spots, uncovered.bit_count()

    lines, width = footprint(first_counts)
    spots, left = cover(width, len(lines))
    log(f"first count: {len(spots)} groups of {width:.2f} um")
    budget = args.share * cell_area / max(1, len(spots))
    counts, group_area = group_content(chosen, census, kit, budget)
    lines, width = footprint(counts)
    spots, left = cover(width, len(lines))
    if left:
        sys.exit(f"spare_plan: {left} sample points are out of reach of every group")
    total_area = group_area * len(spots)
    log(f"group: {', '.join(f'{counts[kind]} {kind}' for kind, _ in KINDS)}, "
        f"{group_area:.3f} um2, {width:.2f} um wide on {len(lines)} rows")
    log(f"{len(spots)} groups, {total_area:.1f} um2, {100 * total_area / cell_area:.2f}% of {cell_area:.1f} um2 of cells")

    # Put the revision pairs beside the target, clear of the groups
    revision = data.get("revision", {})
    revision_lines = [[], []]
    revision_spot = None
    if revision:
        names = sorted(revision)
        for number, name in enumerate(names):
            bit = re.search(r"\[(\d+)\]", name)
            line = 0 if bit is None or int(bit.group(1)) < 2 else 1
            revision_lines[line].append(("revision", name, revision[name]))
        revision_width = max(sum(kit[master]["width"] for _, _, master in line) for line in revision_lines)
        target_x, target_y = data["revision_target"]
        free = [spot for spot in candidates(revision_width, 2)
                if not any(overlap(spot, other) or overlap(other, spot) for other in spots)]
        if not free:
            sys.exit("spare_plan: no room for the revision cells")
        revision_spot = min(free, key=lambda spot: abs((spot[1] + spot[2]) / 2 - target_x)
                            + abs(rows[spot[0][0]][1] - target_y))
        log(f"revision cells: {len(names)} at {revision_spot[1]:.2f} {rows[revision_spot[0][0]][1]:.2f}")

    # Write each cell's place
    with open(args.out, "w") as stream:
        stream.write("# generated by flow/common/spare_plan.py\n")
        stream.write("instance\tmaster\tx\ty\torient\tgroup\tkind\n")
        for group, (stacked, x0, x1) in enumerate(spots):
            for line, cells in enumerate(lines):
                row = rows[stacked[line]]
                x = x0 + site_width
                for kind, number, master in cells:
                    name = f"spare_g{group}_{kind}_{number}"
                    stream.write(f"{name}\t{master}\t{x:.4f}\t{row[1]:.4f}\t{row[4]}\t{group}\t{kind}\n")
                    x = round(x + kit[master]["width"], 4)
        if revision_spot is not None:
            stacked, x0, x1 = revision_spot
            for line, cells in enumerate(revision_lines):
                row = rows[stacked[line]]
                x = x0 + site_width
                for kind, name, master in cells:
                    stream.write(f"{name}\t{master}\t{x:.4f}\t{row[1]:.4f}\t{row[4]}\trevision\t{kind}\n")
                    x = round(x + kit[master]["width"], 4)
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()

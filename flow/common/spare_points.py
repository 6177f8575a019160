"""Grid points for spare groups, so that every logic cell lies within reach.

Reads the logic cells' centres and the candidate points, and picks points
greedily, each the one that reaches the most cells still out of reach, until
every cell is reached. Cells already reached by the groups that stand are
left out first.
"""
import argparse
import sys

import numpy as np


def read_points(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                rows.append([float(field) for field in fields[:2]])
    return np.array(rows, dtype=float).reshape(-1, 2)


def reach(cells, point, radius):
    return np.abs(cells - point).sum(axis=1) <= radius


def lattice_offsets(pitch):
    steps = np.arange(0.0, pitch, pitch / 6)
    return [(x, y) for x in steps for y in steps]


def cover(cells, candidates, open_cells, radius, layout):
    """Points from a checkerboard lattice at the radius's pitch, each moved
    to the nearest candidate, then greedy points for what is left; with no
    layout, greedy points alone."""
    open_cells = open_cells.copy()
    chosen = []
    if layout is not None:
        low = cells.min(axis=0) - radius
        high = cells.max(axis=0) + radius
        for i in range(int((high[0] - low[0]) / radius) + 2):
            for j in range(int((high[1] - low[1]) / radius) + 2):
                if (i + j) % 2:
                    continue
                point = np.array([low[0] + layout[0] + i * radius, low[1] + layout[1] + j * radius])
                if not (open_cells & reach(cells, point, radius)).any():
                    continue
                nearest = candidates[np.abs(candidates - point).sum(axis=1).argmin()]
                chosen.append(nearest)
                open_cells &= ~reach(cells, nearest, radius)
    while open_cells.any():
        waiting = cells[open_cells]
        best, best_count = None, 0
        for first in range(0, len(candidates), 256):
            chunk = candidates[first:first + 256]
            distance = np.abs(chunk[:, None, :] - waiting[None, :, :]).sum(axis=2)
            counts = (distance <= radius).sum(axis=1)
            index = int(np.argmax(counts))
            if counts[index] > best_count:
                best, best_count = chunk[index], int(counts[index])
        if best is None:
            return None
        chosen.append(best)
        open_cells &= ~reach(cells, best, radius)
    return chosen


def prune(cells, points, open_cells, radius):
    """Drops points whose cells the others reach, fewest cells first."""
    covered = [reach(cells, point, radius) & open_cells for point in points]
    order = sorted(range(len(points)), key=lambda index: covered[index].sum())
    kept = set(range(len(points)))
    for index in order:
        others = np.zeros(len(cells), dtype=bool)
        for other in kept - {index}:
            others |= covered[other]
        if not (covered[index] & ~others).any():
            kept.discard(index)
    return [points[index] for index in sorted(kept)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--candidates", required=True)
    parser.add_argument("--standing", help="centres of the groups already placed")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--standing-radius", type=float, help="reach of a standing group, default the radius")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_points(args.cells)
    candidates = read_points(args.candidates)
    if not len(candidates):
        sys.exit("spare points: no candidate point")

    open_cells = np.ones(len(cells), dtype=bool)
    if args.standing:
        standing_radius = args.standing_radius or args.radius
        for centre in read_points(args.standing):
            reach = np.abs(cells - centre).sum(axis=1) <= standing_radius
            open_cells &= ~reach

    chosen = None
    for layout in [None] + lattice_offsets(args.radius):
        points = cover(cells, candidates, open_cells, args.radius, layout)
        if points is None:
            continue
        points = prune(cells, points, open_cells, args.radius)
        if chosen is None or len(points) < len(chosen):
            chosen = points
    if chosen is None:
        sys.exit("spare points: some cells are out of reach of every candidate")

    with open(args.out, "w") as handle:
        for point in chosen:
            handle.write("%.3f %.3f\n" % tuple(point))
    print("spare points: %d cells, %d new groups at a radius of %.1f um"
          % (len(cells), len(chosen), args.radius))


if __name__ == "__main__":
    main()

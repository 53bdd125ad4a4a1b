#!/usr/bin/env python3
# ============================================================================
# guide_usage.py : routing demand per tile from global-route guides
# ============================================================================
# Run as: guide_usage.py route.guide GRID.txt [--tile UM] [--gcell UM]
# Writes "x0 y0 x1 y1 usage_percent" lines for layout_picture.py --congestion.

import argparse
import collections

# Track pitch of each signal layer (um) and its preferred direction.
LAYERS = {
    "M2": (0.036, "H"),
    "M3": (0.036, "V"),
    "M4": (0.048, "H"),
    "M5": (0.048, "V"),
    "M6": (0.064, "H"),
    "M7": (0.064, "V"),
}
ADJUSTMENT = 0.25

parser = argparse.ArgumentParser()
parser.add_argument("guide")
parser.add_argument("grid")
parser.add_argument("--tile", type=float, default=4.56)
parser.add_argument("--gcell", type=float, default=0.57)
parser.add_argument("--dbu", type=float, default=1000.0)
arguments = parser.parse_args()

# Tiles are whole numbers of the router's cells, on its grid from the die's
# origin. A guide one cell wide that straddles a tile edge counts as a
# crossing otherwise: on tiles of 4.32 um and cells of 0.57 um, run t05
# read up to 145.6% where aligned tiles read 94.0%.
cells = max(1, round(arguments.tile / arguments.gcell))
arguments.tile = cells * arguments.gcell

# ---------------------------------------------------------------- demand
# As in the global router, demand is counted on tile edges: a net whose
# guide on a horizontal layer crosses a tile's east edge uses one track of
# that layer there, and alike for vertical layers and north edges. Pieces
# of one net that overlap count once.
demand = collections.Counter()
tile = arguments.tile
used = set()


def count_net():
    for key in used:
        demand[key] += 1
    used.clear()


with open(arguments.guide) as guides:
    for line in guides:
        fields = line.split()
        if fields == [")"]:
            count_net()
        if len(fields) != 5 or fields[4] not in LAYERS:
            continue
        x0, y0, x1, y1 = (float(value) / arguments.dbu for value in fields[:4])
        if LAYERS[fields[4]][1] == "V":
            x0, y0, x1, y1 = y0, x0, y1, x1
        for edge in range(int(x0 // tile) + 1, int((x1 - 1e-6) // tile) + 1):
            for row in range(int(y0 // tile), int((y1 - 1e-6) // tile) + 1):
                key = (edge - 1, row) if LAYERS[fields[4]][1] == "H" else (row, edge - 1)
                used.add(key + (fields[4],))
count_net()

# ---------------------------------------------------------------- capacity
# Tracks that the router may use in one tile, after its layer adjustment.
# A tile's usage is that of its fullest layer.
with open(arguments.grid, "w") as grid:
    tiles = {key[:2] for key in demand}
    for column, row in sorted(tiles):
        usage = max(demand[(column, row, layer)] / (tile / pitch * (1.0 - ADJUSTMENT))
                    for layer, (pitch, _direction) in LAYERS.items())
        grid.write(f"{column * tile:.3f} {row * tile:.3f} {(column + 1) * tile:.3f} {(row + 1) * tile:.3f} "
                   f"{100.0 * usage:.1f}\n")
print(f"guide_usage: {len(tiles)} tiles written to {arguments.grid}")

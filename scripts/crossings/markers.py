"""Detailed-route markers by place and layer, beside vertical wiring and cell density.

usage: markers.py DRC_REPORT NETLIST GUIDE [--tile 15,30]
Tiles are counted from the die's lower left corner. Per tile: markers, mean number of
M3 and M5 guide spans across its rows, routing cells whose M3 holds FULL nets or more,
cell utilization, and the share of its area in hold and placement buffers. The rank
correlation of markers with each closes the report.
"""

import argparse
import collections
import re
import sys

from count import VERTICAL, buffer_kind, fail, is_buffer, read_guides, read_netlist

MARKER = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_markers(path):
    markers = []
    kind = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read markers {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
            elif text.startswith("srcs:"):
                continue
            else:
                match = MARKER.match(text)
                if not match or kind is None:
                    fail(f"{path}:{number}: unparsed line: {text[:80]}")
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                markers.append((kind, (x0 + x1) / 2, (y0 + y1) / 2, match.group(5)))
                kind = None
    if not markers:
        fail(f"{path} has no markers")
    return markers


def ranks(values):
    order = sorted(range(len(values)), key=lambda index: values[index])
    result = [0.0] * len(values)
    index = 0
    while index < len(order):
        end = index
        while end + 1 < len(order) and values[order[end + 1]] == values[order[index]]:
            end += 1
        for position in range(index, end + 1):
            result[order[position]] = (index + end) / 2
        index = end + 1
    return result


def correlation(first, second):
    a, b = ranks(first), ranks(second)
    mean_a, mean_b = sum(a) / len(a), sum(b) / len(b)
    covariance = sum((x - mean_a) * (y - mean_b) for x, y in zip(a, b))
    spread = (sum((x - mean_a) ** 2 for x in a) * sum((y - mean_b) ** 2 for y in b)) ** 0.5
    return covariance / spread if spread else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("guide")
    parser.add_argument("--tile", default="15,30")
    parser.add_argument("--units", type=int, default=1000)
    parser.add_argument("--gcell", type=int, default=570, help="routing cell size in database units")
    parser.add_argument("--full", type=int, default=14, help="M3 nets that fill a routing cell")
    arguments = parser.parse_args()
    width, height = (float(value) for value in arguments.tile.split(","))

    markers = read_markers(arguments.report)
    die, cells, nets = read_netlist(arguments.netlist)
    guides = read_guides(arguments.guide)
    columns = int(die[2] // width) + 1
    rows = int(die[3] // height) + 1

    def tile(x, y):
        return min(columns - 1, int(x // width)), min(rows - 1, int(y // height))

    count = collections.Counter()
    by_layer = collections.defaultdict(collections.Counter)
    for kind, x, y, layer in markers:
        count[tile(x, y)] += 1
        by_layer[layer][x >= die[2] / 2] += 1

    area = collections.Counter()
    buffers = collections.Counter()
    for name, (master, x, y, cell_area) in cells.items():
        if master.startswith(("TAP", "FILLER", "DECAP")):
            continue
        area[tile(x, y)] += cell_area
        if is_buffer(master) and buffer_kind(name) in ("hold buffer", "placement buffer"):
            buffers[tile(x, y)] += cell_area

    # vertical spans across every 3 um of height, by tile column
    step = 3.0
    spans = collections.Counter()
    samples = collections.Counter()
    levels = [step * (index + 0.5) for index in range(int(die[3] // step))]
    for level in levels:
        samples[min(rows - 1, int(level // height))] += 1
    for boxes in guides.values():
        for x0, y0, x1, y1, layer in boxes:
            if layer not in VERTICAL:
                continue
            column = min(columns - 1, int((x0 + x1) / 2 / arguments.units // width))
            for level in levels:
                if y0 < level * arguments.units < y1:
                    spans[(column, min(rows - 1, int(level // height)))] += 1

    # routing cells whose M3 is full
    full = collections.Counter()
    for boxes in guides.values():
        cells_used = set()
        for x0, y0, x1, y1, layer in boxes:
            if layer != "M3":
                continue
            for column in range(x0 // arguments.gcell, (x1 - 1) // arguments.gcell + 1):
                for row in range(y0 // arguments.gcell, (y1 - 1) // arguments.gcell + 1):
                    cells_used.add((column, row))
        for key in cells_used:
            full[key] += 1
    full_tiles = collections.Counter()
    for (column, row), nets_in_cell in full.items():
        if nets_in_cell >= arguments.full:
            size = arguments.gcell / arguments.units
            full_tiles[tile((column + 0.5) * size, (row + 0.5) * size)] += 1

    print(f"markers {len(markers)}; by layer, west and east half: " + ", ".join(
        f"{layer} {halves[False]}/{halves[True]}" for layer, halves in sorted(by_layer.items())))
    print(f"tiles of {width:g} x {height:g} um: markers / mean M3+M5 spans / full M3 routing cells / "
          "utilization % / hold and placement buffers % of area")
    keys = []
    for row in reversed(range(rows)):
        line = [f"{row * height:5.0f}"]
        for column in range(columns):
            key = (column, row)
            tile_area = width * min(height, die[3] - row * height)
            demand = spans[key] / max(1, samples[row])
            line.append(f"{count[key]:5d} {demand:4.0f} {full_tiles[key]:4d} {100 * area[key] / tile_area:3.0f} "
                        f"{100 * buffers[key] / tile_area:3.0f}")
            keys.append(key)
        print("  |".join(line))
    print("      " + "".join(f"x {column * width:<25g}" for column in range(columns)))

    marker_counts = [count[key] for key in keys]
    demand = [spans[key] / max(1, samples[key[1]]) for key in keys]
    utilization = [area[key] for key in keys]
    buffer_area = [buffers[key] for key in keys]
    full_counts = [full_tiles[key] for key in keys]
    print(f"rank correlation of markers with vertical spans {correlation(marker_counts, demand):.2f}, "
          f"with full M3 routing cells {correlation(marker_counts, full_counts):.2f}, "
          f"with utilization {correlation(marker_counts, utilization):.2f}, "
          f"with hold and placement buffers {correlation(marker_counts, buffer_area):.2f} "
          f"({len(keys)} tiles)")


if __name__ == "__main__":
    sys.exit(main())

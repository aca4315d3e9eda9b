import argparse
import collections
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M2", "M4", "M6"}


def read_obstructions(paths):
    obstructions = collections.defaultdict(list)
    sizes = {}
    for path in paths:
        macro = None
        layer = None
        inside = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "OBS":
                    inside = True
                elif words[0] == "END" and inside and len(words) == 1:
                    inside = False
                elif inside and words[0] == "LAYER":
                    layer = words[1]
                elif inside and words[0] == "RECT":
                    obstructions[macro].append((layer, *[float(value) for value in words[1:5]]))
    return obstructions, sizes


def read_def(path, masters):
    units = 1000
    die = None
    tracks = {}
    macros = []
    straps = []
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    wire = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in values[:4]]
            elif words[0] == "TRACKS":
                # the tracks that run along a layer's direction are spaced across it
                axis, start, count, step, name = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                if (name in HORIZONTAL) == (axis == "Y"):
                    tracks.setdefault(name, set()).update(start + step * index for index in range(count))
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match and match.group(2) in masters:
                    name, master, x, y, orient = match.groups()
                    macros.append((name, master, int(x) / units, int(y) / units, orient))
            elif section == "SPECIALNETS":
                match = wire.search(line)
                if match:
                    layer, width = match.group(1), int(match.group(2))
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    if width and layer in LAYERS:
                        half = width / 2
                        straps.append((layer, (min(x0, x1) - half) / units, (min(y0, y1) - half) / units,
                                       (max(x0, x1) + half) / units, (max(y0, y1) + half) / units))
    if die is None or not tracks:
        sys.exit(f"route usage: no DIEAREA or TRACKS in {path}")
    tracks = {name: numpy.array(sorted(lines)) / units for name, lines in tracks.items()}
    return units, die, tracks, macros, straps


def read_guides(path):
    boxes = []
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and net:
                boxes.append((words[4], *[int(value) for value in words[:4]]))
    if not boxes:
        sys.exit(f"route usage: no guides in {path}")
    return boxes


def capacity_map(tracks, blocked, gcell, shape):
    capacity = {}
    for layer in LAYERS:
        lines = tracks[layer]
        step = numpy.min(numpy.diff(lines))
        horizontal = layer in HORIZONTAL
        cells = shape[0] if horizontal else shape[1]
        centres = (numpy.arange(cells) + 0.5) * gcell
        free = numpy.ones((lines.size, cells), dtype=bool)
        # a track is taken where a strap or an obstruction, widened by half a pitch, covers it
        for name, x0, y0, x1, y1 in blocked:
            if name != layer:
                continue
            across = (y0, y1) if horizontal else (x0, x1)
            along = (x0, x1) if horizontal else (y0, y1)
            hit = (lines > across[0] - step / 2) & (lines < across[1] + step / 2)
            if hit.any():
                free[numpy.ix_(hit, (centres > along[0]) & (centres < along[1]))] = False
        slot = numpy.minimum((lines / gcell).astype(int), (shape[1] if horizontal else shape[0]) - 1)
        grid = numpy.zeros((shape[1], shape[0]) if horizontal else shape)
        numpy.add.at(grid, slot, free)
        capacity[layer] = grid.T if horizontal else grid
    return capacity


def demand_map(boxes, units, gcell, shape):
    demand = {layer: numpy.zeros(shape) for layer in LAYERS}
    step = int(round(gcell * units))
    for layer, x0, y0, x1, y1 in boxes:
        if layer not in demand:
            continue
        columns = (x1 - x0) // step
        rows = (y1 - y0) // step
        # A wire over n gcells crosses n - 1 gcell edges, each counted in the gcell west
        # or south of it. Single gcells are via stacks and pin access.
        i0, j0 = x0 // step, y0 // step
        if layer in HORIZONTAL and columns > 1:
            demand[layer][i0:i0 + columns - 1, j0:j0 + rows] += 1
        elif layer not in HORIZONTAL and rows > 1:
            demand[layer][i0:i0 + columns, j0:j0 + rows - 1] += 1
    return demand


def window_sum(grid, size):
    total = numpy.cumsum(numpy.cumsum(numpy.pad(grid, ((1, 0), (1, 0))), axis=0), axis=1)
    return total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--column-master", default="fakeregfile_64x64")
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--window", type=int, default=4)
    parser.add_argument("--strip", type=float, default=8.0)
    args = parser.parse_args()

    obstructions, sizes = read_obstructions(args.lef)
    units, die, tracks, macros, straps = read_def(args.def_file, set(obstructions))
    missing = [layer for layer in LAYERS if layer not in tracks]
    if missing:
        sys.exit(f"route usage: no tracks for {' '.join(missing)}")
    boxes = read_guides(args.guide)
    boxes_by_size = collections.Counter(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in boxes)
    gcell = boxes_by_size.most_common(1)[0][0] / units
    shape = (int(numpy.ceil(die[2] / gcell)), int(numpy.ceil(die[3] / gcell)))

    # macro obstructions, in the orientation of each macro
    blocked = list(straps)
    column = [1e9, 1e9, -1e9, -1e9]
    memories = []
    for name, master, x, y, orient in macros:
        if orient not in ("N", "FN", "S", "FS"):
            sys.exit(f"route usage: {name} is turned ({orient}), which is not handled")
        width, height = sizes[master]
        for layer, x0, y0, x1, y1 in obstructions[master]:
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            if orient in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            blocked.append((layer, x + x0, y + y0, x + x1, y + y1))
        if master == args.column_master:
            column = [min(column[0], x), min(column[1], y), max(column[2], x + width), max(column[3], y + height)]
            memories.append((x, y, x + width, y + height))
    if column[0] > column[2]:
        sys.exit(f"route usage: no {args.column_master} in {args.def_file}")

    capacity = capacity_map(tracks, blocked, gcell, shape)
    demand = demand_map(boxes, units, gcell, shape)
    for layer in LAYERS:
        capacity[layer] *= 1 - args.adjustment
        print(f"usage: {layer} capacity {capacity[layer].sum():9.0f} demand {demand[layer].sum():8.0f} "
              f"tracks over gcells, {100 * demand[layer].sum() / capacity[layer].sum():5.1f}%")

    # regions beside and over the column, by gcell centre
    centres_x = (numpy.arange(shape[0]) + 0.5) * gcell
    centres_y = (numpy.arange(shape[1]) + 0.5) * gcell
    x, y = numpy.meshgrid(centres_x, centres_y, indexing="ij")
    rows = (y > column[1]) & (y < column[3])
    regions = {
        "west of the column": rows & (x < column[0]),
        "over the column": rows & (x >= column[0]) & (x <= column[2]),
        "strip east of the column": rows & (x > column[2]) & (x <= column[2] + args.strip),
        "rest of the die": ~(rows & (x <= column[2] + args.strip)),
    }

    # each band's memory, band 0 at the top of the column
    for band, (x0, y0, x1, y1) in enumerate(sorted(memories, key=lambda box: -box[1])):
        beside = (y > y0) & (y < y1)
        regions[f"over band {band}'s memory"] = beside & (x >= x0) & (x <= x1)
        regions[f"west of band {band}'s memory"] = beside & (x < x0)
    print(f"usage: column ({column[0]:.2f} {column[1]:.2f}) ({column[2]:.2f} {column[3]:.2f}) um, "
          f"gcell {gcell:.2f} um, windows of {args.window} x {args.window} gcells")

    size = args.window
    worst = []
    for region, mask in regions.items():
        for layer in LAYERS:
            total_capacity = capacity[layer][mask].sum()
            if total_capacity == 0:
                print(f"usage: {region:26s} {layer} no tracks")
                continue
            mean = 100 * demand[layer][mask].sum() / total_capacity
            wanted = window_sum(demand[layer] * mask, size)
            offered = window_sum(capacity[layer] * mask, size)
            inside = window_sum(mask.astype(float), size) == size * size
            ratio = numpy.where(inside & (offered > 0), wanted / numpy.maximum(offered, 1e-9), 0)
            if not ratio.any():
                print(f"usage: {region:26s} {layer} mean {mean:5.1f}%, no window in use")
                continue
            index = numpy.unravel_index(numpy.argmax(ratio), ratio.shape)
            peak = 100 * ratio[index]
            box = (index[0] * gcell, index[1] * gcell, (index[0] + size) * gcell, (index[1] + size) * gcell)
            print(f"usage: {region:26s} {layer} mean {mean:5.1f}%, tightest window {peak:5.1f}% "
                  f"at ({box[0]:.1f} {box[1]:.1f}) ({box[2]:.1f} {box[3]:.1f}) um")
            worst.append((peak, region, layer, box))
    peak, region, layer, box = max(worst)
    print(f"usage: tightest window {peak:.1f}% on {layer} {region}, "
          f"({box[0]:.1f} {box[1]:.1f}) ({box[2]:.1f} {box[3]:.1f}) um")


if __name__ == "__main__":
    main()

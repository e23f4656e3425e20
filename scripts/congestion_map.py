"""Global-route congestion per gcell on met1 to met4, from a route guide file."""
import argparse
import os
import sys

from heat_picture import GridError, read_grid, write_grid

SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")


class GuideError(Exception):
    pass


def read_guide(path):
    nets = []
    other_layers = {}
    name = None
    rectangles = None
    with open(path) as lines:
        for line_number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if rectangles is None:
                if len(words) == 1 and words[0] == "(" and name is not None:
                    rectangles = []
                elif len(words) == 1 and name is None and words[0] not in ("(", ")"):
                    name = words[0]
                else:
                    raise GuideError("line %d: unexpected %s" % (line_number, line.strip()))
            elif len(words) == 1 and words[0] == ")":
                nets.append((name, rectangles))
                name = None
                rectangles = None
            elif len(words) == 5:
                try:
                    box = [int(word) for word in words[:4]]
                except ValueError:
                    raise GuideError("line %d: unparsed rectangle %s" % (line_number, line.strip()))
                if words[4] in SIGNAL_LAYERS:
                    rectangles.append((SIGNAL_LAYERS.index(words[4]), box))
                else:
                    other_layers[words[4]] = other_layers.get(words[4], 0) + 1
            else:
                raise GuideError("line %d: unparsed line %s" % (line_number, line.strip()))
    if name is not None or rectangles is not None:
        raise GuideError("the guide ends inside net %s" % name)
    return nets, other_layers


def parse_adjustments(text):
    words = text.split()
    if len(words) % 2:
        raise GuideError("adjustments %r are not layer and value pairs" % text)
    adjustments = {}
    for layer, value in zip(words[0::2], words[1::2]):
        try:
            adjustments[layer] = float(value)
        except ValueError:
            raise GuideError("adjustment %r of %s is not a number" % (value, layer))
        if not 0.0 <= adjustments[layer] < 1.0:
            raise GuideError("adjustment %s of %s is outside 0 to 1" % (value, layer))
    missing = [layer for layer in SIGNAL_LAYERS if layer not in adjustments]
    if missing:
        raise GuideError("no adjustment for %s" % " ".join(missing))
    return adjustments


def gcell_index(edges, dbu):
    return {round(edge * dbu): index for index, edge in enumerate(edges)}


def congestion(nets, grid, adjustments):
    for key in ("dbu", "gcell_columns", "gcell_rows"):
        if key not in grid:
            raise GuideError("the database gives no %s" % key.replace("_", " "))
    dbu = grid["dbu"]
    columns, rows = grid["gcell_columns"], grid["gcell_rows"]
    column_index, row_index = gcell_index(columns, dbu), gcell_index(rows, dbu)
    width = len(columns) - 1
    size = width * (len(rows) - 1)

    # demand
    # This counts nets, not wire segments, so it is an estimate of demand.
    demand = [[0] * size for layer in SIGNAL_LAYERS]
    for name, rectangles in nets:
        crossed = set()
        for layer, (x1, y1, x2, y2) in rectangles:
            try:
                first_column, last_column = column_index[x1], column_index[x2]
                first_row, last_row = row_index[y1], row_index[y2]
            except KeyError:
                first_column = last_column = first_row = last_row = 0
            if last_column <= first_column or last_row <= first_row:
                raise GuideError("net %s has a %s rectangle %d %d %d %d off the gcell grid"
                                 % (name, SIGNAL_LAYERS[layer], x1, y1, x2, y2))
            for row in range(first_row, last_row):
                for column in range(first_column, last_column):
                    crossed.add((layer, row * width + column))
        for layer, index in crossed:
            demand[layer][index] += 1

    # capacity
    # Macro and power-grid blockages are not taken off the capacity. The layer adjustments
    # are the only derating, as in global routing.
    ratios = []
    capacities = []
    for layer, layer_name in enumerate(SIGNAL_LAYERS):
        if layer_name not in grid["layers"]:
            raise GuideError("the database gives no pitch for %s" % layer_name)
        direction, pitch = grid["layers"][layer_name]
        sides = columns if direction == "VERTICAL" else rows
        tracks = [(high - low) / pitch * (1.0 - adjustments[layer_name]) for low, high in zip(sides, sides[1:])]
        layer_ratios = []
        for index in range(size):
            side = index % width if direction == "VERTICAL" else index // width
            layer_ratios.append(demand[layer][index] / tracks[side])
        ratios.append(layer_ratios)
        capacities.append((direction, pitch, tracks[0]))
    return ratios, capacities


def share(values, limit):
    return 100.0 * sum(1 for value in values if value > limit) / len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide")
    parser.add_argument("layout", help="grid file of density_map.tcl, for the outline and gcell grid")
    parser.add_argument("output", help="grid file of the worst layer's ratio per gcell")
    parser.add_argument("--adjust", required=True, help="layer and adjustment pairs")
    arguments = parser.parse_args()
    try:
        adjustments = parse_adjustments(arguments.adjust)
        if not os.path.isfile(arguments.guide) or os.path.getsize(arguments.guide) == 0:
            raise GuideError("no guide or an empty guide in %s" % arguments.guide)
        nets, other_layers = read_guide(arguments.guide)
        counted = sum(len(rectangles) for name, rectangles in nets)
        if counted == 0:
            raise GuideError("no rectangle on met1 to met4 in %s" % arguments.guide)
        grid = read_grid(arguments.layout)
        ratios, capacities = congestion(nets, grid, adjustments)
    except (OSError, GridError, GuideError) as error:
        print("congestion-map: FAIL %s" % error)
        return 1

    # figures
    columns, rows = grid["gcell_columns"], grid["gcell_rows"]
    others = ", ".join("%d on %s" % (count, layer) for layer, count in sorted(other_layers.items()))
    print("congestion-map: %s, %d nets, %d rectangles on met1 to met4 (left out: %s)"
          % (arguments.guide, len(nets), counted, others or "none"))
    print("congestion-map: %d by %d gcells of %.2f um on %s" % (len(columns) - 1, len(rows) - 1,
                                                                columns[1] - columns[0], grid["source"]))
    for layer, layer_name in enumerate(SIGNAL_LAYERS):
        direction, pitch, tracks = capacities[layer]
        layer_ratios = ratios[layer]
        print("congestion-map: %s %s pitch %.2f um, adjustment %.2f, %.2f tracks per gcell, peak %.2f, "
              "%.2f%% of gcells over 0.9, %.2f%% over 1.0"
              % (layer_name, direction.lower(), pitch, adjustments[layer_name], tracks, max(layer_ratios),
                 share(layer_ratios, 0.9), share(layer_ratios, 1.0)))
    worst = [max(values) for values in zip(*ratios)]
    print("congestion-map: worst layer per gcell, %.2f%% of gcells over 0.9, %.2f%% over 1.0"
          % (share(worst, 0.9), share(worst, 1.0)))

    width = len(columns) - 1
    write_grid(arguments.output, grid, columns, rows,
               [worst[start:start + width] for start in range(0, len(worst), width)])
    print("congestion-map: grid written to %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())

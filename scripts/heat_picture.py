"""Heat map picture of a density or congestion grid, as written by density_map.tcl or congestion_map.py."""
import argparse
import struct
import sys
import zlib

WIDTH = 900
MACRO_FILL = (190, 190, 190)
MACRO_EDGE = (90, 90, 90)
CORE_EDGE = (160, 160, 160)
DIE_EDGE = (0, 0, 0)

DENSITY_STOPS = [(0.0, (255, 255, 255)), (0.5, (252, 146, 114)), (0.8, (222, 45, 38)), (1.0, (103, 0, 13))]
CONGESTION_STOPS = [(0.0, (229, 245, 224)), (0.7, (49, 163, 84)), (0.7, (255, 255, 0)), (1.0, (255, 0, 0))]
OVERFLOW = (255, 0, 255)


class GridError(Exception):
    pass


def numbers(words, line_number):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise GridError("line %d: not a number in %s" % (line_number, " ".join(words)))


def read_grid(path):
    grid = {"macros": [], "layers": {}, "values": []}
    with open(path) as lines:
        for line_number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "source":
                grid["source"] = " ".join(words[1:])
            elif key == "dbu":
                grid["dbu"] = numbers(words[1:2], line_number)[0]
            elif key == "layer" and len(words) == 4:
                grid["layers"][words[1]] = (words[2], numbers(words[3:4], line_number)[0])
            elif key in ("die", "core"):
                grid[key] = numbers(words[1:5], line_number)
            elif key == "macro":
                grid["macros"].append(numbers(words[1:5], line_number))
            elif key in ("gcell_columns", "gcell_rows", "columns", "rows"):
                grid[key] = numbers(words[1:], line_number)
            elif key == "values":
                grid["values"].append([None if word == "-" else numbers([word], line_number)[0] for word in words[1:]])
            else:
                raise GridError("line %d: unknown entry %s" % (line_number, key))
    for key in ("die", "core", "columns", "rows"):
        if key not in grid:
            raise GridError("no %s line in %s" % (key, path))
    if len(grid["values"]) != len(grid["rows"]) - 1:
        raise GridError("%d value rows for %d grid rows" % (len(grid["values"]), len(grid["rows"]) - 1))
    for row in grid["values"]:
        if len(row) != len(grid["columns"]) - 1:
            raise GridError("%d values in a row of %d columns" % (len(row), len(grid["columns"]) - 1))
    return grid


def write_grid(path, grid, columns, rows, values):
    with open(path, "w") as out:
        out.write("source %s\n" % grid["source"])
        for key in ("die", "core"):
            out.write("%s %s\n" % (key, " ".join("%.3f" % number for number in grid[key])))
        for macro in grid["macros"]:
            out.write("macro %s\n" % " ".join("%.3f" % number for number in macro))
        out.write("columns %s\n" % " ".join("%.3f" % number for number in columns))
        out.write("rows %s\n" % " ".join("%.3f" % number for number in rows))
        for row in values:
            out.write("values %s\n" % " ".join("-" if value is None else "%.4f" % value for value in row))


def ramp(stops, value):
    if value <= stops[0][0]:
        return stops[0][1]
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if value < high:
            fraction = (value - low) / (high - low)
            return tuple(round(a + (b - a) * fraction) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def density_color(value):
    if value is None:
        return MACRO_FILL
    return ramp(DENSITY_STOPS, value)


def congestion_color(value):
    if value is None:
        return MACRO_FILL
    if value > 1.0:
        return OVERFLOW
    return ramp(CONGESTION_STOPS, value)


class Canvas:
    def __init__(self, die, width):
        self.left, self.bottom, right, top = die
        self.scale = (width - 1) / (right - self.left)
        self.width = width
        self.height = round((top - self.bottom) * self.scale) + 1
        self.pixels = bytearray(b"\xff" * (self.width * self.height * 3))

    def column(self, x):
        return min(self.width - 1, max(0, round((x - self.left) * self.scale)))

    def row(self, y):
        return min(self.height - 1, max(0, self.height - 1 - round((y - self.bottom) * self.scale)))

    def fill(self, box, color):
        x1, y1, x2, y2 = box
        pixel = bytes(color)
        first, last = self.column(x1), self.column(x2)
        for row in range(self.row(y2), self.row(y1) + 1):
            start = (row * self.width + first) * 3
            self.pixels[start:start + (last - first + 1) * 3] = pixel * (last - first + 1)

    def outline(self, box, color, thickness=1):
        x1, y1, x2, y2 = box
        step = (thickness - 1) / self.scale
        for edge in ((x1, y1, x2, y1 + step), (x1, y2 - step, x2, y2), (x1, y1, x1 + step, y2), (x2 - step, y1, x2, y2)):
            self.fill(edge, color)

    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[row * self.width * 3:(row + 1) * self.width * 3])
                        for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                      + chunk(b"IEND", b""))


def draw(grid, scale, path, width=WIDTH):
    color = density_color if scale == "density" else congestion_color
    canvas = Canvas(grid["die"], width)
    columns, rows = grid["columns"], grid["rows"]

    # cells
    for index, row in enumerate(grid["values"]):
        for column, value in enumerate(row):
            canvas.fill((columns[column], rows[index], columns[column + 1], rows[index + 1]), color(value))

    # outlines
    # Density tiles only partly over a macro keep their colour, so the macros are filled
    # again to show their true edges. The congestion map keeps the routing over them.
    for macro in grid["macros"]:
        if scale == "density":
            canvas.fill(macro, MACRO_FILL)
        canvas.outline(macro, MACRO_EDGE)
    canvas.outline(grid["core"], CORE_EDGE)
    canvas.outline(grid["die"], DIE_EDGE, thickness=2)
    canvas.write_png(path)
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scale", choices=("density", "congestion"))
    parser.add_argument("grid")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=WIDTH)
    arguments = parser.parse_args()
    try:
        grid = read_grid(arguments.grid)
    except (OSError, GridError) as error:
        print("heat-picture: FAIL %s" % error)
        return 1
    canvas = draw(grid, arguments.scale, arguments.png, arguments.width)
    print("heat-picture: %s map of %s, %d by %d px, in %s" % (arguments.scale, grid.get("source", "?"), canvas.width,
                                                           canvas.height, arguments.png))
    return 0


if __name__ == "__main__":
    sys.exit(main())

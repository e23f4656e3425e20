"""Picture of the core clock tree from the geometry written by clock_picture.tcl."""
import argparse
import sys

from heat_picture import Canvas

WIDTH = 1600
MARGIN = 12.0
LEGEND_ROWS = 7
TEXT_SCALE = 2
LINE_HEIGHT = 22

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
MACRO_FILL = (232, 232, 232)
MACRO_EDGE = (110, 110, 110)
SOURCE_COLOR = (120, 120, 120)
BRANCH_COLORS = [(0, 0, 0), (228, 26, 28), (255, 127, 0), (55, 126, 184), (152, 78, 163), (77, 175, 74),
                 (0, 190, 220), (20, 40, 130), (166, 86, 40), (175, 175, 0), (247, 105, 180), (100, 100, 100)]

# 5 by 8 glyphs, one byte a row from the top, bit 4 at the left
GLYPHS = {
    " ": "00 00 00 00 00 00 00 00", "_": "00 00 00 00 00 00 00 1f", ".": "00 00 00 00 00 0c 0c 00",
    ",": "00 00 00 00 0c 04 08 00", ":": "00 0c 0c 00 0c 0c 00 00", "-": "00 00 00 1f 00 00 00 00",
    "/": "01 01 02 04 08 10 10 00", "(": "02 04 08 08 08 04 02 00", ")": "08 04 02 02 02 04 08 00",
    "%": "18 19 02 04 08 13 03 00", "=": "00 00 1f 00 1f 00 00 00", "+": "00 04 04 1f 04 04 00 00",
    "0": "0e 11 13 15 19 11 0e 00", "1": "04 0c 04 04 04 04 0e 00", "2": "0e 11 01 02 04 08 1f 00",
    "3": "1f 02 04 02 01 11 0e 00", "4": "02 06 0a 12 1f 02 02 00", "5": "1f 10 1e 01 01 11 0e 00",
    "6": "06 08 10 1e 11 11 0e 00", "7": "1f 01 02 04 08 08 08 00", "8": "0e 11 11 0e 11 11 0e 00",
    "9": "0e 11 11 0f 01 02 0c 00",
    "A": "0e 11 11 11 1f 11 11 00", "B": "1e 11 11 1e 11 11 1e 00", "C": "0e 11 10 10 10 11 0e 00",
    "D": "1c 12 11 11 11 12 1c 00", "E": "1f 10 10 1e 10 10 1f 00", "F": "1f 10 10 1e 10 10 10 00",
    "G": "0e 11 10 17 11 11 0f 00", "H": "11 11 11 1f 11 11 11 00", "I": "0e 04 04 04 04 04 0e 00",
    "J": "07 02 02 02 02 12 0c 00", "K": "11 12 14 18 14 12 11 00", "L": "10 10 10 10 10 10 1f 00",
    "M": "11 1b 15 15 11 11 11 00", "N": "11 11 19 15 13 11 11 00", "O": "0e 11 11 11 11 11 0e 00",
    "P": "1e 11 11 1e 10 10 10 00", "Q": "0e 11 11 11 15 12 0d 00", "R": "1e 11 11 1e 14 12 11 00",
    "S": "0f 10 10 0e 01 01 1e 00", "T": "1f 04 04 04 04 04 04 00", "U": "11 11 11 11 11 11 0e 00",
    "V": "11 11 11 11 11 0a 04 00", "W": "11 11 11 15 15 15 0a 00", "X": "11 11 0a 04 0a 11 11 00",
    "Y": "11 11 0a 04 04 04 04 00", "Z": "1f 01 02 04 08 10 1f 00",
    "a": "00 00 0e 01 0f 11 0f 00", "b": "10 10 16 19 11 11 1e 00", "c": "00 00 0e 10 10 11 0e 00",
    "d": "01 01 0d 13 11 11 0f 00", "e": "00 00 0e 11 1f 10 0e 00", "f": "06 09 08 1c 08 08 08 00",
    "g": "00 00 0f 11 11 0f 01 0e", "h": "10 10 16 19 11 11 11 00", "i": "04 00 0c 04 04 04 0e 00",
    "j": "02 00 06 02 02 02 12 0c", "k": "10 10 12 14 18 14 12 00", "l": "0c 04 04 04 04 04 0e 00",
    "m": "00 00 1a 15 15 11 11 00", "n": "00 00 16 19 11 11 11 00", "o": "00 00 0e 11 11 11 0e 00",
    "p": "00 00 1e 11 11 1e 10 10", "q": "00 00 0f 11 11 0f 01 01", "r": "00 00 16 19 10 10 10 00",
    "s": "00 00 0f 10 0e 01 1e 00", "t": "08 08 1c 08 08 09 06 00", "u": "00 00 11 11 11 13 0d 00",
    "v": "00 00 11 11 11 0a 04 00", "w": "00 00 11 11 15 15 0a 00", "x": "00 00 11 0a 04 0a 11 00",
    "y": "00 00 11 11 11 0f 01 0e", "z": "00 00 1f 02 04 08 1f 00",
}
UNKNOWN_GLYPH = "1f 11 11 11 11 11 1f 00"


class GeometryError(Exception):
    pass


def numbers(words, count, line_number):
    if len(words) != count:
        raise GeometryError("line %d: %d numbers expected, %d found" % (line_number, count, len(words)))
    try:
        return [float(word) for word in words]
    except ValueError:
        raise GeometryError("line %d: not a number in %s" % (line_number, " ".join(words)))


def read_geometry(path):
    geometry = {"macros": [], "ports": [], "gates": [], "buffers": [], "wires": []}
    with open(path) as lines:
        for line_number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "source":
                geometry["source"] = " ".join(words[1:])
            elif key == "die":
                geometry["die"] = numbers(words[1:], 4, line_number)
            elif key == "macro":
                geometry["macros"].append((words[1], numbers(words[2:], 4, line_number)))
            elif key == "mux":
                geometry["mux"] = (words[1], numbers(words[2:], 2, line_number))
            elif key == "port":
                geometry["ports"].append((words[1], numbers(words[2:], 2, line_number)))
            elif key == "gate":
                geometry["gates"].append((words[1], words[2], numbers(words[3:], 2, line_number)))
            elif key == "buffer":
                geometry["buffers"].append((words[1], numbers(words[2:], 2, line_number)))
            elif key == "wire":
                geometry["wires"].append((words[1], words[2], numbers(words[3:], 4, line_number)))
            else:
                raise GeometryError("line %d: unknown entry %s" % (line_number, key))
    for key in ("die", "mux"):
        if key not in geometry:
            raise GeometryError("no %s line in %s" % (key, path))
    if not any(kind == "leaf" for _, kind, _ in geometry["wires"]):
        raise GeometryError("no clock net to a register pin in %s" % path)
    return geometry


class ClockCanvas(Canvas):
    """Canvas with a legend strip above the die."""

    def __init__(self, die, width, legend_height):
        super().__init__([die[0] - MARGIN, die[1] - MARGIN, die[2] + MARGIN, die[3] + MARGIN], width)
        self.legend_height = legend_height
        self.height += legend_height
        self.pixels = bytearray(b"\xff" * (self.width * self.height * 3))

    def point(self, x, y):
        return self.column(x), self.row(y)

    def plot(self, column, row, color):
        if 0 <= column < self.width and 0 <= row < self.height:
            start = (row * self.width + column) * 3
            self.pixels[start:start + 3] = bytes(color)

    def block(self, column, row, size, color):
        low = -(size // 2)
        for dy in range(low, low + size):
            for dx in range(low, low + size):
                self.plot(column + dx, row + dy, color)

    def line(self, start, end, color, thickness=1):
        x0, y0 = start
        x1, y1 = end
        dx, dy = abs(x1 - x0), -abs(y1 - y0)
        step_x = 1 if x0 < x1 else -1
        step_y = 1 if y0 < y1 else -1
        error = dx + dy
        while True:
            if thickness == 1:
                self.plot(x0, y0, color)
            else:
                self.block(x0, y0, thickness, color)
            if x0 == x1 and y0 == y1:
                return
            double = 2 * error
            if double >= dy:
                error += dy
                x0 += step_x
            if double <= dx:
                error += dx
                y0 += step_y

    def square(self, center, size, color, edge=None):
        self.block(center[0], center[1], size, color)
        if edge:
            half = size // 2
            left, top = center[0] - half, center[1] - half
            right, bottom = left + size - 1, top + size - 1
            for a, b in (((left, top), (right, top)), ((left, bottom), (right, bottom)),
                         ((left, top), (left, bottom)), ((right, top), (right, bottom))):
                self.line(a, b, edge)

    def text(self, column, row, words, color, scale=TEXT_SCALE, background=None):
        if background:
            for dy in range(-2, 8 * scale + 2):
                for dx in range(-2, self.text_width(words, scale) + 1):
                    self.plot(column + dx, row + dy, background)
        for character in words:
            rows = GLYPHS.get(character, UNKNOWN_GLYPH).split()
            for glyph_row, bits in enumerate(rows):
                value = int(bits, 16)
                for glyph_column in range(5):
                    if value & (0x10 >> glyph_column):
                        for dy in range(scale):
                            for dx in range(scale):
                                self.plot(column + glyph_column * scale + dx, row + glyph_row * scale + dy, color)
            column += 6 * scale

    def text_width(self, words, scale=TEXT_SCALE):
        return len(words) * 6 * scale


def lighter(color, share=0.45):
    return tuple(round(part * share + 255 * (1 - share)) for part in color)


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def macro_label(name, room):
    # Names too long for the macro are broken at the hierarchy dots.
    lines = [""]
    for part in name.split("."):
        joined = part if not lines[-1] else lines[-1] + "." + part
        if lines[-1] and len(joined) * 6 * TEXT_SCALE > room:
            lines[-1] += "."
            lines.append(part)
        else:
            lines[-1] = joined
    return lines


def branch_order(geometry):
    root = geometry["mux"][0]
    parents = {name: parent for name, parent, _ in geometry["gates"]}

    def depth(name):
        steps = 0
        while name in parents:
            name = parents[name]
            steps += 1
        return steps

    names = {root} | set(parents)
    return sorted(names, key=lambda name: (depth(name), name))


def draw(geometry, path, width):
    branches = branch_order(geometry)
    colors = {name: BRANCH_COLORS[index % len(BRANCH_COLORS)] for index, name in enumerate(branches)}
    sinks = {name: 0 for name in branches}
    for branch, kind, _ in geometry["wires"]:
        if kind == "leaf":
            sinks[branch] += 1
    entries = len(branches) + 5
    legend_rows = max(LEGEND_ROWS, -(-entries // 3))
    canvas = ClockCanvas(geometry["die"], width, (legend_rows + 2) * LINE_HEIGHT + 24)

    # macros
    for name, box in geometry["macros"]:
        canvas.fill(box, MACRO_FILL)
        canvas.outline(box, MACRO_EDGE, thickness=2)
    canvas.outline(geometry["die"], BLACK, thickness=2)

    # leaf nets, then the tree nets over them
    # A leaf net to an SRAM clock pin is drawn as boldly as the tree, because it is one of
    # a handful of lines and would be lost among the register nets.
    for branch, kind, (x1, y1, x2, y2) in geometry["wires"]:
        if kind == "leaf":
            if any(inside(x2, y2, box) for _, box in geometry["macros"]):
                continue
            canvas.line(canvas.point(x1, y1), canvas.point(x2, y2), lighter(colors[branch]))
    for branch, kind, (x1, y1, x2, y2) in geometry["wires"]:
        if kind == "leaf" and any(inside(x2, y2, box) for _, box in geometry["macros"]):
            canvas.line(canvas.point(x1, y1), canvas.point(x2, y2), colors[branch], thickness=2)
    for branch, kind, (x1, y1, x2, y2) in geometry["wires"]:
        if kind == "tree":
            canvas.line(canvas.point(x1, y1), canvas.point(x2, y2), colors[branch], thickness=2)
    for branch, kind, (x1, y1, x2, y2) in geometry["wires"]:
        if kind == "source":
            canvas.line(canvas.point(x1, y1), canvas.point(x2, y2), SOURCE_COLOR, thickness=3)

    # cells
    for branch, (x, y) in geometry["buffers"]:
        canvas.square(canvas.point(x, y), 5, colors[branch], edge=BLACK)
    for name, _, (x, y) in geometry["gates"]:
        canvas.square(canvas.point(x, y), 11, colors[name], edge=BLACK)
    mux_name, (x, y) = geometry["mux"]
    mux = canvas.point(x, y)
    canvas.square(mux, 15, WHITE, edge=BLACK)
    canvas.square(mux, 7, BLACK)

    # labels
    for name, (x1, y1, x2, y2) in geometry["macros"]:
        left, top = canvas.point(x1, y2)
        right, _ = canvas.point(x2, y2)
        for index, words in enumerate(macro_label(name, right - left - 16)):
            canvas.text(left + 8, top + 8 + index * LINE_HEIGHT, words, MACRO_EDGE)
    for name, (x, y) in geometry["ports"]:
        port = canvas.point(x, y)
        canvas.square(port, 13, SOURCE_COLOR, edge=BLACK)
        canvas.text(port[0] - 14 - canvas.text_width(name), port[1] - 8, name, BLACK, background=WHITE)
    canvas.text(mux[0] - canvas.text_width("mux") // 2, mux[1] + 14, "mux", BLACK, background=WHITE)

    # legend
    leaves = sum(sinks.values())
    buffers = len(geometry["buffers"])
    title = "core clock tree below %s: %d gates, %d buffers, %d sink pins" % (
        mux_name, len(geometry["gates"]), buffers, leaves)
    canvas.text(10, 8, title, BLACK)
    canvas.text(10, 8 + LINE_HEIGHT, geometry.get("source", ""), MACRO_EDGE)
    items = [(mux_name, "mux output to the root gates")]
    items += [(name, "%s (%d sink%s)" % (name, sinks[name], "" if sinks[name] == 1 else "s")) for name in branches[1:]]
    items += [("source", "PHY clock port and source trunk"), ("buffer", "clock buffer"), ("gate", "clock gate"),
              ("mux", "mux output"), ("leaf", "leaf net (lighter shade)")]
    lefts = [10]
    for first in range(0, len(items), legend_rows):
        longest = max(canvas.text_width(words) for _, words in items[first:first + legend_rows])
        lefts.append(lefts[-1] + longest + 70)
    for index, (key, words) in enumerate(items):
        left = lefts[index // legend_rows]
        top = 8 + 2 * LINE_HEIGHT + (index % legend_rows) * LINE_HEIGHT + 8
        middle = top + 7
        if key in colors:
            canvas.line((left, middle), (left + 30, middle), colors[key], thickness=3)
        elif key == "source":
            canvas.square((left + 15, middle), 13, SOURCE_COLOR, edge=BLACK)
        elif key == "buffer":
            canvas.square((left + 15, middle), 5, WHITE, edge=BLACK)
        elif key == "gate":
            canvas.square((left + 15, middle), 11, WHITE, edge=BLACK)
        elif key == "mux":
            canvas.square((left + 15, middle), 15, WHITE, edge=BLACK)
            canvas.square((left + 15, middle), 7, BLACK)
        elif key == "leaf":
            canvas.line((left, middle), (left + 30, middle), lighter(SOURCE_COLOR))
        canvas.text(left + 40, top, words, BLACK)
    canvas.line((0, canvas.legend_height - 1), (canvas.width - 1, canvas.legend_height - 1), MACRO_EDGE)

    canvas.write_png(path)
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("geometry")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=WIDTH)
    arguments = parser.parse_args()
    try:
        geometry = read_geometry(arguments.geometry)
        canvas = draw(geometry, arguments.png, arguments.width)
    except (OSError, GeometryError) as error:
        print("clock-picture: FAIL %s" % error)
        return 1
    print("clock-picture: %d wires of %s, %d by %d px, in %s" % (len(geometry["wires"]), geometry.get("source", "?"),
                                                                canvas.width, canvas.height, arguments.png))
    return 0


if __name__ == "__main__":
    sys.exit(main())

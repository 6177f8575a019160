#!/usr/bin/env python3
"""Draw a level's final DEF with its spare groups and clusters marked, as a PNG."""
import argparse
import re
import struct
import zlib

import numpy as np

# palette index, colour
PALETTE = [
    (255, 255, 255),  # background
    (242, 242, 242),  # rows
    (212, 212, 212),  # standard cells
    (176, 198, 222),  # macros
    (54, 86, 130),    # macro outline
    (0, 0, 0),        # die outline
    (214, 40, 40),    # group cells and box
    (124, 20, 20),    # group label
    (40, 90, 214),    # cluster cells and box
    (20, 46, 124),    # cluster label
]
BACKGROUND, ROWS, CELLS, MACRO, MACRO_EDGE, DIE, GROUP, GROUP_TEXT, CLUSTER, CLUSTER_TEXT = range(len(PALETTE))

# 5 x 9 glyphs, rows 7 and 8 for descenders
GLYPHS = {
    "0": [".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."],
    "1": ["..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "2": [".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"],
    "3": ["#####", "...#.", "..#..", "...#.", "....#", "#...#", ".###."],
    "4": ["...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."],
    "5": ["#####", "#....", "####.", "....#", "....#", "#...#", ".###."],
    "6": ["..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."],
    "7": ["#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."],
    "8": [".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."],
    "9": [".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."],
    "c": [".....", ".....", ".###.", "#....", "#....", "#...#", ".###."],
    "g": [".....", ".....", ".####", "#...#", "#...#", "#...#", ".####", "....#", ".###."],
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 9


def read_lef(paths):
    sizes = {}
    blocks = set()
    sites = {}
    for path in paths:
        macro = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                macro = site = None
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
    return sizes, blocks, sites


def read_def(path):
    rows = []
    components = []
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    corners = re.search(r"^DIEAREA\s+(.*?);", text, re.M).group(1)
    points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", corners)]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), int(count_y),
                     float(step_x) / units, float(step_y) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, rows, components


class Canvas:
    def __init__(self, die, width, margin):
        self.x0, self.y0, self.x1, self.y1 = die
        self.scale = (width - 2 * margin) / (self.x1 - self.x0)
        self.margin = margin
        self.width = width
        self.height = int(round((self.y1 - self.y0) * self.scale)) + 2 * margin
        self.pixels = np.full((self.height, self.width), BACKGROUND, np.uint8)

    def box(self, left, bottom, right, top):
        column0 = self.margin + int(np.floor((left - self.x0) * self.scale))
        column1 = self.margin + int(np.ceil((right - self.x0) * self.scale))
        row0 = self.height - self.margin - int(np.ceil((top - self.y0) * self.scale))
        row1 = self.height - self.margin - int(np.floor((bottom - self.y0) * self.scale))
        return max(column0, 0), max(row0, 0), min(max(column1, column0 + 1), self.width), \
            min(max(row1, row0 + 1), self.height)

    def fill(self, rect, colour):
        column0, row0, column1, row1 = self.box(*rect)
        self.pixels[row0:row1, column0:column1] = colour

    def outline(self, rect, colour, thickness):
        column0, row0, column1, row1 = self.box(*rect)
        self.pixels[row0:min(row0 + thickness, row1), column0:column1] = colour
        self.pixels[max(row1 - thickness, row0):row1, column0:column1] = colour
        self.pixels[row0:row1, column0:min(column0 + thickness, column1)] = colour
        self.pixels[row0:row1, max(column1 - thickness, column0):column1] = colour

    def label_size(self, label, size):
        return len(label) * (GLYPH_WIDTH + 1) * size + size, GLYPH_HEIGHT * size + 2 * size

    def text(self, label, column0, row0, colour, size):
        width, height = self.label_size(label, size)
        self.pixels[row0:row0 + height, column0:column0 + width] = BACKGROUND
        for index, character in enumerate(label):
            for line, pattern in enumerate(GLYPHS[character]):
                for position, mark in enumerate(pattern):
                    if mark == "#":
                        row = row0 + size + line * size
                        column = column0 + size + (index * (GLYPH_WIDTH + 1) + position) * size
                        self.pixels[row:row + size, column:column + size] = colour


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def place_labels(canvas, boxes, size):
    """Puts each label beside its box where it covers the fewest other boxes and labels."""
    taken = [canvas.box(*box) for _, box, _, _ in boxes]
    placed = []
    for label, box, _, text in sorted(boxes, key=lambda entry: (-entry[1][3], entry[1][0])):
        column0, row0, column1, row1 = canvas.box(*box)
        width, height = canvas.label_size(label, size)
        middle_column = (column0 + column1 - width) // 2
        middle_row = (row0 + row1 - height) // 2
        spots = [(middle_column, row0 - height - 1), (middle_column, row1 + 1),
                 (column1 + 1, middle_row), (column0 - width - 1, middle_row),
                 (column1 + 1, row0 - height - 1), (column0 - width - 1, row0 - height - 1),
                 (column1 + 1, row1 + 1), (column0 - width - 1, row1 + 1)]
        best = None
        for column, row in spots:
            column = min(max(column, 0), canvas.width - width)
            row = min(max(row, 0), canvas.height - height)
            rect = (column, row, column + width, row + height)
            cost = sum(overlap(rect, other) for other in taken) + 4 * sum(overlap(rect, other) for other in placed)
            if best is None or cost < best[0]:
                best = (cost, rect)
            if cost == 0:
                break
        placed.append(best[1])
        canvas.text(label, best[1][0], best[1][1], text, size)


def footprint(component, sizes):
    _, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def write_png(path, pixels):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    height, width = pixels.shape
    raw = np.hstack([np.zeros((height, 1), np.uint8), pixels]).tobytes()
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", bytes(value for colour in PALETTE for value in colour)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", help="spares_plan.tsv of the layout, whose groups and clusters must all be drawn")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--margin", type=float, default=1.0, help="space around a group's cells in the box, um")
    args = parser.parse_args()

    sizes, blocks, sites = read_lef(args.lef)
    die, rows, components = read_def(args.def_file)
    missing = sorted({component[1] for component in components} - set(sizes))
    if missing:
        raise SystemExit(f"{args.def_file}: no LEF size for {', '.join(missing[:5])}")
    canvas = Canvas(die, args.width, 12)

    for site, x, y, count_x, count_y, step_x, step_y in rows:
        site_width, site_height = sites[site]
        right = x + max(count_x - 1, 0) * step_x + site_width
        top = y + max(count_y - 1, 0) * step_y + site_height
        canvas.fill((x, y, right, top), ROWS)

    spares = {}
    macros = []
    for component in components:
        name, master = component[0], component[1]
        found = re.match(r"spare_([gc])(\d+)_", name)
        if found:
            spares.setdefault(found.group(1) + found.group(2), []).append(footprint(component, sizes))
        elif master in blocks:
            macros.append(footprint(component, sizes))
        elif not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            canvas.fill(footprint(component, sizes), CELLS)
    for rect in macros:
        canvas.fill(rect, MACRO)
        canvas.outline(rect, MACRO_EDGE, 2)
    if not spares:
        raise SystemExit(f"{args.def_file}: no spare cells")
    if args.plan:
        with open(args.plan) as plan:
            planned = {line.split("\t")[0].removeprefix("spare_") for line in list(plan)[1:] if line.strip()}
        if planned != set(spares):
            raise SystemExit(f"{args.def_file}: the plan and the layout differ, planned only "
                             f"{sorted(planned - set(spares))}, placed only {sorted(set(spares) - planned)}")

    # cells first, then boxes, then labels, so that no box covers a label
    boxes = []
    for label, rects in sorted(spares.items()):
        colour, text = (GROUP, GROUP_TEXT) if label.startswith("g") else (CLUSTER, CLUSTER_TEXT)
        for rect in rects:
            canvas.fill(rect, colour)
        box = (min(r[0] for r in rects) - args.margin, min(r[1] for r in rects) - args.margin,
               max(r[2] for r in rects) + args.margin, max(r[3] for r in rects) + args.margin)
        boxes.append((label, box, colour, text))
        canvas.outline(box, colour, 2)
    place_labels(canvas, boxes, 2)
    canvas.outline(die, DIE, 2)

    write_png(args.png, canvas.pixels)
    groups = sum(1 for label in spares if label.startswith("g"))
    print(f"{args.png}: {canvas.width} x {canvas.height} px, {groups} groups and {len(spares) - groups} clusters")


if __name__ == "__main__":
    main()

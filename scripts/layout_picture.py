import argparse
import re
import struct
import sys
import zlib

import numpy
import pya

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["top", "tile"])
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--note", action="append", default=[])
args = parser.parse_args()

FONT = pya.TextGenerator.default_generator()
CAP_HEIGHT = FONT.text("A", 0.001).bbox().height() * 0.001

# STYLES
# Colour, opacity of the fill, colour and width (um) of the outline.
DIE = ("#ffffff", 0.0, "#000000", 0.6)
BAND = ("#f3f3f3", 1.0, None, 0)
STRIP = ("#f7e39a", 1.0, None, 0)
CHANNEL = ("#9fd89f", 1.0, None, 0)
CENTRE = ("#d9dfe8", 1.0, None, 0)
TILE_CHANNEL = ("#d0d0d0", 1.0, None, 0)
TILE = ("#a9c6ea", 1.0, "#1f3f7a", 0.8)
RAM = ("#f0a050", 1.0, "#7a4000", 0.5)
REGFILE = ("#e8c840", 1.0, "#6a5400", 0.5)
MEMORY_STYLES = {"fakeram_256x128": RAM, "fakeregfile_64x64": REGFILE}
PORT = ("#c0008c", 1.0, None, 0)
M7 = ("#1a8a1a", 0.55, None, 0)
M8 = ("#2a5ad0", 0.16, None, 0)
M9 = ("#d02a2a", 0.16, None, 0)
# ASAP7 stream layers: M1 is 19, M2 to M9 are 20 to 90, pins datatype 251, labels 2
ROUTING = [(19, "M1", "#707070"), (20, "M2", "#3050ff"), (30, "M3", "#30a030"),
           (40, "M4", "#d09000"), (50, "M5", "#20b0d0"), (60, "M6", "#b030b0")]
SUPPLY = ("#7a1a7a", 0.6, None, 0)
SPARE = ("#ff2020", 0.35, "#c00000", 0.5)
INK = "#000000"


def rgb(color):
    return numpy.array([int(color[i:i + 2], 16) / 255.0 for i in (1, 3, 5)])


# A raster of one area, painted region by region with each pixel's coverage
class Picture:
    def __init__(self, dbu, area, width):
        self.dbu = dbu
        self.pixel = max(1, round(area.width() / width / dbu))
        self.origin = pya.Point(round(area.left / dbu), round(area.bottom / dbu))
        self.width = width
        self.height = int(round(area.height() / dbu / self.pixel))
        self.image = numpy.ones((self.height, self.width, 3))

    def um(self, value):
        return int(round(value / self.dbu))

    def region(self, box):
        return pya.Region(box.to_itype(self.dbu))

    def paint(self, region, color, opacity):
        if region.is_empty() or opacity <= 0:
            return
        # Only the window of pixels that the region touches
        box = region.bbox()
        left = max(0, (box.left - self.origin.x) // self.pixel)
        bottom = max(0, (box.bottom - self.origin.y) // self.pixel)
        right = min(self.width, -(-(box.right - self.origin.x) // self.pixel))
        top = min(self.height, -(-(box.top - self.origin.y) // self.pixel))
        if right <= left or top <= bottom:
            return
        corner = self.origin + pya.Vector(left * self.pixel, bottom * self.pixel)
        step = pya.Vector(self.pixel, self.pixel)
        raster = region.rasterize(corner, step, right - left, top - bottom)
        coverage = numpy.clip(numpy.array(raster) / float(self.pixel) ** 2, 0.0, 1.0)
        # Raster rows run upwards, image rows downwards
        alpha = (opacity * coverage)[::-1, :, None]
        rows = slice(self.height - top, self.height - bottom)
        window = self.image[rows, left:right]
        self.image[rows, left:right] = window * (1.0 - alpha) + rgb(color) * alpha

    def draw(self, region, style):
        fill, opacity, frame, frame_width = style
        merged = region.merged()
        self.paint(merged, fill, opacity)
        if frame:
            self.paint(merged - merged.sized(-self.um(frame_width)), frame, 1.0)

    def glyphs(self, string, height):
        return FONT.text(string, self.dbu, height / CAP_HEIGHT)

    def text_length(self, string, height):
        return self.glyphs(string, height).bbox().width() * self.dbu

    def text(self, string, x, y, height, angle=0, align="centre", halo=True):
        glyphs = self.glyphs(string, height)
        box = glyphs.bbox()
        anchor_x = {"left": box.left, "centre": box.center().x, "right": box.right}[align]
        shift = pya.ICplxTrans(1, 0, False, -anchor_x, -box.center().y)
        place = pya.ICplxTrans(1, angle, False, self.um(x), self.um(y))
        glyphs = glyphs.transformed(place * shift)
        if halo:
            self.paint(glyphs.sized(self.um(0.18 * height)), "#ffffff", 0.85)
        self.paint(glyphs.sized(self.um(0.02 * height)), INK, 1.0)

    def save(self, path, comment):
        # An indexed PNG of the 256 most frequent colours, every other colour taken to its
        # nearest one, which only touches the antialiased edges.
        pixels = numpy.clip(numpy.round(self.image * 255.0), 0, 255).astype(numpy.int32)
        colors, inverse, counts = numpy.unique(pixels.reshape(-1, 3), axis=0,
                                               return_inverse=True, return_counts=True)
        palette = colors[numpy.argsort(-counts, kind="stable")[:256]]
        distance = ((colors[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        index = distance.argmin(axis=1)[inverse.reshape(-1)].astype(numpy.uint8)
        rows = index.reshape(self.height, self.width)
        filtered = numpy.hstack([numpy.zeros((self.height, 1), numpy.uint8), rows])

        def chunk(kind, body):
            crc = zlib.crc32(kind + body) & 0xFFFFFFFF
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", crc)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", header))
            stream.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
            stream.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
            stream.write(chunk(b"IDAT", zlib.compress(filtered.tobytes(), 9)))
            stream.write(chunk(b"IEND", b""))


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = pya.DBox(0, 0, float(words[1]), float(words[3]))
    return sizes


def is_via(cell):
    return cell.name.upper().startswith("VIA")


def short_name(name):
    # u_banks.u_bank0.u_word2.u_macro gives BANK0 WORD2
    parts = [part[2:] if part.startswith("u_") else part for part in name.split(".")]
    numbered = [part for part in parts if re.search(r"[0-9]", part)]
    return " ".join(numbered or parts).upper()


# Pin names and positions from the metals' label layers
def pin_labels(layout, cell, metals):
    pins = []
    for number in metals:
        index = layout.find_layer(number, 2)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text() and shape.text_string not in ("VDD", "VSS"):
                pins.append((shape.text_string, shape.dtext.trans.disp))
    return pins


# Runs of pins of one group along one edge
def port_groups(pins, die, groups):
    found = []
    for name, position in pins:
        distances = {"west": position.x - die.left, "east": die.right - position.x,
                     "south": position.y - die.bottom, "north": die.top - position.y}
        edge = min(distances, key=distances.get)
        along = position.y if edge in ("west", "east") else position.x
        label = next((label for label, pattern in groups if re.match(pattern, name)), None)
        if label is None:
            fail(f"pin {name} is in no port group")
        found.append((edge, along, label))
    runs = []
    for edge, along, label in sorted(found):
        if runs and runs[-1][1] == edge and runs[-1][0] == label:
            runs[-1][3] = along
        else:
            runs.append([label, edge, along, along])
    return runs


# Pin ticks, a bracket a run and its label
def draw_ports(picture, pins, die, groups, height):
    ticks = pya.Region()
    half = 0.4 * picture.pixel * picture.dbu
    for name, position in pins:
        x = position.x
        y = position.y
        if x - die.left < 1.0:
            tick = pya.DBox(die.left - 1.5, y - half, die.left, y + half)
        elif die.right - x < 1.0:
            tick = pya.DBox(die.right, y - half, die.right + 1.5, y + half)
        elif y - die.bottom < 1.0:
            tick = pya.DBox(x - half, die.bottom - 1.5, x + half, die.bottom)
        else:
            tick = pya.DBox(x - half, die.top, x + half, die.top + 1.5)
        ticks.insert(tick.to_itype(picture.dbu))
    picture.draw(ticks, PORT)
    gap = 2.2
    # A label that would overlap the one before it on its edge moves one line further out.
    placed = {}
    for label, edge, low, high in port_groups(pins, die, groups):
        low -= 0.3
        high += 0.3
        middle = 0.5 * (low + high)
        half = 0.5 * picture.text_length(label, height) + height
        line = 0
        while any(middle - half < end and start < middle + half
                  for start, end, other in placed.get(edge, []) if other == line):
            line += 1
        placed.setdefault(edge, []).append((middle - half, middle + half, line))
        offset = gap + 0.6 + (0.6 + 1.6 * line) * height
        if edge == "west":
            bracket = pya.DBox(die.left - gap - 0.4, low, die.left - gap, high)
            picture.text(label, die.left - offset, middle, height, angle=90)
        elif edge == "east":
            bracket = pya.DBox(die.right + gap, low, die.right + gap + 0.4, high)
            picture.text(label, die.right + offset, middle, height, angle=270)
        elif edge == "north":
            bracket = pya.DBox(low, die.top + gap, high, die.top + gap + 0.4)
            picture.text(label, middle, die.top + offset, height)
        else:
            bracket = pya.DBox(low, die.bottom - gap - 0.4, high, die.bottom - gap)
            picture.text(label, middle, die.bottom - offset, height)
        picture.draw(picture.region(bracket), (INK, 1.0, None, 0))


# One swatch and its text a line, downwards
def legend(picture, entries, x, y, height):
    for text, style, swatch in entries:
        if text.startswith("#"):
            picture.text(text[1:], x, y, height * 1.15, align="left", halo=False)
            y -= 2.2 * height
            continue
        box = pya.DBox(x, y - 1.1 * height, x + 3.2 * height, y + 1.1 * height)
        if swatch == "horizontal":
            shape = pya.Region()
            for step in range(3):
                bar = pya.DBox(box.left, box.bottom + (0.15 + 0.3 * step) * box.height(),
                               box.right, box.bottom + (0.3 + 0.3 * step) * box.height())
                shape += picture.region(bar)
        elif swatch == "vertical":
            shape = pya.Region()
            for step in range(3):
                bar = pya.DBox(box.left + (0.15 + 0.3 * step) * box.width(), box.bottom,
                               box.left + (0.3 + 0.3 * step) * box.width(), box.top)
                shape += picture.region(bar)
        else:
            shape = picture.region(box)
        fill, opacity, frame, frame_width = style
        if swatch in ("horizontal", "vertical"):
            style = (fill, max(opacity, 0.6), frame, frame_width)
        picture.draw(shape, style)
        picture.text(text, box.right + 0.8 * height, y, height, align="left", halo=False)
        y -= 2.8 * height
    return y


# The spare pool's groups of a level's own cells, found by name (spare_gNN_FUNCk), each as the box
# around its cells; an empty list where the layout holds no pool.
def spare_groups(top):
    groups = {}
    for inst in top.each_inst():
        match = re.match(r"spare_g(\d+)_", inst.property(1) or "")
        if match:
            box = inst.dbbox()
            groups[match.group(1)] = groups[match.group(1)] + box if match.group(1) in groups else box
    return [groups[key] for key in sorted(groups)]


def draw_spares(picture, groups, margin):
    marks = pya.Region()
    for box in groups:
        marks.insert(box.enlarged(margin, margin).to_itype(picture.dbu))
    picture.draw(marks, SPARE)


# TOP
TOP_PORTS = [("JOB LINK", r"job_"), ("RESULT LINK", r"res_"), ("FILL PORT", r"fill_"),
             ("SCAN", r"scan_|test_mode"), ("CLOCKS", r"(clk|rst_n|hclk|hresetn)$"),
             ("AHB-LITE", r"h")]


def top_picture():
    sizes = read_sizes(args.lef)
    source = pya.Layout()
    source.read(args.gds)
    top = source.top_cell()
    die = top.dbbox()

    # MACROS AND TILES
    # The memories are empty cells in the merged GDS, so their outlines come from the LEF.
    tiles = []
    memories = []
    for inst in top.each_inst():
        cell = inst.cell
        if "_ASAP7_" in cell.name or is_via(cell):
            continue
        name = inst.property(1) or cell.name
        if cell.name in sizes:
            memories.append((name, cell.name, inst.dcplx_trans * sizes[cell.name]))
        elif cell.child_cells() > 0:
            tiles.append((name, inst))
    if not memories or not tiles:
        fail(f"{args.gds}: {len(memories)} memories and {len(tiles)} tiles found")

    # BAND REGIONS
    # The band lies between the tile rows. The strips are the band above and below the
    # memories, the channels the gaps between the memories' columns.
    tile_boxes = [inst.dbbox() for name, inst in tiles]
    south = [box for box in tile_boxes if box.center().y < die.center().y]
    north = [box for box in tile_boxes if box.center().y >= die.center().y]
    band = pya.DBox(die.left, max(box.top for box in south), die.right,
                    min(box.bottom for box in north))
    memory_low = min(box.bottom for name, master, box in memories)
    memory_high = max(box.top for name, master, box in memories)
    columns = []
    for left, right in sorted((box.left, box.right) for name, master, box in memories):
        if columns and left <= columns[-1][1] + 1.0:
            columns[-1][1] = max(columns[-1][1], right)
        else:
            columns.append([left, right])
    gaps = [(columns[i][1], columns[i + 1][0]) for i in range(len(columns) - 1)]
    centre = max(gaps, key=lambda gap: gap[1] - gap[0])
    ends = [(band.left, columns[0][0]), (columns[-1][1], band.right)]

    width = args.width
    legend_width = 92.0
    area = pya.DBox(die.left - 12.0, die.bottom - 8.0, die.right + 12.0 + legend_width,
                    die.top + 14.0)
    picture = Picture(source.dbu, area, width)

    picture.draw(picture.region(die), ("#ffffff", 1.0, None, 0))
    picture.draw(picture.region(band), BAND)
    for low, high in ((band.bottom, memory_low), (memory_high, band.top)):
        picture.draw(picture.region(pya.DBox(band.left, low, band.right, high)), STRIP)
    for gap in gaps:
        style = CENTRE if gap == centre else CHANNEL
        picture.draw(picture.region(pya.DBox(gap[0], memory_low, gap[1], memory_high)), style)
    for left, right in ends:
        if right - left > 1.0:
            box = pya.DBox(left, memory_low, right, memory_high)
            picture.draw(picture.region(box), CENTRE)
    for row in (south, north):
        row = sorted(row, key=lambda box: box.left)
        for west, east in zip(row, row[1:]):
            box = pya.DBox(west.right, west.bottom, east.left, west.top)
            picture.draw(picture.region(box), TILE_CHANNEL)

    tile_shapes = pya.Region()
    ports = pya.Region()
    for name, inst in tiles:
        tile_shapes.insert(inst.dbbox().to_itype(source.dbu))
        pins = pya.Region(inst.cell.begin_shapes_rec(source.layer(50, 251)))
        ports += pins.sized(picture.um(0.4)).merged().transformed(inst.cplx_trans)
    picture.draw(tile_shapes, TILE)
    picture.draw(ports, PORT)
    masters = sorted(set(master for name, master, box in memories))
    for master in masters:
        outlines = pya.Region()
        for name, other, box in memories:
            if other == master:
                outlines.insert(box.to_itype(source.dbu))
        picture.draw(outlines, MEMORY_STYLES.get(master, RAM))

    # POWER
    # Straps only: the top's own signal wires on M7 are 0.032 um wide.
    for number, style in ((70, M7), (80, M8), (90, M9)):
        straps = pya.Region()
        for shape in top.shapes(source.layer(number, 0)).each():
            if shape.dbbox().width() >= 0.4 and shape.dbbox().height() >= 0.4:
                straps.insert(shape.polygon)
        picture.draw(straps, style)

    spares = spare_groups(top)
    draw_spares(picture, spares, 3.0)

    # LABELS
    for name, inst in tiles:
        box = inst.dbbox()
        picture.text(short_name(name), box.center().x, box.center().y, 7.0)
        picture.text(inst.cell.name.upper(), box.center().x, box.center().y - 9.0, 4.0)
    for name, master, box in memories:
        height = min(4.0, 0.42 * box.width())
        picture.text(short_name(name), box.center().x, box.center().y, height, angle=90)
    middle = 0.5 * (centre[0] + centre[1])
    picture.text("CENTRE", middle, 0.5 * (memory_low + memory_high), 3.6)
    picture.text("BUS STRIP", middle, 0.5 * (band.bottom + memory_low), 4.0)
    picture.text("BUS STRIP", middle, 0.5 * (memory_high + band.top), 4.0)
    if ends[1][1] - ends[1][0] > 1.0:
        picture.text("FILL", 0.5 * sum(ends[1]), 0.5 * (memory_low + memory_high), 3.6,
                     angle=90)
    picture.draw(picture.region(die), DIE)
    draw_ports(picture, pin_labels(source, top, (50, 60, 70)), die, TOP_PORTS, 3.3)

    # LEGEND
    entries = [(f"#{top.name.upper()}, ROUTED", None, None),
               (f"{len(tiles)} {tiles[0][1].cell.name.upper()}", TILE, "box")]
    for master in masters:
        count = sum(1 for name, other, box in memories if other == master)
        entries.append((f"{count} {master.upper()}", MEMORY_STYLES.get(master, RAM), "box"))
    entries += [("BUS STRIP", STRIP, "box"), ("LOGIC CHANNEL", CHANNEL, "box"),
                ("CENTRE, FILL", CENTRE, "box"), ("TILE CHANNEL", TILE_CHANNEL, "box"),
                ("PORTS", PORT, "box"), ("M7 STRAPS", M7, "vertical"),
                ("M8 STRAPS", M8, "horizontal"), ("M9 STRAPS", M9, "vertical")]
    if spares:
        entries.append((f"{len(spares)} SPARE GROUPS", SPARE, "box"))
    y = legend(picture, entries, die.right + 18.0, die.top - 4.0, 3.3)
    notes = [f"{die.width():.1f} X {die.height():.1f} UM", "M1 TO M6 NOT DRAWN"] + args.note
    for note in notes:
        picture.text(note.upper(), die.right + 18.0, y, 2.9, align="left", halo=False)
        y -= 5.8
    picture.save(args.out, f"drawn by scripts/layout_picture.py from {args.gds.split('/')[-1]}")


# TILE
TILE_PORTS = [("BEATS", r"beat_"), ("RESULTS", r"result_"),
              ("CLOCK, SCAN", r"clk$|rst_n$|scan_|test_mode|node_done")]
# Registers keep their unit's name through synthesis, so they show where each unit sits.
TILE_UNITS = [("INPUT BUFFERS", r"u_input\.", "#2f6fd0"),
              ("FRONT END", r"u_front_end\.", "#2f9a4a"),
              ("SUBDIVISION CONTEXTS", r"u_subdivide\.g_context", "#e07b2a"),
              ("SUBDIVISION LOOP", r"u_subdivide\.", "#8e44ad"),
              ("RESULT", r"u_result\.", "#d0304a")]
CELL = ("#c9d3df", 1.0, None, 0)
CELL_FILL = ("#eeeeee", 1.0, None, 0)


def tile_picture():
    source = pya.Layout()
    source.read(args.gds)
    top = source.top_cell()
    die = top.dbbox()

    width = args.width
    legend_width = 46.0
    area = pya.DBox(die.left - 5.0, die.bottom - 15.0, die.right + 5.0 + legend_width,
                    die.top + 5.0)
    picture = Picture(source.dbu, area, width)
    picture.draw(picture.region(die), ("#ffffff", 1.0, None, 0))

    # CELLS
    fill = pya.Region()
    logic = pya.Region()
    units = {label: pya.Region() for label, pattern, color in TILE_UNITS}
    for inst in top.each_inst():
        cell = inst.cell
        if is_via(cell) or "_ASAP7_" not in cell.name:
            continue
        if re.match(r"(FILLER|DECAP|TAPCELL)", cell.name):
            fill.insert(inst.bbox())
            continue
        logic.insert(inst.bbox())
        name = inst.property(1) or ""
        label = next((label for label, pattern, color in TILE_UNITS if re.match(pattern, name)),
                     None)
        if label:
            units[label].insert(inst.bbox())
    picture.draw(fill, CELL_FILL)
    picture.draw(logic, CELL)
    for label, pattern, color in TILE_UNITS:
        picture.draw(units[label], (color, 1.0, None, 0))

    # ROUTING
    # The wires of the tile's own cell, each layer faint so that the cells stay readable.
    for number, layer, color in ROUTING:
        wires = pya.Region(top.shapes(source.layer(number, 0)))
        picture.paint(wires, color, 0.25)
    supply = pya.Region(top.begin_shapes_rec(source.layer(60, 251)))
    picture.draw(supply, SUPPLY)
    spares = spare_groups(top)
    draw_spares(picture, spares, 1.2)
    picture.draw(picture.region(die), DIE)
    draw_ports(picture, pin_labels(source, top, (50,)), die, TILE_PORTS, 2.3)

    # LABELS
    # Each unit's name where its registers are densest, moved down past the names before it
    height = 2.2
    taken = []
    for label, pattern, color in TILE_UNITS:
        region = units[label]
        if region.is_empty():
            fail(f"no register of {label.lower()} found")
        bins = {}
        for polygon in region.each():
            centre = polygon.bbox().center() * source.dbu
            key = (int(centre.x // 16.0), int(centre.y // 16.0))
            bins.setdefault(key, []).append(centre)
        column, row = max(sorted(bins), key=lambda key: len(bins[key]))
        densest = [point for key, points in bins.items() for point in points
                   if abs(key[0] - column) <= 1 and abs(key[1] - row) <= 1]
        x = sum(point.x for point in densest) / len(densest)
        y = sum(point.y for point in densest) / len(densest)
        half = 0.5 * picture.text_length(label, height)
        x = min(max(x, die.left + half + 1.0), die.right - half - 1.0)
        while any(abs(y - other_y) < 1.8 * height and abs(x - other_x) < half + other_half
                  for other_x, other_y, other_half in taken):
            y -= 1.8 * height
        taken.append((x, y, half))
        picture.text(label, x, y, height)

    entries = [(f"#{top.name.upper()}, ROUTED", None, None)]
    for label, pattern, color in TILE_UNITS:
        entries.append((f"{label}", (color, 1.0, None, 0), "box"))
    entries += [("OTHER CELLS", CELL, "box"), ("FILL, DECAP, TAP", CELL_FILL, "box"),
                ("PORTS (M5)", PORT, "box"), ("SUPPLY PINS (M6)", SUPPLY, "box")]
    if spares:
        entries.append((f"{len(spares)} SPARE GROUPS", SPARE, "box"))
    for number, layer, color in ROUTING:
        entries.append((f"{layer} WIRES", (color, 0.5, None, 0), "box"))
    y = legend(picture, entries, die.right + 9.0, die.top - 2.0, 1.5)
    notes = [f"{die.width():.2f} X {die.height():.2f} UM", "REGISTERS COLOURED BY UNIT"] + args.note
    for note in notes:
        picture.text(note.upper(), die.right + 9.0, y, 1.35, align="left", halo=False)
        y -= 2.9
    picture.save(args.out, f"drawn by scripts/layout_picture.py from {args.gds.split('/')[-1]}")


if args.level == "top":
    top_picture()
else:
    tile_picture()

# Pixel canvas with KLayout's fixed font, written as a palette PNG
import struct
import zlib

import pya


class Canvas:
    def __init__(self, width, height, background=0xffffff):
        self.width = width
        self.height = height
        self.palette = [background]
        self.rows = [bytearray(width) for _ in range(height)]
        self.glyphs = {}

    def index(self, colour):
        if colour not in self.palette:
            if len(self.palette) == 256:
                raise ValueError("more than 256 colours in one picture")
            self.palette.append(colour)
        return self.palette.index(colour)

    def box(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        y0, y1 = max(0, int(y0)), min(self.height, int(y1))
        if x1 <= x0 or y1 <= y0:
            return
        run = bytes([self.index(colour)]) * (x1 - x0)
        for y in range(y0, y1):
            self.rows[y][x0:x1] = run

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.box(x0, y0, x1, y0 + width, colour)
        self.box(x0, y1 - width, x1, y1, colour)
        self.box(x0, y0, x0 + width, y1, colour)
        self.box(x1 - width, y0, x1, y1, colour)

    def text(self, x, y, string, colour=0x000000, scale=2):
        """Draws string with its top left corner at x, y; returns its width."""
        dots, width = self.glyph(string)
        for dot_x, dot_y in dots:
            self.box(x + dot_x * scale, y + dot_y * scale,
                     x + (dot_x + 1) * scale, y + (dot_y + 1) * scale, colour)
        return width * scale

    def text_width(self, string, scale=2):
        return self.glyph(string)[1] * scale

    def glyph(self, string):
        if string not in self.glyphs:
            self.glyphs[string] = render_text(string)
        return self.glyphs[string]

    def write_png(self, path):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        palette = b"".join(struct.pack(">BBB", c >> 16 & 255, c >> 8 & 255, c & 255) for c in self.palette)
        pixels = zlib.compress(b"".join(b"\x00" + bytes(row) for row in self.rows), 9)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                         + chunk(b"IDAT", pixels) + chunk(b"IEND", b""))


# Text through a layout view
# The view draws text only in a cell with some area, so a white box is put
# behind it. Font 0 is the view's fixed bitmap font (9 px capitals, 13 px
# with descenders); the dots are returned from the top of that line.
TEXT_ORIGIN_X = 2
TEXT_ORIGIN_Y = 30


def render_text(string):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("text")
    width = 8 * len(string) + 8
    layer = layout.layer(1, 0)
    cell.shapes(layer).insert(pya.Text(string, 0, 0))
    cell.shapes(layer).insert(pya.Box(-TEXT_ORIGIN_X * 1000, -9000, (width - TEXT_ORIGIN_X) * 1000, 29000))
    view = pya.LayoutView()
    view.cellview(view.create_layout(True)).layout().assign(layout)
    view.cellview(0).cell_name = "text"
    view.add_missing_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    properties = view.begin_layers().current()
    properties.fill_color = 0xffffff
    properties.frame_color = 0xffffff
    properties.dither_pattern = 1
    view.set_layer_properties(view.begin_layers(), properties)
    view.max_hier()
    height = 40
    target = pya.DBox(-TEXT_ORIGIN_X, TEXT_ORIGIN_Y - height, width - TEXT_ORIGIN_X, TEXT_ORIGIN_Y)
    buffer = view.get_pixels_with_options(width, height, 0, 1, 0, target)
    dots = []
    for y in range(height):
        for x in range(width):
            if buffer.pixel(x, y) & 0xffffff != 0xffffff:
                dots.append((x - TEXT_ORIGIN_X, y - (TEXT_ORIGIN_Y - 17)))
    right = max((x for x, _ in dots), default=0) + 1
    return dots, right

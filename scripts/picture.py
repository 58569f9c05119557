"""Draws boxes, outlines and labels in layout coordinates (um) and saves them as a PNG through KLayout."""

import klayout.db as kdb
import klayout.lay as klay

SOLID = 0
HOLLOW = 1
# the width of a character in the stroke font, in units of its height
WIDTH = 1.0
LEFT, CENTRE, RIGHT = kdb.HAlign.HAlignLeft, kdb.HAlign.HAlignCenter, kdb.HAlign.HAlignRight


class Picture:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.extent = kdb.DBox()

    def layer(self, colour, fill=SOLID, width=1):
        """A new layer, drawn after every earlier one."""
        number = len(self.styles) + 1
        self.styles.append((number, colour, fill, width))
        return self.top.shapes(self.layout.layer(number, 0))

    def boxes(self, boxes, colour, fill=SOLID, width=1):
        shapes = self.layer(colour, fill, width)
        for x0, y0, x1, y1 in boxes:
            shapes.insert(kdb.DBox(x0, y0, x1, y1))
            self.extent += kdb.DBox(x0, y0, x1, y1)

    def text(self, string, x, y, size, align=LEFT, colour=0x000000, vertical=False):
        shapes = self.layer(colour, HOLLOW)
        rotation = kdb.DTrans.R90 if vertical else kdb.DTrans.R0
        trans = kdb.DTrans(rotation, kdb.DVector(x, y))
        label = kdb.DText(string, trans, size, -1)
        label.halign = align
        label.valign = kdb.VAlign.VAlignCenter
        shapes.insert(label)

    def legend(self, entries, x, y, size, width):
        """Swatches with their names, left to right from (x, y) and down a line when a row is full."""
        left = x
        top = y
        for name, colour in entries:
            step = (len(name) * WIDTH + 4.0) * size
            if left > x and left + step > x + width:
                left = x
                top -= 1.6 * size
            self.boxes([(left, top - 0.9 * size, left + 1.6 * size, top)], colour)
            self.text(name, left + 2.1 * size, top - 0.45 * size, size)
            self.extent += kdb.DBox(left, top - 1.2 * size, left + step - 2.0 * size, top)
            left += step

    def save(self, png, width, margin=2.0):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        # font 2 is the plain stroke font, which scales and turns with the text
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.clear_layers()
        view.max_hier()
        for number, colour, fill, width_px in self.styles:
            node = klay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = fill
            node.width = width_px
            view.insert_layer(view.end_layers(), node)
        frame = self.extent.enlarged(margin, margin)
        height = round(width * frame.height() / frame.width())
        view.zoom_box(frame)
        view.save_image(str(png), width, height)
        return width, height


def heat(value):
    """White through yellow, orange and red for 0 to 1, and dark purple above 1."""
    stops = [(0.0, (255, 255, 255)), (0.3, (255, 230, 90)), (0.6, (250, 140, 0)), (0.9, (200, 20, 20)),
             (1.0, (120, 0, 0))]
    if value > 1.0:
        return 0x400040
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            share = (max(value, low) - low) / (high - low)
            red, green, blue = (round(a + (b - a) * share) for a, b in zip(first, second))
            return red << 16 | green << 8 | blue
    return 0x780000


def outline(picture, records, size, shift=0.0):
    """The die, and each macro outlined with its instance name, moved up by shift."""
    for fields in records:
        if fields[0] == "DIE":
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            picture.boxes([(x0, y0 + shift, x1, y1 + shift)], 0x000000, HOLLOW, 1)
    for fields in records:
        if fields[0] == "INST" and fields[3] == "macro":
            x0, y0, x1, y1 = (float(value) for value in fields[6:10])
            y0 += shift
            y1 += shift
            picture.boxes([(x0, y0, x1, y1)], 0x000000, HOLLOW, 2)
            name = fields[1].split(".")[0]
            vertical = y1 - y0 > x1 - x0
            fitted = min(size, 0.9 * max(x1 - x0, y1 - y0) / (len(name) * WIDTH), 0.8 * min(x1 - x0, y1 - y0))
            if fitted >= 0.7 * size:
                picture.text(name, (x0 + x1) / 2, (y0 + y1) / 2, fitted, CENTRE, vertical=vertical)
            else:
                picture.text(name, (x0 + x1) / 2, y1 + 0.9 * size, size, CENTRE)

# Global-route congestion heat map of the spine, from flow/congestion_map.tcl's text
#   klayout -zz -r flow/congestion_picture.py -rd data=M.txt -rd out=P.png -rd title=T -rd spine="y0 y1"
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_raster import Canvas

direction = {}
layers = []
cells = {}
for line in open(data):
    words = line.split()
    if words[0] == "columns":
        columns = [float(value) for value in words[1:]]
    elif words[0] == "rows":
        rows = [float(value) for value in words[1:]]
    elif words[0] == "die":
        die = [float(value) for value in words[1:3]]
    elif words[0] == "layer":
        layers.append(words[1])
        direction[words[1]] = words[2]
    elif words[0] in direction:
        cells[words[0], int(words[1])] = [tuple(int(value) for value in cell.split(",")) for cell in words[2:]]
spine_y0, spine_y1 = (float(value) for value in spine.split())


# Tracks free for signals
# The router's usage less the guides' is what it held back in the gcell,
# so the capacity left to the nets is the track count less that.
def usage_and_free(layer, row, column):
    capacity, router_usage, guide_usage = cells[layer, row][column]
    return guide_usage, capacity - max(router_usage - guide_usage, 0)


bins = [
    (0.0, 0xffffff, "0"),
    (0.25, 0xc6dbef, "up to 25%"),
    (0.5, 0x6baed6, "25 to 50%"),
    (0.7, 0xfee391, "50 to 70%"),
    (0.85, 0xfe9929, "70 to 85%"),
    (0.999, 0xd94801, "85 to 100%"),
    (1.0, 0x99000d, "full"),
]
overflow_colour = 0xff00ff
blocked_colour = 0xbdbdbd
ink = 0x000000


def colour(usage, free):
    if free <= 0:
        return blocked_colour if usage == 0 else overflow_colour
    ratio = usage / free
    for limit, shade, _ in bins:
        if ratio <= limit + 1e-9:
            return shade
    return overflow_colour


# Panels
# Both directions summed over their layers first, then every layer.
panels = []
for name in ("horizontal", "vertical"):
    members = [layer for layer in layers if direction[layer] == name]
    panels.append(("%s layers (%s)" % (name.capitalize(), ", ".join(members)), members))
for layer in layers:
    panels.append(("%s (%s)" % (layer, direction[layer]), [layer]))

# Scale
# One pixel a gcell across and two up, so the y axis is stretched twice.
x_scale = 1
stretch = 2
left = 90
top = 100
title_height = 28
panel_height = len(rows) * stretch
panel_pitch = title_height + panel_height + 12
plot_width = len(columns) * x_scale
legend_top = top + len(panels) * panel_pitch + 44
canvas = Canvas(left + plot_width + 20, legend_top + 2 * 30 + 16)


def pixel_x(x):
    return left + round(x / columns[1] * x_scale)


spine_rows = [row for row, y in enumerate(rows) if spine_y0 - 1e-6 <= y < spine_y1]
canvas.text(left, 8, title)
canvas.text(left, 38, "Guide usage over the tracks left free by the global router, per %g um gcell, "
            "y axis stretched %dx." % (columns[1], stretch), 0x404040)
canvas.text(left, 64, "Figures for the spine rows (y = %g to %g um): usage over free tracks, gcells "
            "full or over." % (spine_y0, spine_y1), 0x404040)

for number, (label, members) in enumerate(panels):
    panel_top = top + number * panel_pitch + title_height
    used_total = 0
    free_total = 0
    full = 0
    for row in range(len(rows)):
        y0 = panel_top + (len(rows) - 1 - row) * stretch
        run_start = 0
        run_colour = None
        for column in range(len(columns) + 1):
            shade = None
            if column < len(columns):
                usage = free = 0
                for layer in members:
                    layer_usage, layer_free = usage_and_free(layer, row, column)
                    usage += layer_usage
                    free += max(layer_free, 0)
                shade = colour(usage, free)
                if row in spine_rows:
                    used_total += usage
                    free_total += free
                    if usage and usage >= free:
                        full += 1
            if shade != run_colour:
                if run_colour is not None:
                    canvas.box(left + run_start * x_scale, y0, left + column * x_scale, y0 + stretch, run_colour)
                run_start = column
                run_colour = shade
    share = used_total / free_total if free_total else 0.0
    canvas.text(left, panel_top - title_height + 4,
                "%s: %.0f%% used, %d gcells full or over" % (label, 100 * share, full))
    canvas.frame(left - 1, panel_top - 1, left + plot_width + 1, panel_top + panel_height + 1, ink)
    for y in (spine_y0, spine_y1):
        row = min(range(len(rows)), key=lambda index: abs(rows[index] - y))
        position = panel_top + (len(rows) - row) * stretch
        canvas.box(left - 7, position, left - 1, position + 1, ink)
        text = "%.1f" % y
        canvas.text(left - 10 - canvas.text_width(text, 1), position - 6, text, ink, 1)

# Axis
axis = top + len(panels) * panel_pitch
for x in range(0, int(die[0]) + 1, 50):
    position = pixel_x(x)
    canvas.box(position, axis - 12, position + 1, axis - 6, ink)
    if x % 100 == 0:
        canvas.text(position - canvas.text_width(str(x)) // 2, axis - 4, str(x))
canvas.text(left + plot_width - canvas.text_width("x (um)"), axis + 18, "x (um)")

# Legend
entries = [(text, shade) for _, shade, text in bins]
entries += [("over", overflow_colour), ("no free track", blocked_colour)]
column_width = max(canvas.text_width(text) for text, _ in entries) + 50
for number, (text, shade) in enumerate(entries):
    x = left + (number % 5) * column_width
    y = legend_top + (number // 5) * 30
    canvas.box(x, y + 2, x + 22, y + 20, shade)
    canvas.frame(x, y + 2, x + 22, y + 20, ink)
    canvas.text(x + 30, y, text)
canvas.write_png(out)

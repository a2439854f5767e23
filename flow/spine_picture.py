# Spine picture, cells coloured by unit, from flow/spine_boxes.tcl's text
#   klayout -zz -r flow/spine_picture.py -rd boxes=B.txt -rd out=P.png -rd title=T
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_raster import Canvas

units = [
    ("u_ingress_dist", 0x1f77b4),
    ("u_egress_merge", 0xff7f0e),
    ("u_csr_regs", 0x2ca02c),
    ("u_csr_port", 0x98df8a),
    ("u_key_expand", 0x9467bd),
    ("u_credit_counters", 0x8c564b),
    ("u_reset_sync", 0xe377c2),
    ("g_pair", 0x17becf),
    ("clock_tree", 0xd62728),
    ("other", 0x7f7f7f),
]
legend_names = {"g_pair": "g_pair[N] stages", "clock_tree": "clock tree", "other": "others"}
marks = [
    ("input", 0x000000, "ingress in_* registers"),
    ("entry", 0xffd800, "g_entry[*].entry_q"),
]
channel_colour = 0xd0d0d0
ink = 0x000000
colour_of = dict(units)
mark_colour = {name: colour for name, colour, _ in marks}

cells = []
channels = []
for line in open(boxes):
    words = line.split()
    if words[0] == "window":
        window = [float(value) for value in words[1:5]]
    elif words[0] == "channel":
        channels.append((words[1], [float(value) for value in words[2:6]]))
    elif words[0] == "cell":
        cells.append((words[1], [float(value) for value in words[2:6]], words[6]))

# Scale
# Four pixels a micron across, and the y axis stretched three times, so that
# a 0.27 um row is three to four pixels high.
x_scale = 4.0
stretch = 3.0
y_scale = x_scale * stretch
plot_width = round((window[2] - window[0]) * x_scale)
plot_height = round((window[3] - window[1]) * y_scale)
left = 100
top = 100
legend_top = top + plot_height + 64
legend_rows = 4
canvas = Canvas(left + plot_width + 30, legend_top + legend_rows * 30 + 10)


def pixel_x(x):
    return left + round((x - window[0]) * x_scale)


def pixel_y(y):
    return top + round((window[3] - y) * y_scale)


def draw(box, colour):
    x0, x1 = pixel_x(box[0]), pixel_x(box[2])
    y0, y1 = pixel_y(box[3]), pixel_y(box[1])
    canvas.box(x0, y0, max(x1, x0 + 1), max(y1, y0 + 1), colour)


# Channels and cells
# Marked registers are drawn last, so that no neighbour covers them.
shown = []
for name, box in channels:
    clipped = [max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3])]
    if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
        draw(clipped, channel_colour)
        shown.append((name, clipped))
for unit, box, mark in cells:
    draw(box, colour_of.get(unit, colour_of["other"]))
for unit, box, mark in cells:
    if mark in mark_colour:
        draw(box, mark_colour[mark])
canvas.frame(left - 1, top - 1, left + plot_width + 1, top + plot_height + 1, ink)

# Axes
for x in range(int(window[0]) // 25 * 25 + 25, int(window[2]) + 1, 25):
    position = pixel_x(x)
    canvas.box(position, top + plot_height + 1, position + 1, top + plot_height + 7, ink)
    label = str(x)
    canvas.text(position - canvas.text_width(label) // 2, top + plot_height + 10, label)
canvas.text(left + plot_width - canvas.text_width("x (um)"), top + plot_height + 34, "x (um)")
for y in sorted({window[1], window[3]} | {edge for _, box in shown for edge in (box[1], box[3])
                                           if window[1] < edge < window[3]}):
    position = pixel_y(y)
    canvas.box(left - 7, position, left - 1, position + 1, ink)
    label = "%.1f" % y
    canvas.text(left - 10 - canvas.text_width(label), position - 13, label)
for name, box in shown:
    x = max(pixel_x(box[0]), left) + 4
    if box[3] >= window[3]:
        canvas.text(x, pixel_y(box[3]) + 4, name, 0x404040, 1)
    else:
        canvas.text(x, pixel_y(box[1]) - 15, name, 0x404040, 1)

# Title and legend
canvas.text(left, 8, title)
canvas.text(left, 38, "Standard cells coloured by unit, y axis stretched %gx." % stretch, 0x404040)
canvas.text(left, 64, "Unnamed logic and buffers take the unit of their nearest register.", 0x404040)
entries = [(legend_names.get(name, name), colour) for name, colour in units]
entries += [(label, colour) for _, colour, label in marks]
entries.append(("channel", channel_colour))
x = 10
for first in range(0, len(entries), legend_rows):
    column = entries[first:first + legend_rows]
    for number, (label, colour) in enumerate(column):
        y = legend_top + number * 30
        canvas.box(x, y + 2, x + 22, y + 20, colour)
        canvas.frame(x, y + 2, x + 22, y + 20, ink)
        canvas.text(x + 30, y, label)
    x += max(canvas.text_width(label) for label, _ in column) + 64
canvas.write_png(out)

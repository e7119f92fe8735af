# ============================================================================
# congestion_map.py - global-route congestion picture and cut figures
# ============================================================================

import argparse
import re
import sys

import klayout.lay as lay
import numpy

parser = argparse.ArgumentParser()
parser.add_argument("dump")
parser.add_argument("png")
parser.add_argument("--cuts", default="216,327")
parser.add_argument("--pair", type=int, default=7)
parser.add_argument("--width", type=int, default=1728)
parser.add_argument("--ratios")
options = parser.parse_args()
cuts = [float(value) for value in options.cuts.split(",")]

# ----------------------------------------------------------------------------
# Read the dump
# ----------------------------------------------------------------------------

# Every line must parse, so a truncated or foreign file stops the script
layers = {}
directions = {}
macros = []
die_width = die_height = None
grid_x = grid_y = None
with open(options.dump) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        try:
            if fields[0] == "die":
                die_width, die_height = float(fields[1]), float(fields[2])
            elif fields[0] == "x":
                grid_x = numpy.array([float(value) for value in fields[1:]])
            elif fields[0] == "y":
                grid_y = numpy.array([float(value) for value in fields[1:]])
            elif fields[0] == "macro":
                macros.append((fields[1], *[float(value) for value in fields[2:6]]))
            elif fields[0] == "layer":
                name, direction, row = fields[1], fields[2], int(fields[3])
                if name not in layers:
                    layers[name] = numpy.zeros((2, len(grid_y), len(grid_x)), dtype=numpy.int32)
                    directions[name] = direction
                cells = [[int(value) for value in cell.split(",")] for cell in fields[4:]]
                if len(cells) != len(grid_x) or len(cells[0]) != 3:
                    raise ValueError("%d gcells" % len(cells))

                # Derated capacity is the raw capacity less the stored blockage,
                # which is the stored usage less the wires
                layers[name][0, row, :] = [max(0, capacity - (stored - wires)) for capacity, stored, wires in cells]
                layers[name][1, row, :] = [wires for capacity, stored, wires in cells]
            else:
                raise ValueError("unknown record")
        except (IndexError, ValueError, TypeError) as error:
            sys.exit("congestion_map: %s line %d does not parse (%s)" % (options.dump, number, error))

if die_width is None or grid_x is None or grid_y is None or not layers:
    sys.exit("congestion_map: %s lacks the die, the grid or the layer rows" % options.dump)
for cut in cuts:
    if not 0 < cut < die_width:
        sys.exit("congestion_map: cut at x = %.2f lies outside the die" % cut)

edges_x = numpy.append(grid_x, die_width)
edges_y = numpy.append(grid_y, die_height)


def columns_between(x0, x1):
    return [index for index in range(len(grid_x)) if edges_x[index] < x1 and edges_x[index + 1] > x0]


def rows_between(y0, y1):
    return [index for index in range(len(grid_y)) if edges_y[index] < y1 and edges_y[index + 1] > y0]


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

print("congestion_map: layer totals")
print("  layer  dir   derated     wires   usage%  overflow gcells  overflow tracks  max gcell%")
for name in sorted(layers):
    capacity, usage = layers[name]
    over = numpy.maximum(usage - capacity, 0)
    with numpy.errstate(divide="ignore", invalid="ignore"):
        ratio = numpy.where(capacity > 0, usage / numpy.maximum(capacity, 1), 0.0)
    print("  %-5s  %s  %9d  %9d  %6.1f%%  %15d  %15d  %9.0f%%" % (
        name, directions[name], capacity.sum(), usage.sum(), 100.0 * usage.sum() / max(capacity.sum(), 1),
        int((over > 0).sum()), int(over.sum()), 100.0 * ratio.max()))

# The strip's bands and macro row, from the SRAM rows
sram = [macro for macro in macros if re.match(r"u_store\.g_bank\[\d+\]", macro[0])]
row_south = min(macro[2] for macro in sram)
row_north = max(macro[4] for macro in sram)
regions = [("south band", 0.0, row_south), ("macro row", row_south, row_north), ("north band", row_north, die_height)]


def cut_table(title, columns, spans, layer_names):
    print("congestion_map: " + title)
    print("  layer  region                 usage / capacity   usage%   max gcell%")
    for name in layer_names:
        capacity, usage = layers[name]
        for region, y0, y1 in spans:
            rows = rows_between(y0, y1)
            block_capacity = capacity[numpy.ix_(rows, columns)]
            block_usage = usage[numpy.ix_(rows, columns)]
            total_capacity = int(block_capacity.sum())
            total_usage = int(block_usage.sum())
            with numpy.errstate(divide="ignore", invalid="ignore"):
                cell = numpy.where(block_capacity > 0, block_usage / numpy.maximum(block_capacity, 1), 0.0)
            print("  %-5s  %-20s  %7d / %-9d  %6.1f%%   %8.0f%%" % (
                name, region, total_usage, total_capacity, 100.0 * total_usage / max(total_capacity, 1),
                100.0 * cell.max()))


horizontal = [name for name in sorted(layers) if directions[name] == "H"]
vertical = [name for name in sorted(layers) if directions[name] == "V"]

# A cut counts the wires that cross one gcell boundary, against the derated
# tracks there
for cut in cuts:
    boundary = int(numpy.argmin(numpy.abs(edges_x - cut)))
    cut_table("cut at x = %.2f um (wires crossing on horizontal layers)" % edges_x[boundary],
              [boundary - 1], regions, horizontal)

# Channel mouths: the gap between the banks of each pair, where the channel
# meets each band, one gcell deep on either side of the macro row's edge.
# The pair named on the command line (7 unless given) gets the full table,
# the others one line with the highest gcell usage of each layer.
detail = options.pair
step = edges_y[1] - edges_y[0]
summary = []
for pair in range(len(sram) // 2):
    banks = [macro for macro in sram if macro[0].startswith("u_store.g_bank[%d]." % pair)
             or macro[0].startswith("u_store.g_bank[%d]." % (pair + len(sram) // 2))]
    if len(banks) != 2:
        continue
    banks.sort(key=lambda macro: macro[1])
    channel_x0, channel_x1 = banks[0][3], banks[1][1]
    columns = columns_between(channel_x0, channel_x1)
    mouths = [("south mouth", row_south - step, row_south + step),
              ("north mouth", row_north - step, row_north + step),
              ("channel", row_south + step, row_north - step)]
    if pair == detail:
        cut_table("pair %d channel, x = %.1f to %.1f um" % (pair, channel_x0, channel_x1),
                  columns, mouths, sorted(layers))
    peaks = []
    for name in sorted(layers):
        capacity, usage = layers[name]
        rows = rows_between(row_south - step, row_south + step) + rows_between(row_north - step, row_north + step)
        block_capacity = capacity[numpy.ix_(rows, columns)]
        block_usage = usage[numpy.ix_(rows, columns)]
        with numpy.errstate(divide="ignore", invalid="ignore"):
            cell = numpy.where(block_capacity > 0, block_usage / numpy.maximum(block_capacity, 1), 0.0)
        peaks.append("%s %3.0f%%" % (name, 100.0 * cell.max()))
    summary.append("  pair %d (x = %.1f to %.1f): %s" % (pair, channel_x0, channel_x1, ", ".join(peaks)))
if not any(line.startswith("  pair %d " % detail) for line in summary):
    sys.exit("congestion_map: no bank pair %d in the dump" % detail)
print("congestion_map: highest gcell usage at the channel mouths")
print("\n".join(summary))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Each gcell shows the usage of its busier direction, with the wires and
# derated tracks of all layers of a direction summed and averaged over the
# 3 x 3 gcells around it, white at 0%, yellow at 50%, red at 100% and violet
# above. A single gcell of one layer is too coarse to read at this scale.
# Macros are outlined in grey and the cuts drawn in blue.
def smooth(values):
    padded = numpy.pad(values, 1, mode="edge")
    return sum(padded[1 + dy:1 + dy + values.shape[0], 1 + dx:1 + dx + values.shape[1]]
               for dy in (-1, 0, 1) for dx in (-1, 0, 1))


worst = numpy.zeros((len(grid_y), len(grid_x)))
for names in (horizontal, vertical):
    capacity = smooth(sum(layers[name][0].astype(float) for name in names))
    usage = smooth(sum(layers[name][1].astype(float) for name in names))
    with numpy.errstate(divide="ignore", invalid="ignore"):
        ratio = numpy.where(capacity > 0, usage / numpy.maximum(capacity, 1), 0.0)
    worst = numpy.maximum(worst, ratio)
if options.ratios:
    numpy.savetxt(options.ratios, worst, fmt="%.3f")

width = options.width
scale = width / die_width
height = int(round(die_height * scale))
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def colour(value):
    if value > 1.0:
        return (140, 40, 200)
    if value <= 0.5:
        shade = value / 0.5
        return (255, 255, int(255 * (1 - shade)))
    shade = (value - 0.5) / 0.5
    return (255, int(255 * (1 - shade)), 0)


for row in range(len(grid_y)):
    top = height - int(edges_y[row + 1] * scale)
    bottom = height - int(edges_y[row] * scale)
    for column in range(len(grid_x)):
        left = int(edges_x[column] * scale)
        right = max(left + 1, int(edges_x[column + 1] * scale))
        image[max(top, 0):bottom, left:right] = colour(worst[row, column])


def outline(x0, y0, x1, y1, rgb):
    left, right = int(x0 * scale), min(width - 1, int(x1 * scale))
    top, bottom = max(0, height - int(y1 * scale)), min(height - 1, height - int(y0 * scale))
    image[top, left:right + 1] = rgb
    image[bottom, left:right + 1] = rgb
    image[top:bottom + 1, left] = rgb
    image[top:bottom + 1, right] = rgb


for name, x0, y0, x1, y1 in macros:
    outline(x0, y0, x1, y1, (90, 90, 90))
for cut in cuts:
    image[:, min(width - 1, int(cut * scale))] = (30, 80, 220)

buffer = lay.PixelBuffer(width, height)
packed = (0xff << 24) | (image[:, :, 0].astype(numpy.uint32) << 16) \
    | (image[:, :, 1].astype(numpy.uint32) << 8) | image[:, :, 2].astype(numpy.uint32)
for row in range(height):
    for column in range(width):
        buffer.set_pixel(column, row, int(packed[row, column]))
buffer.write_png(options.png)
print("congestion_map: wrote", options.png, width, "x", height)

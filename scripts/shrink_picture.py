# ============================================================================
# shrink_picture.py - scale a flow report picture down for runs/
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/shrink_picture.py IN.png OUT.png [WIDTH]
# Reads a PNG (such as the flow's final_routing.webp.png), averages it down
# to WIDTH pixels across (1200 by default) and writes it as PNG.

import sys

import klayout.lay as lay
import numpy

source = lay.PixelBuffer.read_png(sys.argv[1])
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

columns, rows = source.width(), source.height()
factor = max(1, -(-columns // width))
pixels = numpy.array([[source.pixel(x, y) for x in range(columns)] for y in range(rows)], dtype=numpy.uint64)

out_columns, out_rows = columns // factor, rows // factor
pixels = pixels[: out_rows * factor, : out_columns * factor]
channels = [(pixels >> shift) & 0xFF for shift in (16, 8, 0)]
means = [c.reshape(out_rows, factor, out_columns, factor).mean(axis=(1, 3)).astype(numpy.uint64) for c in channels]

target = lay.PixelBuffer(out_columns, out_rows)
packed = (0xFF << 24) | (means[0] << 16) | (means[1] << 8) | means[2]
for y in range(out_rows):
    for x in range(out_columns):
        target.set_pixel(x, y, int(packed[y, x]))
target.write_png(sys.argv[2])
print(f"shrink_picture: {columns}x{rows} to {out_columns}x{out_rows}, {sys.argv[2]}")

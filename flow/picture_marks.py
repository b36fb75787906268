"""Draw the spare clusters' and revision cells' outlines that flow/picture.tcl wrote over the layout picture.

Clusters whose cells a change uses are drawn in yellow, the others in white,
and the revision cells in cyan.
"""
import sys

import klayout.lay

COLOUR = 0xFFFFFFFF
USED_COLOUR = 0xFFFFD700
REVISION_COLOUR = 0xFF00E5FF
THICKNESS = 2

image_file, marks_file = sys.argv[1:3]
image = klayout.lay.PixelBuffer.read_png(image_file)
width = image.width()
height = image.height()
count = 0
used_count = 0
revision = False
for line in open(marks_file):
    name, used, left, top, right, bottom = line.split()
    left, top, right, bottom = (int(value) for value in (left, top, right, bottom))
    if name == "revision":
        colour = REVISION_COLOUR
        revision = True
    else:
        colour = USED_COLOUR if int(used) else COLOUR
    for offset in range(THICKNESS):
        for x in range(left, right + 1):
            for y in (top + offset, bottom - offset):
                if 0 <= x < width and 0 <= y < height:
                    image.set_pixel(x, y, colour)
        for y in range(top, bottom + 1):
            for x in (left + offset, right - offset):
                if 0 <= x < width and 0 <= y < height:
                    image.set_pixel(x, y, colour)
    if name != "revision":
        count += 1
        used_count += 1 if int(used) else 0
if count == 0:
    sys.exit(f"{marks_file} lists no spare cluster")
if not revision:
    sys.exit(f"{marks_file} lists no revision cells")
image.write_png(image_file)
print(f"{count} spare clusters and the revision cells marked on {image_file}, {used_count} clusters used")

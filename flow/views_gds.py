# ==============================================================================
# views_gds.py
# Read back the hand-off GDS
# ==============================================================================

import os
import sys

import pya


# A failure prints its message and exits with 1, because KLayout ends with
# status 0 on sys.exit with a message.
def fail(message):
    print(f"views_gds: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# All arrive by klayout -rd: gds_file, top, die_size and macros.
gds_path = gds_file  # noqa: F821
top_name = top  # noqa: F821
die_width, die_height = (float(value) for value in die_size.split())  # noqa: F821
macro_names = macros.split()  # noqa: F821

if not os.path.isfile(gds_path) or os.path.getsize(gds_path) == 0:
    fail(f"{gds_path} is missing or empty")

layout = pya.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"{gds_path} cannot be read: {error}")

# ------------------------------------------------------------------------------
# Top cell and outline
# ------------------------------------------------------------------------------
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top_name]:
    fail(f"top cells {top_cells}, expected only {top_name}")
top_cell = layout.cell(top_name)

box = top_cell.dbbox()
if box.left < -0.001 or box.bottom < -0.001 \
        or box.right > die_width + 0.001 or box.top > die_height + 0.001 \
        or box.width() < 0.99 * die_width or box.height() < 0.99 * die_height:
    fail(f"{top_name} spans {box}, the die is {die_width} x {die_height} um")

# ------------------------------------------------------------------------------
# Macros and grid layers
# ------------------------------------------------------------------------------
placed = {}
for instance in top_cell.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
missing = [name for name in macro_names if placed.get(name, 0) == 0]
if missing:
    fail(f"no instance of {' '.join(missing)}")

# M8 and M9 (layers 80 and 90) belong to the chip grid
for info in layout.layer_infos():
    if info.layer in (80, 90):
        shapes = top_cell.begin_shapes_rec(layout.layer(info))
        if not shapes.at_end():
            fail(f"shapes on layer {info.layer}/{info.datatype}, which the chip grid owns")

print(f"views_gds: {top_name}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {sum(placed.values())} instances, "
      f"macros {' '.join(f'{name} x{placed[name]}' for name in macro_names)}")

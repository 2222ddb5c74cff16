"""Read the hand-off GDS back in KLayout and hold it to the abstract and the platform's layer map."""

import re
import sys

import klayout.db as db

gds_path, lef_path, technology_path = sys.argv[1:4]
macros = {"fakeram_256x128": 4, "fakeregfile_64x64": 4}


def fail(message):
    print(f"FAIL: gds {message}")
    sys.exit(1)


layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["hiz_unit"]:
    fail(f"top cells {tops}, hiz_unit expected")
top = layout.top_cell()

# Layer numbers from the platform's layer map
with open(technology_path) as technology:
    entries = re.findall(r"'(\w+) : (\d+)/(\d+)'", technology.read())
layer_numbers = {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
drawn = {(info.layer, info.datatype) for info in layout.layer_infos()}
for level in range(1, 10):
    if layer_numbers[f"M{level}"] not in drawn:
        fail(f"no shape on M{level} ({layer_numbers[f'M{level}']})")

# The SRAM macros have no layout in the kit, so they stay as empty cells that the chip's GDS
# merge fills in.
for name, count in macros.items():
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name}")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    if placed != count:
        fail(f"{placed} instances of {name}, {count} expected")
    if not cell.is_empty():
        fail(f"{name} has shapes of its own")

# Outline against the abstract
with open(lef_path) as lef:
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", lef.read()).groups())
box = top.dbbox()
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    fail(f"layout {box} reaches outside the abstract's {width} x {height} um")

print(f"hiz_unit.gds: top cell hiz_unit, {box.width():.3f} x {box.height():.3f} um of shapes in a "
      f"{width} x {height} um outline, M1 to M9 drawn, SRAM macros as {sum(macros.values())} empty references")
print("pass: gds")

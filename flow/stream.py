import pya

# design from the DEF, with the LEF views named here
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"read {design}: top cell {top.name}, {top.child_instances()} instances")

# cell layouts
# The LEF views of the cells are cleared first and their layouts read in, so
# that each cell carries its drawn layout, not its abstract. A cell without a
# layout (the monitor, which the analog group delivers) keeps its abstract.
library_cells = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

used = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_cells:
        cell.clear()
        used.add(cell.name)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cells.split():
    layout.read(path, merge)

print(f"cells with a layout: {len(used)}")
without = sorted(set(layout.cell(index).name for index in top.each_child_cell()) - library_cells)
print(f"cells without a layout: {without}")

# abstract pins of the cells without a layout
# The grid's vias land on the monitor's supply bars and the routed wires end
# on its signal pins, so these are drawn from its LEF to keep the vias
# enclosed and the nets joined until the analog group's layout replaces it.
drawing = {}
for line in open(map):
    fields = line.split()
    if len(fields) == 4 and "NET" in fields[1].split(","):
        drawing[fields[0]] = (int(fields[2]), int(fields[3]))

def abstract_pins(name):
    shapes = []
    for path in lefs.split():
        macro = None
        pin = None
        layer = None
        for raw in open(path):
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro == name and words[0] == "PIN":
                pin = words[1]
            elif macro == name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro == name and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro == name and pin and words[0] == "RECT":
                shapes.append((layer, [float(value) for value in words[1:5]]))
    return shapes

for name in without:
    cell = layout.cell(name)
    shapes = abstract_pins(name)
    if not shapes:
        continue
    for layer_name, (x0, y0, x1, y1) in shapes:
        number, datatype = drawing[layer_name]
        cell.shapes(layout.layer(number, datatype)).insert(pya.DBox(x0, y0, x1, y1))
    print(f"{name}: {len(shapes)} pin shapes drawn from its abstract")

# seal ring at the origin, in the top cell
seal_layout = pya.Layout()
seal_layout.read(seal)
seal_top = seal_layout.top_cell()
seal_cell = layout.create_cell("sealring")
seal_cell.copy_tree(seal_top)
top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))

# the library reads leave top cells of their own behind
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"wrote {out}")

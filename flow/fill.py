import time
import pya

# Density fill in the top cell, on each layer's filler datatype, inside the
# seal ring. Metal fill goes wherever it keeps its distance from drawn metal,
# and in the pad ring only between the pad cells and bond pads.
# Activ and GatPoly fill goes only outside cell outlines, because the rows are
# covered by cells and filler cells, whose wells and diffusions it must keep
# clear of. The monitor's keep-out gets none, because it stays empty through
# TopMetal1 for the analog group.
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
started = time.time()

FILLER = 22
OUTLINE = (189, 4)
SEAL = (39, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
ACTIV = 1
GATPOLY = 5

# fill shapes, um: squares and their pitch, largest first
# The 2.0 um squares fit between the rails of a filler cell on Metal1.
# Fill squares keep 1.0 um of width (MnFil.a1) and 0.42 um apart (MnFil.b).
metal_space = 0.45
metal_squares = [(3.0, 3.45), (2.0, 2.45), (1.0, 1.45)]
# Activ square and GatPoly strip in one tile, 1.1 um apart (AFil.c, GFil.d),
# and 6 um from the seal ring (Seal.b asks 4.9 um of Activ)
front_margin = 1.5
seal_margin = 6.0
front_tile = (8.0, 5.0)
activ_box = (0.0, 0.0, 3.4, 3.4)
gatpoly_box = (4.5, 0.0, 6.9, 3.9)


def um(value):
    return int(round(value / dbu))


def index(number, datatype=0):
    return layout.layer(number, datatype)


def cells_named(prefixes):
    return [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(prefixes)]


macros = cells_named(("RM_IHPSG13_", "tdmon"))
pads = cells_named(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad"))


def flat(number, datatype=0, skip=()):
    iterator = top.begin_shapes_rec(index(number, datatype))
    if skip:
        iterator.unselect_cells(list(skip))
    return pya.Region(iterator)


def boxes_of(cell_indices):
    wanted = set(cell_indices)
    region = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index in wanted:
            region.insert(instance.bbox())
    return region


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(index(number, FILLER)).insert(pya.Box(um(box[0]), um(box[1]), um(box[2]), um(box[3])))
    return cell


def fill(region, cell, footprint, pitch_x, pitch_y):
    """Copies of the cell, whose shapes cover the footprint, on the pitch."""
    remaining = pya.Region()
    box = pya.Box(0, 0, um(footprint[0]), um(footprint[1]))
    # one grid for the whole pass, so that squares of neighbouring pieces of
    # the region keep the pitch too
    top.fill_region(region, cell.cell_index(), box, pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)),
                    pya.Point(0, 0), remaining, pya.Vector(0, 0), None, pya.Box())
    return remaining


# the fill area: inside the pad ring, and the pad ring's gaps
# The 800 um density window at each die corner holds the keep-out or the pad
# ring's corner, and Metal2 missed its 25% there with fill inside the pad
# ring alone. Metal1 and Metal2 also fill between the bond pads and around
# the corner cells, pad_margin from every pad cell and bond pad and
# seal_margin from the seal. The upper metals stay inside the pad ring,
# because there they come near their 60% global maximum.
pad_margin = 3.0
ring_gap_metals = ("Metal1", "Metal2")
pad_ring = boxes_of(pads)
pad_cells = boxes_of(cells_named(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")))
inner = pad_cells.bbox().enlarged(-um(180.0 + 1.0), -um(180.0 + 1.0))
centre = top.bbox().center()
seal_inner = pya.Region()
for polygon in (pya.Region(top.bbox()) - flat(*SEAL)).each():
    if polygon.bbox().contains(centre):
        seal_inner.insert(polygon)
ring_gaps = seal_inner.sized(-um(seal_margin)) - pya.Region(inner) - pad_ring.sized(um(pad_margin))
inside = pya.Region(inner) - pad_ring.sized(um(1.0))
macro_boxes = boxes_of(macros)
# The monitor has no layout here, so its keep-out comes from the floorplan.
x0, y0, x1, y1 = (float(value) for value in keepout.split(","))
keepout = pya.Region(pya.Box(um(x0), um(y0), um(x1), um(y1))).sized(um(1.0))
macro_boxes += keepout
# The revision cells' joins get no fill, so that a later move of one join
# never moves fill on its layer (flow/revision.tcl).
revision_boxes = pya.Region()
with open(revision) as record:
    for line in record:
        if line.strip():
            x0, y0, x1, y1 = (float(value) for value in line.split())
            revision_boxes.insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
if revision_boxes.is_empty():
    raise SystemExit(f"no revision cells in {revision}")

# metals
for name, number in METALS.items():
    drawn = flat(number, 0, macros + pads) + flat(number, 2, macros + pads)
    if number == METALS["Metal5"]:
        # the macros block Metal1 to Metal4 only
        blocked = flat(number, 0, pads) - drawn
    else:
        blocked = macro_boxes
    area = inside + ring_gaps if name in ring_gap_metals else inside
    area = area - keepout - revision_boxes.sized(um(1.0)) - drawn.sized(um(metal_space)) - blocked.sized(um(metal_space))
    for size, pitch in metal_squares:
        square = fill_cell(f"fill_{name}_{size:.0f}um", [(number, (0.0, 0.0, size, size))])
        # the squares of one pass keep pitch - size apart, and the next pass
        # keeps as much from them
        remaining = fill(area, square, (size, size), pitch, pitch)
        area = remaining - pya.Region(top.begin_shapes_rec(index(number, FILLER))).sized(um(pitch - size))
    print(f"{name} filled, {time.time() - started:.0f} s", flush=True)

# Activ and GatPoly
# Inside the seal ring and outside every cell, between the bond pads too. The
# top cell's own outline is the die area, so only the cells' count.
iterator = top.begin_shapes_rec(index(*OUTLINE))
iterator.min_depth = 1
outlines = pya.Region(iterator) + macro_boxes + pad_ring
# A metal-only change keeps the Activ and GatPoly fill of the layout that it
# changes (front_from), because those layers belong to the base masks.
if "front_from" in globals():
    reference = pya.Layout()
    reference.read(front_from)
    front = layout.create_cell("fill_activ_gatpoly")
    for number in (ACTIV, GATPOLY):
        shapes = reference.top_cell().begin_shapes_rec(reference.layer(number, FILLER))
        front.shapes(index(number, FILLER)).insert(pya.Region(shapes))
    top.insert(pya.CellInstArray(front.cell_index(), pya.Trans()))
    print(f"Activ and GatPoly fill taken from {front_from}, {time.time() - started:.0f} s", flush=True)
else:
    area = seal_inner.sized(-um(seal_margin)) - keepout - outlines.sized(um(front_margin))
    front = fill_cell("fill_activ_gatpoly", [(ACTIV, activ_box), (GATPOLY, gatpoly_box)])
    fill(area, front, (front_tile[0] - 1.1, front_tile[1] - 1.1), front_tile[0], front_tile[1])
    print(f"Activ and GatPoly filled, {time.time() - started:.0f} s", flush=True)

# fill cells that found no room
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(target)
print(f"wrote {target}")

# GDS of a routed level: DEF wiring, cell layouts, seal ring and fill
import time

import pya

start = time.time()


# Settings come as -rd variables. Every failure is raised, because KLayout ends with
# status 0 on sys.exit.
def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        raise RuntimeError(f"gds.py: missing -rd {name}")
    return value


def_file = setting("def_file")
lef_files = setting("lef_files").split()
gds_files = setting("gds_files").split()
block_gds_files = setting("block_gds_files", "").split()
top_name = setting("top")
out_file = setting("out_file")
seal_file = setting("seal_file", "")
with_fill = setting("fill", "0") == "1"

# DEF with the cells left empty
# Every LEF is named by its absolute path, so the vias do not depend on where the DEF
# lies. The cells come in as empty placeholders that the GDS libraries fill below.
config = pya.LEFDEFReaderConfiguration()
config.map_file = setting("map_file")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_lef_pins = False
config.produce_obstructions = False
options = pya.LoadLayoutOptions()
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"gds.py: no cell {top_name} in {def_file}")
print(f"gds.py: read {def_file} in {time.time() - start:.0f} s")

# Cell layouts
# The kit's libraries come first. A hardened block's GDS carries its own copies of
# the kit's cells, which are skipped so that each cell is defined once.
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for name in gds_files:
    layout.read(name, library_options)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in block_gds_files:
    layout.read(name, block_options)

# Library cells that the design does not use
for cell_index in [c.cell_index() for c in layout.top_cells() if c.name != top_name]:
    layout.prune_cell(cell_index, -1)

# A placeholder that no library filled is still a ghost cell.
missing = sorted(layout.cell(c).name for c in top.called_cells() if layout.cell(c).is_ghost_cell())
if missing:
    raise RuntimeError(f"gds.py: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
print(f"gds.py: merged {len(top.called_cells())} cells in {time.time() - start:.0f} s")


def layer(number, datatype):
    return layout.layer(number, datatype)


# Port labels
# The DEF reader writes the pin names on the text datatype (25). The kit's LVS takes
# a label as a port only on the pin datatype (2), so each one is copied there.
for number in (8, 10, 30, 50, 67, 126, 134):
    text_layer = layer(number, 25)
    pin_layer = layer(number, 2)
    for shape in top.shapes(text_layer).each(pya.Shapes.STexts):
        top.shapes(pin_layer).insert(shape.text)

# Seal ring
# The kit's generator writes it as a cell of its own, which is flattened into the top.
if seal_file:
    seal = pya.Layout()
    seal.read(seal_file)
    seal_top = seal.top_cell()
    seal_top.flatten(True)
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        top.shapes(layout.layer(info)).insert(seal_top.shapes(index))
    print(f"gds.py: seal ring from {seal_file}")

# The DEF's die area comes in on the boundary layer.
die = pya.Region(top.shapes(layer(189, 4))).bbox()
if die.empty():
    raise RuntimeError(f"gds.py: no die area in {def_file}")
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


def flat_region(number, datatype, box):
    return pya.Region(top.begin_shapes_rec_overlapping(layer(number, datatype), box))


# Fill
# The die is filled in tiles so that no layer is ever flattened whole. Each pattern
# sits on a grid from the die origin, so that shapes in neighbouring tiles keep their
# spacing. Metal1 and Metal2 get larger squares than the other metals, because the
# cells and the pin access leave them little room. The small squares go where the
# large ones do not fit.
#   layer    squares: side and pitch (um)   space to the layer's own shapes (um)
FILL_PATTERNS = {
    "Metal1": ((8, 22), [(3.0, 3.6), (1.0, 1.5)], 0.45),
    "Metal2": ((10, 22), [(3.0, 3.6), (1.0, 1.5)], 0.42),
    "Metal3": ((30, 22), [(2.5, 3.4), (1.0, 1.5)], 0.42),
    "Metal4": ((50, 22), [(2.5, 3.4), (1.0, 1.5)], 0.45),
    "Metal5": ((67, 22), [(2.5, 3.4), (1.0, 1.5)], 0.45),
    "TopMetal1": ((126, 22), [(6.0, 9.5)], 3.2),
    "TopMetal2": ((134, 22), [(6.0, 9.5)], 3.2),
}
# The small square is tried again on grids shifted across the routing direction,
# because the die's grid often misses a gap a little over two squares wide between
# routed wires. The shifted grids stay a micron inside each tile, clear of its neighbours.
OFFSET_PASSES = {
    "Metal2": [(0.5, 0.0), (1.0, 0.0), (0.25, 0.75), (0.75, 0.75), (1.25, 0.75)],
    "Metal3": [(0.0, 0.5), (0.0, 1.0), (0.75, 0.25), (0.75, 0.75), (0.75, 1.25)],
}
# Even then a sixth of such a region stayed free in gaps at least 1 um wide. The rest
# of the free area is cut into strips along the routing direction, each kept 0.21 um
# inside its cut and no longer than 4.5 um, so that strips keep the 0.42 um filler space
# and the 5 um maximum width.
FILL_EDGE_SPACE = 0.21
STRIP_FILL = {"Metal2": pya.Polygon.TD_vtrapezoids, "Metal3": pya.Polygon.TD_htrapezoids}
STRIP_MIN = 1.0
STRIP_MAX = 4.5
STRIP_SPACE = 0.42
GRID = 0.005
DRAWN = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0),
         "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0),
         "Activ": (1, 0), "GatPoly": (5, 0)}


# The patterns live in a layout of their own, because every edit of the design's
# layout makes KLayout update its whole hierarchy on the next query.
fill_layout = pya.Layout()
fill_layout.dbu = layout.dbu


def fill_cell(name, number, datatype, width, height):
    cell = fill_layout.create_cell(name)
    cell.shapes(fill_layout.layer(number, datatype)).insert(
        pya.Box(0, 0, microns(width), microns(height)))
    return cell


def fill_tile(target, region, cell, pitch_x, pitch_y, margin=0.0, offset=(0.0, 0.0)):
    # A pattern goes wherever its whole footprint fits, on the die's grid. The region
    # less the placed shapes and a margin round them is returned. KLayout's own
    # remaining parts leave out the polygons that took no shape, and their neighbours'
    # margins then do not reach them.
    origin = die.p1 + pya.Vector(microns(offset[0]), microns(offset[1]))
    target.fill_region(region, cell.cell_index(), cell.bbox(), pya.Vector(microns(pitch_x), 0),
                       pya.Vector(0, microns(pitch_y)), origin, None,
                       pya.Vector(0, 0), None, pya.Box())
    placed = pya.Region()
    for index in fill_layout.layer_indexes():
        placed += pya.Region(target.begin_shapes_rec(index))
    return region - placed.sized(microns(margin))


def chop(box, pieces):
    # Pieces of at most STRIP_MAX a side, STRIP_SPACE apart
    step = microns(STRIP_MAX + STRIP_SPACE)
    x = box.left
    while box.right - x >= microns(STRIP_MIN):
        y = box.bottom
        while box.top - y >= microns(STRIP_MIN):
            pieces.insert(pya.Box(x, y, min(box.right, x + microns(STRIP_MAX)),
                                  min(box.top, y + microns(STRIP_MAX))))
            y += step
        x += step


def strips(region, mode, layer_index, target):
    # A free rectangle is filled to its edges, which already keep the filler space from
    # metal and from the squares. Any other free shape is cut into trapezoids along the
    # routing direction, each kept STRIP_SPACE / 2 inside its cut, with its corners
    # moved inward onto the manufacturing grid. The opening that removed the narrow
    # parts can leave two pieces closer than the filler space where it cut a neck, and
    # both such pieces are dropped. Returns the area placed.
    grid = microns(GRID)
    inset = microns(STRIP_SPACE / 2)
    pieces = pya.Region()
    for polygon in region.each():
        if polygon.is_box():
            chop(polygon.bbox(), pieces)
            continue
        for piece in pya.Region(polygon).decompose_trapezoids_to_region(mode).each():
            if not piece.is_box():
                continue
            box = piece.bbox()
            left = -((-(box.left + inset)) // grid) * grid
            bottom = -((-(box.bottom + inset)) // grid) * grid
            right = ((box.right - inset) // grid) * grid
            top_edge = ((box.top - inset) // grid) * grid
            if min(right - left, top_edge - bottom) >= microns(STRIP_MIN):
                chop(pya.Box(left, bottom, right, top_edge), pieces)
    close = pieces.space_check(microns(STRIP_SPACE)).polygons(1)
    pieces -= pieces.interacting(close)
    target.shapes(layer_index).insert(pieces)
    return pieces.area()


def placed_count(cell):
    # fill_region places regular arrays
    return sum(instance.cell_inst.size() for instance in cell.each_inst())


def cell_area(cell, number, datatype):
    return pya.Region(cell.begin_shapes_rec(fill_layout.layer(number, datatype))).merged().area()


if with_fill:
    for number, datatype in DRAWN.values():
        layer(number, datatype)
    fill_top = fill_layout.create_cell("fill_shapes")
    tile = microns(200.0)
    area = {name: 0 for name in DRAWN}

    # Keep-outs
    # The kit's seal ring ends 36.4 um inside the die edge, and fill keeps 3.6 um from
    # it. The pad cells and bond pads are left as they are, and so are the SRAMs up to
    # Metal4, the highest layer that they draw.
    edge = pya.Region()
    if seal_file:
        inner = microns(40.0)
        edge = pya.Region(die) - pya.Region(die.enlarged(-inner, -inner))
        # The seal ring's corners are cut at 45 degrees inside that band's corners, so
        # a square at each die corner is kept clear as well.
        corner = microns(160.0)
        for x, y in ((die.left, die.bottom), (die.right - corner, die.bottom),
                     (die.left, die.top - corner), (die.right - corner, die.top - corner)):
            edge.insert(pya.Box(x, y, x + corner, y + corner))
    pads = pya.Region()
    io_fillers = pya.Region()
    srams = pya.Region()
    outlines = pya.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("bondpad"):
            pads.insert(instance.bbox().enlarged(microns(5.0), microns(5.0)))
        elif name.startswith("sg13g2_Filler") or name.startswith("sg13g2_Corner"):
            pads.insert(instance.bbox())
            io_fillers.insert(instance.bbox())
        elif name.startswith("sg13g2_") and name[7:8].isupper():
            pads.insert(instance.bbox())
        elif name.startswith("RM_IHPSG13_"):
            srams.insert(instance.bbox().enlarged(microns(1.0), microns(1.0)))
        outlines.insert(instance.bbox())
    blocked = edge + pads
    blocked.merge()
    blocked_lower = blocked + srams
    blocked_lower.merge()

    # The pad ring's fillers and corners draw no Metal2 and no transistor, and they take
    # a fifth of the die, so Metal2 fill goes over them too to reach the 35% density.
    blocked_metal2 = (edge + (pads - io_fillers) + srams).merged()

    # Activ and GatPoly
    # Neither may lie over a cell, so every cell's outline is kept clear by 1.5 um,
    # which also covers the cells' wells. Each Activ square is crossed by two GatPoly
    # bars that overhang it by 0.2 um (GFil.j asks 0.18), because the free area
    # outside the cells is too small to reach the GatPoly density with bars beside
    # the squares. The pattern holds 51% Activ and 36% GatPoly.
    front_cell = fill_layout.create_cell("fill_front")
    front_cell.shapes(fill_layout.layer(1, 22)).insert(pya.Box(microns(0.2), 0, microns(4.0), microns(4.4)))
    for bottom in (0.4, 2.6):
        front_cell.shapes(fill_layout.layer(5, 22)).insert(
            pya.Box(0, microns(bottom), microns(4.2), microns(bottom + 1.4)))
    front_blocked = blocked + outlines.sized(microns(1.5))
    front_blocked.merge()
    front_area = {"Activ": cell_area(front_cell, 1, 22), "GatPoly": cell_area(front_cell, 5, 22)}

    patterns = {}
    for name, ((number, datatype), sizes, space) in FILL_PATTERNS.items():
        patterns[name] = [fill_cell(f"fill_{name}_{i}", number, datatype, size, size)
                          for i, (size, _) in enumerate(sizes)]

    for x in range(die.left, die.right, tile):
        for y in range(die.bottom, die.top, tile):
            window = pya.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            window_region = pya.Region(window)
            for name in ("Activ", "GatPoly"):
                area[name] += (flat_region(*DRAWN[name], window) & window_region).area()

            free = window_region - front_blocked
            if not free.is_empty():
                tile_cell = fill_layout.create_cell("fill_tile")
                fill_tile(tile_cell, free, front_cell, 5.0, 6.6)
                count = placed_count(tile_cell)
                for name in ("Activ", "GatPoly"):
                    area[name] += count * front_area[name]
                fill_top.insert(pya.CellInstArray(tile_cell.cell_index(), pya.Trans()))

            # Metals
            for name, ((number, datatype), sizes, space) in FILL_PATTERNS.items():
                drawn = flat_region(*DRAWN[name], window.enlarged(microns(space), microns(space)))
                area[name] += (drawn & window_region).area()
                if number == 10:
                    keepout = blocked_metal2
                elif number in (8, 30, 50):
                    keepout = blocked_lower
                else:
                    keepout = blocked
                # Half the filler space from the tile's edge, since the patterns of two
                # tiles need not share a grid
                edge_space = microns(FILL_EDGE_SPACE)
                free = (window_region - keepout - drawn.sized(microns(space))) & \
                    pya.Region(window.enlarged(-edge_space, -edge_space))
                for cell, (size, pitch) in zip(patterns[name], sizes):
                    if free.is_empty():
                        break
                    tile_cell = fill_layout.create_cell("fill_tile")
                    free = fill_tile(tile_cell, free, cell, pitch, pitch, 0.5)
                    area[name] += placed_count(tile_cell) * microns(size) ** 2
                    fill_top.insert(pya.CellInstArray(tile_cell.cell_index(), pya.Trans()))

                inner = free & pya.Region(window.enlarged(-microns(1.0), -microns(1.0)))
                size, pitch = sizes[-1]
                for offset in OFFSET_PASSES.get(name, []):
                    if inner.is_empty():
                        break
                    tile_cell = fill_layout.create_cell("fill_tile")
                    inner = fill_tile(tile_cell, inner, patterns[name][-1], pitch, pitch, 0.5, offset)
                    area[name] += placed_count(tile_cell) * microns(size) ** 2
                    fill_top.insert(pya.CellInstArray(tile_cell.cell_index(), pya.Trans()))
                if name in STRIP_FILL and not inner.is_empty():
                    inner = inner.sized(-microns(STRIP_MIN / 2)).sized(microns(STRIP_MIN / 2)) & inner
                    area[name] += strips(inner, STRIP_FILL[name], fill_layout.layer(number, datatype), fill_top)

    # Fill as plain shapes in the top cell
    fill_top.flatten(True)
    for index in fill_layout.layer_indexes():
        top.shapes(layout.layer(fill_layout.get_info(index))).insert(fill_top.shapes(index))
    print(f"gds.py: fill done in {time.time() - start:.0f} s")
    for name, value in area.items():
        print(f"gds.py: {name} density {100.0 * value / die.area():.1f}%")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out_file, save)
print(f"gds.py: wrote {out_file} in {time.time() - start:.0f} s")

# GRANULITE-TCR Metal2 to Metal5 gap fill
#
# The kit's metal fill places its squares on one fixed grid, so it leaves the gaps between
# routed wires and between the Metal5 straps over the SRAMs nearly empty, and 800 um windows
# over the bank columns stay under the 25% coverage of MnFil.h. This pass fills those gaps
# after the kit's fill, with squares and bars whose origin follows each gap.
#
# Run as: klayout -b -r flow/metal_fill.py -rd input=IN.gds -rd output=OUT.gds -rd top=T

import os
import re
import sys

import pya

# Spacings from the kit's rules (um): MFil.c to drawn metal, MFil.b between fill shapes
# (0.42 in the rule, 0.6 in the deck's table; the larger is kept), MFil.d to TRANS.
# Widths stay between MFil.a1 (1.0) and MFil.a2 (5.0).
METAL_SPACE = 0.42
FILL_SPACE = 0.6
TRANS_SPACE = 1.0
TILE_UM = 200.0

LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DIRECTIONS = {"Metal2": "vertical", "Metal3": "horizontal", "Metal4": "vertical", "Metal5": "horizontal"}
DRAWN, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
EDGE_SEAL = (39, 0)
MACRO_PATTERN = re.compile(r"RM_IHPSG13_")
LEF_FOLDER = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# Sizes in um, largest first; a bar runs along the layer's routing direction.
SHAPES = [(5.0, 5.0), (5.0, 2.0), (5.0, 1.0), (2.0, 2.0), (2.0, 1.0), (1.0, 1.0)]


def fail(message):
    print("metal_fill: ERROR %s" % message)
    sys.exit(1)


def macro_layers(name):
    """Layers that a macro's LEF uses in its pins or obstructions."""
    path = os.path.join(LEF_FOLDER, name + ".lef")
    if not os.path.isfile(path):
        fail("no LEF for macro %s" % name)
    with open(path) as handle:
        return set(re.findall(r"LAYER\s+(\S+)\s*;", handle.read()))


def layer_region(layout, cell, key, box):
    index = layout.find_layer(*key)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec_overlapping(index, box)) & pya.Region(box)


layout = pya.Layout()
layout.read(input)
cell = layout.cell(top)
if cell is None:
    fail("%s has no cell %s" % (input, top))
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


# find the sealed area
seal = pya.Region(cell.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
inside = seal.holes()
if inside.is_empty():
    fail("%s has no seal ring" % input)
inside.merge()

# Keep fill out of each macro on every layer that its views use.
macro_blocks = {name: pya.Region() for name in LAYERS}
macro_count = 0
for instance in cell.each_inst():
    name = instance.cell.name
    if not MACRO_PATTERN.match(name):
        continue
    used = macro_layers(name)
    for layer_name in LAYERS:
        if layer_name in used:
            macro_blocks[layer_name].insert(instance.bbox())
    macro_count += 1
print("metal_fill: %d macros, blocked on %s" % (macro_count, ", ".join(
    "%s %d" % (name, macro_blocks[name].count()) for name in LAYERS)))

# Make one fill cell per layer and shape. Its box for placement is the shape grown by half the
# fill spacing (the halo): placed boxes never overlap, so shapes keep the full spacing, also
# between the separately placed gaps and tiles.
GRID = 0.005
halo_um = FILL_SPACE / 2 + GRID
fill_cells = {}
for layer_name, number in LAYERS.items():
    target = layout.layer(number, FILLER)
    for length, width in SHAPES:
        if DIRECTIONS[layer_name] == "vertical":
            size = (width, length)
        else:
            size = (length, width)
        fill_cell = layout.create_cell("GAP_FILL_%s_%gx%g" % (layer_name.upper(), size[0], size[1]))
        shape = pya.Box(0, 0, units(size[0]), units(size[1]))
        fill_cell.shapes(target).insert(shape)
        fill_cells[(layer_name, length, width)] = (fill_cell.cell_index(), shape.enlarged(units(halo_um), units(halo_um)))

# Fill tile by tile. The clearances below are reduced by the halo, and are a grid step
# larger than needed because the placements are snapped to the grid afterwards.
frame = inside.bbox()
tile = units(TILE_UM)
halo = units(halo_um)
reach = units(TRANS_SPACE + FILL_SPACE)
sealed = inside.sized(-halo)
columns = (frame.width() + tile - 1) // tile
rows = (frame.height() + tile - 1) // tile
for column in range(columns):
    for row in range(rows):
        left = frame.left + column * tile
        bottom = frame.bottom + row * tile
        tile_box = pya.Box(left, bottom, min(left + tile, frame.right), min(bottom + tile, frame.top))
        search = tile_box.enlarged(reach, reach)
        area = sealed & pya.Region(tile_box)
        if area.is_empty():
            continue
        keep_out = layer_region(layout, cell, TRANS, search).sized(units(TRANS_SPACE + GRID) - halo)
        keep_out += layer_region(layout, cell, NO_METAL_FILLER, search).sized(halo)
        for layer_name, number in LAYERS.items():
            blocked = (layer_region(layout, cell, (number, DRAWN), search)
                       + layer_region(layout, cell, (number, PIN), search)).sized(units(METAL_SPACE + GRID) - halo)
            blocked += layer_region(layout, cell, (number, FILLER), search).sized(units(FILL_SPACE + GRID) - halo)
            blocked += (layer_region(layout, cell, (number, NOFILL), search)
                        + layer_region(layout, cell, (number, SLIT), search)
                        + (macro_blocks[layer_name] & pya.Region(search))).sized(halo)
            blocked += keep_out
            free = area - blocked
            for length, width in SHAPES:
                if free.is_empty():
                    break
                index, footprint = fill_cells[(layer_name, length, width)]
                left_over = pya.Region()
                cell.fill_region_multi(free, index, footprint,
                                       pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()),
                                       pya.Vector(0, 0), left_over, pya.Box())
                free = left_over
    print("metal_fill: column %d of %d filled" % (column + 1, columns))

# snap the placements to the manufacturing grid
owners = {index: (layer_name, footprint) for (layer_name, length, width), (index, footprint) in fill_cells.items()}
step = units(GRID)
moves = []
for instance in cell.each_inst():
    if instance.cell_index in owners:
        displacement = instance.trans.disp
        snapped = pya.Vector(round(displacement.x / step) * step, round(displacement.y / step) * step)
        if snapped != displacement:
            moves.append((instance, snapped))
for instance, snapped in moves:
    instance.trans = pya.Trans(snapped)
print("metal_fill: %d placements snapped to the %g um grid" % (len(moves), GRID))

# Delete the fill cells that found no place, because each would stand as a top cell of its own.
for index in list(owners):
    if layout.cell(index).parent_cells() == 0:
        layout.delete_cell(index)
        del owners[index]

# count the gap fill per layer
placed = {name: 0 for name in LAYERS}
added = {name: 0.0 for name in LAYERS}
for instance in cell.each_inst():
    if instance.cell_index in owners:
        layer_name, footprint = owners[instance.cell_index]
        count = instance.size()
        placed[layer_name] += count
        added[layer_name] += count * footprint.enlarged(-halo, -halo).area() * dbu * dbu
for layer_name in LAYERS:
    print("metal_fill: %s %d shapes, %.0f um2 added" % (layer_name, placed[layer_name], added[layer_name]))
layout.write(output)
print("metal_fill: wrote %s" % output)

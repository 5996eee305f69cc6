# GRANULITE-TCR Activ and GatPoly fill
#
# The kit's fill macro for Activ and GatPoly works on the flat layout, and on this die it had
# not ended after half an hour. It needs only the places where fill may go, so it runs here
# on a stand-in layout: the seal ring, and each instance of the top cell as one box on the
# Activ and GatPoly no-fill layers, grown by 1.6 um (the largest of the kit's fill spacings,
# 1.5 um to a PWell block), with the seal ring's own Activ and GatPoly grown alike. The fill shapes that it draws are then copied into the chip.
#
# Run as:
#   klayout -b -r flow/front_fill.py -rd step=blockage -rd input=IN.gds -rd output=BLOCKAGE.gds -rd top=T
#   (the kit's filler.py with no_metal and no_topmetal on BLOCKAGE.gds, writing FILL.gds)
#   klayout -b -r flow/front_fill.py -rd step=merge -rd input=IN.gds -rd fill=FILL.gds -rd output=OUT.gds -rd top=T

import sys

import pya

ACTIV = (1, 0)
GATPOLY = (5, 0)
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY_NOFILL = (5, 23)
EDGE_SEAL = (39, 0)
MARGIN_UM = 1.6


def fail(message):
    print("front_fill: ERROR %s" % message)
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        fail("%s has no cell %s" % (path, top))
    return layout, cell


def blockage():
    layout, cell = read(input)
    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top)
    activ = result.layer(*ACTIV_NOFILL)
    gatpoly = result.layer(*GATPOLY_NOFILL)
    seal = result.layer(*EDGE_SEAL)
    margin = int(round(MARGIN_UM / layout.dbu))
    boxes = 0
    for instance in cell.each_inst():
        # vias hold no front-end layer, and the seal ring spans the die
        if instance.cell.name.startswith("VIA") or instance.cell.name == "sealring":
            continue
        box = instance.bbox().enlarged(margin, margin)
        result_top.shapes(activ).insert(box)
        result_top.shapes(gatpoly).insert(box)
        boxes += 1
    # The seal ring holds Activ and GatPoly of its own, so those are blocked with the margin too.
    # Without them the fill stood 0.42 um from the ring's Activ (AFil.c1, run route-17).
    ring_region = pya.Region()
    for instance in cell.each_inst():
        if instance.cell.name != "sealring":
            continue
        for key in (ACTIV, GATPOLY):
            index = layout.find_layer(*key)
            if index is not None:
                ring_region += pya.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
    if ring_region.is_empty():
        fail("%s has no Activ or GatPoly in its seal ring" % input)
    ring_region = ring_region.sized(margin)
    result_top.shapes(activ).insert(ring_region)
    result_top.shapes(gatpoly).insert(ring_region)
    seal_shapes = 0
    seal_index = layout.find_layer(*EDGE_SEAL)
    if seal_index is None:
        fail("%s has no seal ring layer" % input)
    iterator = layout.begin_shapes(cell, seal_index)
    while not iterator.at_end():
        result_top.shapes(seal).insert(iterator.shape().polygon.transformed(iterator.trans()))
        seal_shapes += 1
        iterator.next()
    if boxes == 0 or seal_shapes == 0:
        fail("%d instance boxes and %d seal ring shapes" % (boxes, seal_shapes))
    result.write(output)
    print("front_fill: %d instance boxes and %d seal ring shapes in %s" % (boxes, seal_shapes, output))


def merge():
    layout, cell = read(input)
    fill_layout, fill_cell = read(fill)
    # keep only the fill layers of the stand-in
    counts = {}
    for index in fill_layout.layer_indexes():
        info = fill_layout.get_info(index)
        if (info.layer, info.datatype) in (ACTIV_FILLER, GATPOLY_FILLER):
            region = pya.Region(fill_cell.begin_shapes_rec(index))
            counts[(info.layer, info.datatype)] = region
    for key in (ACTIV_FILLER, GATPOLY_FILLER):
        if key not in counts or counts[key].is_empty():
            fail("%s has no fill on layer %d/%d" % (fill, key[0], key[1]))
    for key, region in counts.items():
        if layout.find_layer(*key) is not None:
            existing = pya.Region(cell.begin_shapes_rec(layout.find_layer(*key)))
            if not existing.is_empty():
                fail("%s already has shapes on %d/%d" % (input, key[0], key[1]))
        target = layout.layer(*key)
        cell.shapes(target).insert(region)
        print("front_fill: %d shapes, %.0f um2 on %d/%d" % (region.count(), region.area() * layout.dbu * layout.dbu, key[0], key[1]))
    layout.write(output)
    print("front_fill: wrote %s" % output)


if step == "blockage":
    blockage()
elif step == "merge":
    merge()
else:
    fail("unknown step %s" % step)

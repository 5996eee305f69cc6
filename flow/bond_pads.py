# GRANULITE-TCR bond pads

import os
import re
import sys

import pya

TOP_METAL2 = (134, 0)
PASSIV = (9, 0)
DFPAD = (41, 0)
EDGE_SEAL = (39, 0)
PROBE_UM = 0.1
# Pad.dR, the kit's recommended opening to seal ring space for wire bonding
SEAL_SPACE_UM = 25.0
PAD_LEF = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_io", "lef", "sg13g2_io.lef")


def fail(message):
    print("bond_pads: ERROR %s" % message)
    sys.exit(1)


def outer_pins():
    """Each pad cell's pin strip on TopMetal2 along its outer edge (y = 0), in um."""
    pins = {}
    macro = None
    in_pin = False
    layer = None
    pad_class = False
    with open(PAD_LEF) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pad_class, in_pin, layer = words[1], False, False, None
            elif macro and words[0] == "CLASS":
                pad_class = words[1] == "PAD" and words[2] != "SPACER"
            elif macro and words[0] == "PIN":
                in_pin = True
            elif macro and words[0] == "OBS":
                in_pin = False
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif in_pin and words[0] == "LAYER":
                layer = words[1]
            elif in_pin and pad_class and words[0] == "RECT" and layer == "TopMetal2":
                box = [float(value) for value in words[1:5]]
                if box[1] == 0.0:
                    pins[macro] = box
    if not pins:
        fail("no pad pins on TopMetal2 in %s" % PAD_LEF)
    return pins


def read(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        fail("%s has no cell %s" % (path, top))
    return layout, cell


def pad_instances(layout, cell, pins):
    pads = []
    for instance in cell.each_inst():
        name = instance.cell.name
        if name in pins:
            pads.append((instance, pins[name]))
    if not pads:
        fail("%s has no pad instances" % top)
    return pads


def place():
    layout, cell = read(input)
    pins = outer_pins()
    pads = pad_instances(layout, cell, pins)
    dbu = layout.dbu

    # size the pad to the pin strip
    widths = {round(box[2] - box[0], 3) for box in pins.values()}
    if len(widths) != 1:
        fail("pad pins of different widths: %s" % sorted(widths))
    size = widths.pop()

    # make the kit's bond pad
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        fail("the kit's SG13_dev library is not loaded")
    declaration = library.layout().pcell_declaration("bondpad")
    parameters = {"shape": "square", "diameter": "%gu" % size, "stack": "nil", "topMetal": "TM2",
                  "addFillerEx": "t", "padType": "bondpad"}
    bond_index = layout.add_pcell_variant(library, declaration.id(), parameters)

    # Abut each bond pad on its pad's outer edge, centred on the pin strip, as the kit's pads
    # expect. The PCell is drawn about its centre.
    for instance, box in pads:
        centre = pya.Vector(int(round((box[0] + box[2]) / 2 / dbu)), int(round((box[1] - size / 2) / dbu)))
        cell.insert(pya.CellInstArray(bond_index, instance.trans * pya.Trans(centre)))
    print("bond_pads: placed %d bond pads of %g x %g um" % (len(pads), size, size))

    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(output, options)
    print("bond_pads: wrote %s" % output)


def check():
    layout, cell = read(input)
    pins = outer_pins()
    pads = pad_instances(layout, cell, pins)
    dbu = layout.dbu

    def region(key):
        index = layout.find_layer(*key)
        if index is None:
            return pya.Region()
        return pya.Region(cell.begin_shapes_rec(index))

    # find the sealed area
    inside = region(EDGE_SEAL).merged().holes()
    if inside.is_empty():
        fail("%s has no seal ring" % input)
    inside.merge()

    # Take the openings inside the seal ring and the metal of their bond pads.
    openings = (region(PASSIV) & region(DFPAD) & inside).merged()
    metal_index = layout.find_layer(*TOP_METAL2)
    bond_metal = pya.Region()
    for marker in region(DFPAD).merged().interacting(openings).each():
        box = marker.bbox()
        metal = pya.Region(cell.begin_shapes_rec_overlapping(metal_index, box)) & pya.Region(marker)
        if not (pya.Region(marker) - metal).is_empty():
            fail("bond pad at %s is not all TopMetal2" % box.to_dtype(dbu))
        bond_metal += metal
    bond_metal.merge()

    # Hold each pad's pin to one bond pad: a strip just outside the pin's outer edge must lie
    # in bond pad metal that has one opening and stays out of the pad.
    probe = int(round(PROBE_UM / dbu))
    used = set()
    errors = 0
    for instance, box in pads:
        name = instance.cell.name
        edge = pya.Box(int(round(box[0] / dbu)), -probe, int(round(box[2] / dbu)), 0)
        strip = pya.Region(edge.transformed(instance.trans))
        metal = bond_metal.interacting(strip)
        place = instance.trans.disp.to_dtype(dbu)
        if metal.is_empty() or not (strip - metal).is_empty():
            print("bond_pads: ERROR pad %s at %s has no bond pad along its pin" % (name, place))
            errors += 1
            continue
        hits = openings.interacting(metal)
        if hits.count() != 1:
            print("bond_pads: ERROR pad %s at %s has %d openings on its bond pad" % (name, place, hits.count()))
            errors += 1
            continue
        if not (hits & pya.Region(instance.bbox())).is_empty():
            print("bond_pads: ERROR the opening at pad %s at %s lies over the pad" % (name, place))
            errors += 1
        used.add(str(hits.bbox()))
    stray = [opening for opening in openings.each() if str(opening.bbox()) not in used]
    for opening in stray:
        print("bond_pads: ERROR opening at %s has no pad" % opening.bbox().to_dtype(dbu))
    errors += len(stray)

    # check the space to the seal ring
    space = int(round(SEAL_SPACE_UM / dbu))
    near = openings - inside.sized(-space)
    if not near.is_empty():
        print("bond_pads: ERROR %d openings within %g um of the seal ring" % (near.count(), SEAL_SPACE_UM))
        errors += 1
    if errors:
        fail("%d faults in %d pads and %d openings" % (errors, len(pads), openings.count()))

    sizes = sorted({"%g x %g" % (p.bbox().width() * dbu, p.bbox().height() * dbu) for p in openings.each()})
    edge_space = min(min(p.bbox().left - inside.bbox().left, inside.bbox().right - p.bbox().right,
                         p.bbox().bottom - inside.bbox().bottom, inside.bbox().top - p.bbox().top)
                     for p in openings.each()) * dbu
    print("bond_pads: %d pads, each with one bond pad on its pin; openings %s um, %.2f um or more from the seal ring"
          % (len(pads), ", ".join(sizes), edge_space))


if step == "place":
    place()
elif step == "check":
    check()
else:
    fail("unknown step %s" % step)

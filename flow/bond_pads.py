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
# Pad.fR, the kit's recommended exit length of metal from the bond pad
EXIT_UM = 7.0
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
    pcell_index = layout.add_pcell_variant(library, declaration.id(), parameters)

    # Draw each pad cell's bond pad in the pad's own frame, outside its outer edge and centred
    # on the pin strip. The opening stands off by the exit length, and TopMetal2 as wide as the
    # pin joins it to the strip, because the strip is only 3 um deep and leaves Pad.fR short
    # inside the pad. The PCell is drawn about its centre.
    bond_cells = {}
    exit_length = int(round(EXIT_UM / dbu))
    for name in sorted({instance.cell.name for instance, box in pads}):
        left, right = int(round(pins[name][0] / dbu)), int(round(pins[name][2] / dbu))
        bond_cell = layout.create_cell("granulite_bond_pad_%s" % name.replace("sg13g2_", ""))
        centre = pya.Vector((left + right) // 2, -exit_length - int(round(size / 2 / dbu)))
        bond_cell.insert(pya.CellInstArray(pcell_index, pya.Trans(centre)))
        bond_cell.shapes(layout.layer(*TOP_METAL2)).insert(pya.Box(left, -exit_length, right, 0))
        bond_cells[name] = bond_cell.cell_index()

    # place one on each pad
    for instance, box in pads:
        cell.insert(pya.CellInstArray(bond_cells[instance.cell.name], instance.trans))
    print("bond_pads: placed %d bond pads of %g x %g um, %g um of exit metal" % (len(pads), size, size, EXIT_UM))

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

    # Take the openings inside the seal ring, their pad markers and the TopMetal2 around them.
    openings = (region(PASSIV) & region(DFPAD) & inside).merged()
    markers = region(DFPAD).merged().interacting(openings)
    metal_index = layout.find_layer(*TOP_METAL2)
    reach = int(round(2 * EXIT_UM / dbu))
    metal = pya.Region()
    for marker in markers.each():
        box = marker.bbox().enlarged(reach, reach)
        metal += pya.Region(cell.begin_shapes_rec_overlapping(metal_index, box)) & pya.Region(box)
    metal.merge()
    if not (markers - metal).is_empty():
        fail("%d bond pad markers are not all TopMetal2" % (markers - metal).count())

    # Hold each pad's pin to one bond pad: the exit length outside the pin's outer edge must be
    # TopMetal2 outside the pad marker, and the strip beyond it bond pad metal with one opening
    # that stays out of the pad.
    probe = int(round(PROBE_UM / dbu))
    exit_length = int(round(EXIT_UM / dbu))
    used = set()
    errors = 0
    for instance, box in pads:
        name = instance.cell.name
        left, right = int(round(box[0] / dbu)), int(round(box[2] / dbu))
        exit_region = pya.Region(pya.Box(left, -exit_length, right, 0).transformed(instance.trans))
        strip = pya.Region(pya.Box(left, -exit_length - probe, right, -exit_length).transformed(instance.trans))
        place = instance.trans.disp.to_dtype(dbu)
        if not (exit_region - metal).is_empty() or not (exit_region & markers).is_empty():
            print("bond_pads: ERROR pad %s at %s has no %g um of exit metal along its pin" % (name, place, EXIT_UM))
            errors += 1
            continue
        if not (strip - (metal & markers)).is_empty():
            print("bond_pads: ERROR pad %s at %s has no bond pad along its pin" % (name, place))
            errors += 1
            continue
        hits = openings.interacting(markers.interacting(strip))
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

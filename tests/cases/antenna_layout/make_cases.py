# Cases for the layout antenna check (scripts/antenna_layout.py), written with KLayout:
#   klayout -b -r tests/cases/antenna_layout/make_cases.py -rd out=DIR
# Each case is one gate of 0.2 um2 (GatPoly over Activ) whose poly is joined through a contact
# to Metal1 and through Via1 to a Metal2 plate of 50 um2, a cumulative ratio of about 250
# against the deck's 200 on Metal2 and above.
#   diode_m1.gds   an n diode of 1 um2 joined on Metal1: passes
#   no_diode.gds   no diode: fails Ant.b from Metal2 up
#   diode_m3.gds   the diode joined only through Metal3, so the Metal2 plate meets it one layer
#                  too late: fails Ant.b on Metal2, and the kit's own deck passes it
import pya

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = \
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(pya.DBox(x1, y1, x2, y2))


def make(path, diode):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # transistor: Activ 2 x 0.5 um crossed by GatPoly 0.4 um wide, gate area 0.2 um2
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 0.5)
    box(top, layout, GATPOLY, 0.8, -0.3, 1.2, 1.2)
    # poly landing with a contact to Metal1, then Via1 to the Metal2 plate
    box(top, layout, GATPOLY, 0.7, 1.2, 1.3, 1.8)
    box(top, layout, CONT, 0.92, 1.42, 1.08, 1.58)
    box(top, layout, METAL1, 0.7, 1.2, 1.3, 2.6)
    box(top, layout, VIA1, 0.9, 2.2, 1.1, 2.4)
    box(top, layout, METAL2, 0.0, 2.0, 10.0, 7.0)
    if diode == "m1":
        # diode Activ 1 x 1 um beside the gate, contact and Metal1 to the gate's Metal1
        box(top, layout, ACTIV, 3.0, 0.0, 4.0, 1.0)
        box(top, layout, CONT, 3.42, 0.42, 3.58, 0.58)
        box(top, layout, METAL1, 1.3, 0.3, 3.7, 0.7)
        box(top, layout, METAL1, 0.7, 0.3, 1.3, 1.2)
    elif diode == "m3":
        # diode far from the plate, up to Metal3 and back over the plate's edge
        box(top, layout, ACTIV, 20.0, 0.0, 21.0, 1.0)
        box(top, layout, CONT, 20.42, 0.42, 20.58, 0.58)
        box(top, layout, METAL1, 20.2, 0.2, 20.8, 2.6)
        box(top, layout, VIA1, 20.4, 2.2, 20.6, 2.4)
        box(top, layout, METAL2, 20.2, 2.0, 20.8, 2.6)
        box(top, layout, VIA2, 20.4, 2.2, 20.6, 2.4)
        box(top, layout, METAL3, 9.2, 2.0, 20.8, 2.6)
        box(top, layout, VIA2, 9.4, 2.2, 9.6, 2.4)
    layout.write(path)


out = globals().get("out") or "."
for name, diode in (("diode_m1", "m1"), ("no_diode", None), ("diode_m3", "m3")):
    make(f"{out}/{name}.gds", diode)
    print(f"antenna cases: wrote {out}/{name}.gds")

fill-23
=======

A gap fill of Metal2 to Metal5 after the kit's metal fill, tried on a copy of route-21's GDS
(commit d319f2a) with two cores. The routed database and every stage before the GDS are
unchanged. The same run looked at sign-off's grid and top-layer items of route-21.

Window coverage
---------------

The kit's density deck checks every 800 um window, stepped by 400 um from the die's lower left
corner, for at least 25% of each metal, fill included (MnFil.h). On route-21 the windows over
the bank columns missed it: M2Fil.h 5, M3Fil.h 1, M4Fil.h 1 and M5Fil.h 9, the lowest at
16.9% (Metal5, window 1,200 to 2,000 by 1,600 to 2,400 um).

The kit's metal fill places its squares (3.5 or 4 um, on a 5 or 6 um grid) on one fixed
grid. In the standard-cell rows between the bank columns the routed wires leave no gap that a
grid position fits, so Metal2 there had 13 to 18% and no fill at all. Over the SRAMs the
Metal5 straps of the macro grid (2.2 um, VDD and VSS in turn every 10 um) leave bands of
7.8 um, in which the
grid fits only the 1 um squares, which gave 22% of strap and 10% of fill. The SRAMs' own views
use Metal1 to Metal4 and leave Metal5 free.

``flow/metal_fill.py`` now runs after the kit's fill as the last step of ``make gds``. Tile by
tile (200 um), it takes the area inside the seal ring that is at least 0.42 um from drawn metal
and pins (MFil.c), 0.6 um from other fill (MFil.b, whose table value 0.6 is kept over the
rule's 0.42), 1 um from TRANS (MFil.d) and outside the no-fill, slit and NoMetFiller layers, and
fills it with squares and bars from 5 x 5 down to 1 x 1 um (MFil.a1 and a2), whose origin
follows each gap, bars along the layer's routing direction. Each macro is kept free on every
layer that its LEF names, so the SRAMs get Metal5 fill and nothing below. Placements are
snapped to the 0.005 um grid. The pass took 19 minutes on one core and added about 105,000
Metal2, 95,000 Metal3, 116,000 Metal4 and 190,000 Metal5 shapes (0.34, 0.34, 0.50 and
1.10 mm2). The GDS grew from 165 to 175 MB.

.. list-table::
   :header-rows: 1

   * - layer
     - route-21: windows under 25%, lowest
     - with the gap fill: lowest window
     - global, before and after
     - highest window after (at most 75%)
   * - Metal2
     - 5, 18.6%
     - 27.5%
     - 35.35%, 39.18%
     - 45.9%
   * - Metal3
     - 1, 23.8%
     - 31.9%
     - 43.89%, 47.74%
     - 57.0%
   * - Metal4
     - 1, 21.6%
     - 35.2%
     - 44.61%, 50.28%
     - 57.7%
   * - Metal5
     - 9, 16.9%
     - 40.0%
     - 39.94%, 52.30%
     - 57.9%

The window figures come from the kit's density deck (``density.drc`` with the kit's rule
values, one thread, 21 minutes), which reports no marker on the filled copy, against the 16 of
route-21's sign-off run. Its global table gives 39.18%, 47.74%, 50.28% and 52.30% for Metal2
to Metal5, under the 60% of Mn.k, and Metal1, TopMetal1 and TopMetal2 are unchanged.

The spacing of the fill was checked in two runs on the whole filled copy:

.. list-table::
   :header-rows: 1

   * - run
     - rules
     - markers
   * - the kit's main deck, back end, one thread
     - Metal1 and Metaln (M1.a to M5.i, 30 rules) and Metaln:filler (MnFil.c, MnFil.a2)
     - 0
   * - a small runset of the filler rules of the kit's extra deck
     - MnFil.a1, a2, b (0.42 and 0.6), c, d, and fill over drawn metal, Metal1 to Metal5
     - 0

The main deck stopped after those tables at V1.a, with "'-': Argument needs to be a DRC
layer" in deep mode, so the via and top-metal tables did not run there. All 505,677
placements and the 23 fill cells lie on the 0.005 um grid.

Sign-off's drc check then ran on the filled copy (a scratch configuration with [files] on
route-21's database and the filled GDS, ``signoff run --only drc -j 2``, 35 minutes). It
holds the GDS to the database, runs the kit's front-end, back-end (off-grid included), well
and density decks, and found nothing:

::

    FAIL  drc          3 of 4 items passed, 2072 s
            fail pending/*: nothing fails under the pending row granulite:drc: remove the row

Its items gds/wires, gds/cells and deck ("ran 591 KLayout rules, density") pass with
drc_violations 0, against 16 on route-21. The kit's extra rules were left out, as configured.

Top layer
---------

Sign-off's routing check counts 38 nets on TopMetal2, above the Metal5 limit, for example
``disp_de on TopMetal2 at 2838.500 1781.000 um``. These are the chip ports. The floorplan puts
each port on its pad's outer pin (``place_io_terminals``), which the pad's LEF draws on every
layer from Metal2 to TopMetal2, and the port takes the highest, a 3 x 70 um strip at the die
edge. route-21's final DEF holds no TopMetal1 or TopMetal2 segment and no TopVia in its signal
nets, and sign-off's own figures give 0 um of signal wire on both layers. The only TopMetal2 in
the DEF belongs to the VDD and VSS straps.

``make top-layer`` (``scripts/check_top_layer.py``) reads the final database and decodes every
signal net's wire, special wires and ports. A wire or via above Metal5 fails, and so does a
port above it unless it lies on a pin shape of the pad on its own net. On route-21 it passes:

::

    check_top_layer: 77460 signal nets, 2865781 wire points and vias, 38 port shapes
    check_top_layer: 38 port shapes above Metal5 lie on their pads' own pins
    check_top_layer: PASS: no signal wire, via or port above Metal5 outside the pads' pins

On a copy of the database with one TopMetal1 wire added to a new signal net and the
disp_hsync port moved 100 um into the core, it fails with exit 1:

::

    check_top_layer:   port disp_hsync on TopMetal2 at (2737.000, 2080.000), off its pad's pin
    check_top_layer:   bad_topmetal_net wire on TopMetal1 at (1000.000, 1500.000)
    check_top_layer: FAIL: 2 signal shapes above Metal5

Grid
----

The grid check fails on four nets, ``IO_CORNER_NORTH_WEST_INST.vdd_RING``, ``vss_RING``,
``iovdd_RING`` and ``iovss_RING``, with "has no block pin (define_pdn_grid -pins) and no
power.sources". They hold the supply pins of all 352 pad-ring cells. The floorplan ties the
pads' vdd, vss, iovdd and iovss pins to VDD, VSS, IOVDD and IOVSS only after
``connect_by_abutment``, which has by then put the abutted pins on nets of its own, and
``global_connect`` leaves connected pins alone. So IOVDD and IOVSS have no pin at all, and VDD
and VSS hold only the core's pins.

This is more than a missing setting. The core ring (TopMetal1 and TopMetal2) has no metal to
any supply pad, since ``-connect_to_pads`` found no pad pin on VDD or VSS. route-21's GDS has
nothing between the ring's north edge at 2,634.3 um and u_pad_vdd_n0 at 2,660 um, nor on the
west between the pads' ring at 318 um and the core ring at 345.24 um, where only signal wires
cross. LVS cannot see it, because the database and the GDS agree. VDD and VSS pass "fed" only
because [power] sources.VDD and sources.VSS put their feed points on the core ring.

The check needs a block pin or feed points for each of the four nets. A scratch copy of the
configuration with feed points on each supply pad's own pin shape (TopMetal2, 5 points for
vdd and vss, 4 for iovdd and iovss) and [files] on route-21's build passed both checks
(``signoff run --only grid,ir -j 1``, 20 minutes):

::

    FAIL  grid         15 of 16 items passed, 1087 s
            fail pending/*: nothing fails under the pending row granulite:grid: remove the row
    PASS  ir           2 of 2 items passed, 1179 s
            note: not analysed, since they feed no logic cell or macro: IO_CORNER_NORTH_WEST_INST.iovdd_RING, ...

IR drop stays at 0.26992% on VDD and 0.25467% on VSS. With the VDD and VSS feed points moved
onto the supply pads' pins, which are on the ring nets and not on VDD or VSS, the grid check
still gave "fed/VDD: has a way in", so a feed point is not held to its net's wires and the
grid check cannot show the gap. This configuration change is therefore not taken on its own:
it would clear the grid check and hide the unconnected core.

The change proposed is in the flow. Tying the pads' supply pins before ``connect_by_abutment``
was tried on a scratch copy through the floorplan and power-grid stages: the ring nets are
gone, and VDD, VSS, IOVDD and IOVSS each hold 352 pad pins. ``-connect_to_pads`` still drew
no shape between the core ring and the pads, also with ``-connect_to_pad_layers`` and the
supply pad masters named. The pads' vdd and vss pins end 2 um short of the pad's core edge,
which is the likely reason. The straps from the core ring to the supply pads need a step of their own. Then VDD and
VSS take their feed points on the supply pads instead of the core ring, and IOVDD and IOVSS on
the I/O supply pads, or each net gets block pins on its pads.

Not checked
-----------

- ``make gds`` with the new step on a fresh build. Its input there is the output of the
  front-end merge, which is what route-21's final GDS is, so only the call was not run.
- The kit's extra deck in full. Its filler rules ran in the small runset above.
- The flow change for the pad supplies, and the straps from the core ring to the pads.

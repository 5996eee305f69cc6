padsupply-24
============

The pad ring's supply pins and the straps from the core ring to the core supply pads, run
through the power grid stage (``make pdn``, two threads) on a fresh synthesis of 7cc5b59. The
full flow to GDS was not run, because the machine was taken by a release run.

Cause
-----

The floorplan tied the pads' vdd, vss, iovdd and iovss pins to VDD, VSS, IOVDD and IOVSS after
``connect_by_abutment``. By then abutment had put every pin of the ring on one of four nets of
its own (``IO_CORNER_NORTH_WEST_INST.vdd_RING`` and the like, 344 pins each), and
``global_connect`` leaves a connected pin alone. IOVDD and IOVSS held no pin, and VDD and VSS
only the core's. With no pad pin on VDD or VSS, ``add_pdn_ring -connect_to_pads`` drew nothing,
so the core ring ended 26 um short of the north pads and 25 um short of the west pads, with no
metal across the gap.

Fix
---

The floorplan now ties the ring's supply pins before ``connect_by_abutment``. The four ring
nets are gone, and VDD, VSS, IOVDD and IOVSS each hold the 344 pins of the pad ring.

``-connect_to_pads`` then joins the west and east pads' TopMetal1 supply rails to the core ring
with TopMetal2 straps and TopVia2 arrays (12 VDD and 52 VSS on the west, 14 and 52 on the east),
but none on the north side. On the west it leaves out the vdd pins of the two vdd pads. It
does join the two west vss pads, at 13.33 um.

A step of its own in ``flow/pdn.tcl`` straps every core supply pad that is still unjoined. It
reads the pad's supply pin from the pad LEF, runs a strap from the pin across the far edge of
its own net's ring side, and places TopVia2 arrays (0.9 um cuts at 1.06 um, 0.5 um enclosure)
where the strap changes layer. A strap is 20 um wide where it fits and never narrower than the
10 um ring. It keeps the TopMetal1 spacing (1.64 um) and the TopMetal2 table (2 um, or 5 um
beside a shape over 5 um wide for a run of more than 50 um) to every other shape, those of its
own net included. The stage now takes 33 s in place of 7 s. Its log gives the straps drawn:

::

    pdn: strap u_pad_vdd_n0/vdd to the VDD ring on TopMetal2 955.00 2703.68 975.00 2778.50, 0 TopVia2 cuts
    pdn: strap u_pad_vdd_w0/vdd to the VDD ring on TopMetal2 281.50 970.00 355.24 988.00, 45 TopVia2 cuts
    pdn: strap u_pad_vss_n0/vss to the VSS ring on TopMetal1 1119.50 2688.68 1136.50 2760.00, 40 TopVia2 cuts
    pdn: u_pad_vss_w0/vss joined to the VSS ring by -connect_to_pads on TopMetal2 300.00 1137.99 370.24 1151.32
    pdn: 8 straps drawn, 10 core supply pads, 0 without a strap to the core ring

On the north side the VDD strap is TopMetal2 and lands on the VDD ring without a via. The VSS
strap is TopMetal1, because the pad's vss pin has no TopMetal2 near the core. It crosses the
VDD ring and drops onto the VSS ring through a TopVia2 array. The straps on the west run on
TopMetal2 and drop onto the TopMetal1 ring. The narrowest strap, 17 um on TopMetal1, carries
255 mA at the layer's 15 mA/um, against the 34 mA that the core draws in all (41.2 mW at
1.2 V in release-19).

.. image:: padsupply-24.png

The picture shows u_pad_vss_n0 (TopMetal1 blue, TopMetal2 red, TopVia2 white). The strap leaves
the pad's vss rail at the bottom, crosses the VDD ring and ends on the VSS ring in its via array,
between two core TopMetal1 stripes.

Checks
------

The power grid stage fails when a core supply pad's supply pin is not on VDD or VSS, or no strap
of at least 10 um overlaps both the pin and the ring, on one layer or through TopVia2 cuts of the
net, at the width and spacing rules above. It also runs ``check_power_grid`` on IOVDD and IOVSS
now. With the strap of u_pad_vdd_n1 left out (a scratch copy of the stage script), it stopped:

::

    pdn: u_pad_vdd_n1/vdd has no strap to the VDD ring
    pdn: 7 straps drawn, 10 core supply pads, 1 without a strap to the core ring
    pdn: ERROR 1 of 10 core supply pads are not joined to the core ring

On the floorplan of 7cc5b59, whose pad pins are on the ring nets, it stopped with
``pdn: ERROR u_pad_vdd_n0/vdd is not on VDD``.

The pad ring and the grid were streamed without the standard cells and macros (a DEF written
from the power grid database with those instances removed, then ``flow/stream_gds.py``) and
run through the kit's KLayout deck with the tables topmetal1, topvia2, topmetal2 and metalslits
over the whole chip (21,391 TopMetal1 polygons). It reported no violation. A first version of
the step, run on windows clipped around the supply pads, failed TM2.b (a strap 0.12 um from a
VDD stripe of the core grid) and TV2.a and TV2.b (a strap's vias on top of those of
``-connect_to_pads``), which is why a strap now keeps its spacing to its own net too.

Sign-off's grid check was run on the power grid database with a scratch copy of the
configuration whose [files] name it:

.. list-table::
   :header-rows: 1

   * - database and configuration
     - grid check
   * - 7cc5b59's flow, feed points on the core ring
     - 11 of 15 items, fed fails on the four ring nets
   * - this flow, feed points on the supply pads
     - 11 of 11 items, IOVDD and IOVSS fed and connected
   * - 7cc5b59's flow, feed points on the supply pads
     - error: power.sources names IOVDD and IOVSS, which the database lacks
   * - this flow with the eight straps removed
     - 11 of 11 items

The last row shows that the grid check cannot see a missing strap. VDD stays one net through
the pad ring's own rails and the straps of ``-connect_to_pads``, and a feed point is not held to
the net's wires. The stage's own check is therefore the one that guards the straps.

[power] now puts the feed points on the supply pads: for VDD on each vdd pad's TopMetal2 pin
where its strap lands, for VSS on each vss pad's TopMetal1 pin under its strap, and for IOVDD
and IOVSS on the TopMetal2 rail pin of each I/O supply pad.

Not checked
-----------

- The stages after the power grid, the final GDS and the full sign-off. The final databases of
  release-19 and route-21 still hold the ring nets, so the grid and ir checks on them stop on
  the new feed points until the chip is rebuilt.
- Static drop from the supply pads. The ir check was not run on a database from this flow.
- The kit's full deck on the straps. Only the four top-layer tables ran, on a GDS without the
  core cells.
- The straps that ``-connect_to_pads`` draws to the signal pads, beyond the DRC tables above.

bondpad-39
==========

Bond pads on the 56 pads, added by a new step of ``make gds`` (``flow/bond_pads.py``) and
built from release 1.2's final DEF (commit a8e8b6c), which was copied into the build folder
with its database. Only the GDS stage ran (``make -o final gds``, one core), and sign-off ran
drc and lvs on each result (``signoff run --only drc,lvs -j 4``). The routed database is
release 1.2's, unchanged.

Bond pads
---------

The step places the kit's bond pad PCell (SG13_dev ``bondpad``, square, 70 um, TopMetal2
only, with its no-fill layers) on each pad after the stream-out and before the seal ring.
Each bond pad is centred on its pad's outer pin strip (5 to 75 um across the pad cell, 3 um
deep on TopMetal2, as in the pad LEF and GDS) and is as wide as it. The passivation opening is
65.8 um square, 2.1 um inside the metal. The PCell's no-fill layers reach 10 um past the metal
on Activ, GatPoly and Metal1 to TopMetal2, and the kit's fill, the Activ and GatPoly fill and
the gap fill all keep out of them.

A check on the sealed layout fails the stage when a pad has no TopMetal2 exit and bond pad
along its pin's full width, when a bond pad holds other than one opening or its opening lies
over the pad, when an opening has no pad, and when an opening comes within 25 um of the seal
ring (Pad.dR). On the build below it printed:

::

    bond_pads: placed 56 bond pads of 70 x 70 um, 7 um of exit metal
    bond_pads: 56 pads, each with one bond pad on its pin; openings 65.8 x 65.8 um, 28.70 um or more from the seal ring

It failed, with exit 1, on three bad copies of the sealed layout: one bond pad deleted, one
moved 5 um along its side, and the first version's layout below, which has no exit metal.

::

    bond_pads: ERROR pad sg13g2_IOPadOut16mA at 2920,1962 has no 7 um of exit metal along its pin
    bond_pads: ERROR 1 faults in 56 pads and 55 openings

    bond_pads: ERROR pad sg13g2_IOPadOut16mA at 579,2920 has no 7 um of exit metal along its pin
    bond_pads: ERROR opening at (591.1,2929.1;656.9,2994.9) has no pad
    bond_pads: ERROR 2 faults in 56 pads and 56 openings

    bond_pads: ERROR 112 faults in 56 pads and 56 openings

Exit metal
----------

The first version abutted each bond pad on its pad's outer edge. LVS passed 26 of 26 items
in 2,271 s, with no device from the bond pads. DRC failed on Pad.fR, the kit's recommended
7 um of metal leaving a bond pad:

::

    fail rule/Pad.fR_TM2: 83 of '6.9. Pad.fR_TM2 : Min. recommended TM2 exit length is 7.0 um'
         at (446.00, 145.00) in granulite_chip, (619.00, 145.00) in granulite_chip, ...

Each marker is a 70 x 4 um strip inside a pad, from 3 to 7 um beyond its outer edge (for
example 411 to 481 by 143 to 147 um on the south side). The pad's TopMetal2 there is only the
3 um pin strip, and sign-off counted every marker.

The bond pad now stands 7 um off the pad, and a 70 x 7 um TopMetal2 exit joins it to the pin
strip. The bond pad spans 63 to 133 um from the die edge, and its opening keeps 28.7 um from
the seal ring's inner edge, 36.4 um inside the die edge.

Results
-------

On the build with exit metal both checks pass:

::

    PASS  drc          3 of 3 items passed, 1914 s
    PASS  lvs          26 of 26 items passed, 2164 s
    top/granulite_chip: compared 181353 instances, 83351 nets and 38 ports
    devices: 0 devices or device layers are drawn outside the netlist's cells

LVS extracts no device from the bond pads, so the flow needs nothing for them on that side.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - bond pads abutting
     - bond pads with exit metal
   * - GDS stage
     - 1,732 s
     - 1,548 s
     - 1,565 s
   * - final.gds
     - 186.9 MB
     - 184.6 MB
     - 184.5 MB
   * - Activ and GatPoly fill
     - 82,277 shapes
     - 64,773 shapes
     - 63,403 shapes
   * - Activ density (at least 35%)
     - 41.21%
     - 39.05%
     - 38.88%
   * - GatPoly density (at least 15%)
     - 17.17%
     - 15.86%
     - 15.76%
   * - Metal2 density (at least 35%)
     - 39.03%
     - 36.76%
     - 36.63%
   * - drc
     - pass
     - fail, 83 Pad.fR_TM2
     - pass, 1,914 s
   * - lvs
     - pass, 26 of 26
     - pass, 26 of 26
     - pass, 26 of 26, 2,164 s

The no-fill square of each bond pad (90 um, 0.45 mm2 in all) lies in the band between the seal
ring and the pads, which the Activ and GatPoly fill had covered densely. GatPoly keeps
0.76 points over its minimum, and a larger keep-out around the bond pads would need a look at
it first. Sign-off's density deck found no window under its limits on either build.

Not checked
-----------

- A build from a clean checkout. The stages before the GDS are release 1.2's.
- The kit's extra rules, which sign-off leaves out over 10,000 cells. Pad.d, Pad.dR and
  Pad.d1R are not in the main deck, and the step's own check holds the openings to Pad.dR.
- The other sign-off checks, and the bonding diagram with the package.

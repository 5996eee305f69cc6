eco-20
======

Two experiments on route-18's routed database (RTL 9e59808): a fit of the estimated wire
capacitance to the extracted nets, and one ECO round that routes the whole design again after
the repair (``ECO_ROUTE=full`` in flow/eco.tcl, six threads). Neither ran through ``make``.

Estimated against extracted wires
---------------------------------

On the worst routed path of route-18 the weak cells drive nets that the placement estimate put
at a third to a half of their extracted capacitance:

.. list-table::
   :header-rows: 1

   * - driver
     - HPWL (um)
     - placement estimate (fF)
     - global-route estimate (fF)
     - extracted (fF)
   * - ``_108344_/Y`` (nand4_1)
     - 512
     - 88.8
     - 168.6
     - 236.2
   * - ``_108334_/Y`` (a22oi_1)
     - 467
     - 80.6
     - 103.8
     - 190.7
   * - ``_062475_/Y`` (a21oi_1)
     - 553
     - 95.7
     - 165.1
     - 246.7
   * - ``place26350/X`` (buf_1)
     - 701
     - 121.5
     - 187.4
     - 304.1

Part of this is the detour around the banks, which block Metal2 to Metal4. The rest is the
layer capacitance. ``scripts/fit_wire_cap.py`` fits one capacitance per layer to the DEF's
wire lengths and the SPEF's net totals over the 39,981 signal nets longer than 20 um
(relative rms residual 0.147)::

    Metal2   0.15015 fF/um over 1,000,817 um
    Metal3   0.19282 fF/um over 1,761,114 um
    Metal4   0.19987 fF/um over 1,425,763 um
    Metal5   0.18937 fF/um over 1,254,269 um
    weighted 0.18603 fF/um

The kit's estimate for Metal5 is 0.0857 fF/um, and the kit's figures predicted 82% of the
extracted total. Sign-off also scales the extracted capacitance by 1.12 at the slow corner
and by 0.88 at the fast one (its parasitics check reports 1,260.7, 1,125.6 and 990.6 pF of
wire). ``set_parasitics`` now takes the fitted figures with those factors per corner, and the
ECO's extraction writes its SPEF with the slow factor (commits dc40aef and 77b3e5b).

ECO round with a full route
---------------------------

route-18's incremental ECO route had ended global routing with congestion and stopped at
25,536 violations. This round repaired the same way (420 buffers, 170 resized cells, 15 hold
buffers, with the wide legalization) and then dropped every signal wire and routed the chip
again. Global routing ended with 1,349 overflowed edges against route-18's 431, and detailed
routing took 2,589 s::

    40245. 15892. 15108. 945. 202. 159. 154. 137. 129. 129. 116.

The 116 violations left are 105 Metal4 shorts and a few spacing errors, on 12 signal nets
shorted to VDD or VSS. The flow's extraction with the slow corner's factor gives:

.. list-table::
   :header-rows: 1

   * - database
     - slow WNS (ns)
     - slow TNS (ns)
     - slow hold (ns)
   * - route-18, detailed routing
     - -6.167
     - -568.3
     - -0.393
   * - after the repair and a full route
     - -4.079
     - -813.3
     - -0.078

The worst path gained 2.1 ns, but the total got worse by 245 ns, since every net took a new
route and the repair had been sized on the old ones. The full route is therefore not taken
as the ECO's default: the stage keeps ``ECO_ROUTE=incremental``, and ``ECO_ROUTE=full`` stays
as an option.

Leftover violations
-------------------

Commit 5f55b5c made detailed routing and the ECO drop the wires of the signal nets in their
last violations and route once more. On this database the 12 nets of the 116 violations were
dropped and routed again. That route took 943 s and left 86 violations, still Metal4 shorts
of the same nets to VDD and VSS around (1,050, 1,518) and (1,100, 1,456) um, where the bank
columns meet the band of smaller macros and global routing is most congested. The second
route helps where a net is only unlucky. It does not clear a crowded corner, and in route-21
it raised 6 violations to 18, so the step was taken out again (commit 739791a).

Not checked
-----------

No sign-off run was made on either database, and the fitted capacitance was not checked on
another layout.

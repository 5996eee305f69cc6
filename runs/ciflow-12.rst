ciflow-12
=========

The CI flow (``make ci-flow``, four threads) on the RTL and flow of commit 731e95e: the third
cuts of the line encoder and line decoder, the crossing fixes of the host bridge, clock and
reset unit, control registers and display timing, clock gates inferred in synthesis, and
tie cells shared after global placement.

Area
----

.. list-table::
   :header-rows: 1

   * - netlist
     - synthesized area (um2)
     - flops
     - clock gates
     - tie cells
   * - e74131f (place-10)
     - 1,158,741
     - 8,838
     - 2
     - 4,923
   * - 67006ca (full-11)
     - 1,045,661
     - 8,321
     - 2
     - 4,802
   * - this commit
     - 977,926
     - 8,415
     - 170
     - 4,730 before sharing, 592 after

Yosys's clockgate pass puts an sg13g2_slgcp_1 in front of each group of four or more flops
that share an enable, which removes the multiplexer that the kit's enable-less flops need on
every enabled bit. 168 gates were inferred. In a trial synthesis of 67006ca the pass took the area from
1,045,661 to 986,641 um2 (5.6%). Their test enables are tied low in synthesis and joined to
scan_en at the floorplan, so shift reaches every flop behind them. The floorplan check now
counts them.

Each flop without a reset had its own tie cell on its reset pin. After global placement the
scan chain stage lets one tie cell drive up to eight nearby pins, which removed 4,138 cells
and about 22,500 um2.

At global placement the cells fill 62.6% of the rows (66,702 cells, 1,130,573 um2), against
75.7% on 67006ca's first global placement and 53% in the specification. About three points
of that are buffers that the timing-driven placement keeps.

Checks
------

The floorplan check, the mode checks and the early sign-off run all pass, with the
utilization listed as open::

    check_floorplan: core 2200 um, 66702 cells, 1130573 um2 in 1805789 um2 of rows, utilisation 62.6%
    check_floorplan: OPEN utilisation 62.6% is more than 5 points from 53% (listed in signoff/pending ...)
    check_floorplan: scan_en reaches all 8415 scan enables through buffers
    check_floorplan: scan_en opens all 168 inferred clock gates
    check_floorplan: PASS
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          31 of 31 items passed
    PASS  constrained  26 of 26 items passed

The chain part of the floorplan check was seen to fail on a copy of a stitched database in
which one scan input of chain 3 was moved onto chain 2's head and one scan enable onto a
flop output::

    check_floorplan: FAIL chain 2 forks after 0 flops into 2 scan inputs
    check_floorplan: FAIL chain 3 ends on u_core\/u_tile_encoder\/piece_data\[38\]_reg, which does not drive disp_rgb[3]
    check_floorplan: FAIL chains of 0 to 1105 flops are not balanced within 2%
    check_floorplan: FAIL the chains hold 7127 of 8838 scan flops
    check_floorplan: FAIL scan_en reaches 8837 of 8838 scan enables through buffers

At global placement, slow-corner WNS is -3.517 ns and TNS -103.9 ns, against -3.339 ns and
-365.3 ns on 67006ca. Timing after placement repair is in route-13 and route-14.

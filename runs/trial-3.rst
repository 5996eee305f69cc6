trial-3
=======

This run took a trial netlist through every stage to placement, to try the flow and the
constraints while the full netlist was too large to place. The trial netlist is the whole RTL
except the line encoder, which was replaced by a register stand-in kept in the build folder, so
its figures are not the chip's. It has 107,145 cells and 1.95 mm2 of cells after scan
replacement (11,961 scan flops).

At the 2,100 um core the floorplan stage stopped::

    floorplan: rows 1390852 um2, cells 1949451 um2, utilisation 140.2% (target 53%)
    floorplan: ERROR the cells need 140% of the rows at a core of 2100 um

The run was repeated at a 2,620 um core (``CORE_SIDE=2620``), outside the specified bounds of
2,050 to 2,200 um, where the rows hold 3.75 mm2 and the floorplan reads 52.0%. The setup repair
was limited to two passes in this run and the later steps were resumed from the saved global
placement, so the stage times below are not one make run.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - slow WNS (ns)
     - slow TNS (ns)
     - hold WNS slow / fast (ns)
     - cells
   * - global placement (timing-driven)
     - 443 s
     - -68.41
     - -5,894
     - -0.671 / -0.285
     - 154,968
   * - repair_design
     - 45 s
     - -72.03
     - -6,290
     - -0.673 / -0.285
     - 155,189
   * - repair_timing, setup and hold
     - 518 s
     - -63.46
     - -4,874
     - 0.035 / 0.030
     - 156,400

Global placement ended at an overflow of 0.099. The timing-driven step added 34% of cell area
in buffers. After repair the cells fill 64.7% of the rows. In mode mbist the same database reads
the same WNS and TNS. check_placement passed.

Long paths
----------

Every path group misses by far more than the -0.49 ns target. These are RTL paths, listed
at the slow corner after repair:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - logic depth
     - from
     - to
   * - -63.46
     - 277
     - u_core/u_tile_decoder/u_line_decoder/chain[106]_reg
     - u_core/u_tile_decoder/u_line_decoder/chain[113]_reg, line_length, pixel_data
   * - -29.15
     - 144
     - u_core/u_scanout_decoder/u_line_decoder/chain[65]_reg
     - u_core/u_scanout_decoder/pixel_data[2]_reg
   * - -2.83
     - 5
     - u_core/flash_master_oe[0]_reg
     - flash_io[3]
   * - -1.76
     - 47
     - u_core/u_render_engine/box_x0[0]_reg
     - u_core/flash_address[23]_reg
   * - -1.69
     - 57
     - u_core/u_scanout_decoder/line_q[5]_reg
     - u_core/u_tile_scheduler/in_flight[63]_reg (280 endpoints)

The flash output misses are read with ideal clocks, which leave out the output pad delay that
the forwarded flash_sck also carries. They must be judged again after the clock tree.

Checks seen to fail
-------------------

Each check of the flow was run once on a bad input and stopped its stage:

- an SDC with a misspelt cell name::

    [WARNING STA-0349] instance 'u_core/u_clock_reset/u_no_such_mux/u_cell' not found.
    place: ERROR /var/cache/granulite/flow/badinput/unmatched.sdc names 1 objects that do not exist

- an SDC without the display output delays::

    Warning: There are 21 unconstrained endpoints. disp_de
    place: ERROR check_setup found 19 problems in the constraints

- a copy of the placed database with the display list turned to R180::

    macro check: u_core\/u_display_list\/u_sram\/u_macro status PLACED, orientation R180
    place: ERROR 1 macros placed illegally

- ``make check_floorplan`` on the same copy::

    check_floorplan: FAIL utilisation 64.7% is more than 5 points from 53%
    check_floorplan: FAIL macro u_core\/u_display_list\/u_sram\/u_macro has orientation R180
    check_floorplan: 2 misses

On the good database the floorplan check reported only the utilisation miss. Its pad order,
keep-out and layer checks passed.

Constraints
-----------

``signoff run signoff/granulite.toml --early`` on this placed database passed lock,
exceptions and constrained in all three modes and failed sdc, only on port entries that the
limits do not give::

    fail load/func: disp_de, disp_hsync, disp_pclk and 28 more: no [[timing.port]] gives load_ff (the SDC has 10000)
    fail input_delay/shift: flash_io[0], flash_io[1], flash_io[2] and 7 more: no [[timing.port]] gives input_ns (the SDC has [0, 10] ns as written at slow_1p08V_125C)
    fail output_delay/mbist: disp_de, disp_hsync, disp_rgb[0] and 16 more: no [[timing.port]] gives output_ns (the SDC has [-2, 45] ns as written at slow_1p08V_125C)

Not done: scan stitching, the clock tree, routing, and any judgment of shift mode beyond the
early run. In shift mode OpenSTA's check_setup still lists the bidirectional pads, whose
output enable test_mode holds off, and the enable pins of the two clock gates.

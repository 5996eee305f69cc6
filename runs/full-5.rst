full-5
======

This run took the RTL with the streamed line codec (commit 5eca1f2) through the flow. The
netlist has 137,411 cells and 2.07 mm2 of cells (2.28 mm2 after scan replacement of 14,500
flops), of which the line encoder has 34,415 cells and the scanout line decoder 20,063. At the
specified core of 2,100 um the floorplan stage stopped::

    floorplan: 14500 scan flops from 14500 flops, 0 left
    floorplan: rows 1390852 um2, cells 2278511 um2, utilisation 163.8% (target 53%)
    floorplan: ERROR the cells need 164% of the rows at a core of 2100 um

The same netlist fills 54.9% of the rows at 2,700 um, 51.0% at 2,760 um and 48.7% at 2,800 um.
The placement below is an experiment at 2,730 um (``CORE_SIDE=2730``), outside the specified
bounds, to get timing for the complete design.

Placement at 2,730 um
---------------------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - slow WNS (ns)
     - slow TNS (ns)
     - hold WNS slow / fast (ns)
     - cells
   * - global placement (timing-driven)
     - 1,357 s
     - -5.238
     - -4,219
     - -0.672 / -0.280
     - 162,916
   * - repair_design
     - 42 s
     - -5.300
     - -4,728
     - -0.673 / -0.280
     - 163,189
   * - repair_timing, setup and hold
     - 1,349 s
     - -4.166
     - -2,366
     - 0.034 / 0.028
     - 164,280

``make place`` took 2,750 s with 6 threads, synthesis 272 s, floorplan 10 s and the power
grid 11 s. Global placement ended at an overflow of 0.099, and its timing-driven step added
17.8% of cell area. check_placement passed. The fast corner has a setup WNS of +0.473 ns.
Mode mbist reads the same figures as func on this database. The worst endpoint is
``u_core/u_tile_scheduler/in_flight[26]_reg``, and 1,384 endpoints still miss at the slow
corner.

``make check_floorplan`` on the placed database failed only on utilisation, which grew from
52.9% at the floorplan to 59.5% after placement::

    check_floorplan: core 2730 um, 164280 cells, 2564927 um2 in 4309124 um2 of rows, utilisation 59.5%
    check_floorplan: FAIL utilisation 59.5% is more than 5 points from 53%

``signoff run signoff/granulite.toml --early`` on the first placement at this size passed lock,
exceptions and constrained and failed sdc only on the missing port entries described in
trial-3.rst (load_ff in every mode, shift-mode port budgets, display budgets in mbist)::

    SIGNOFF FAIL granulite (not signed off): 3 passed; failed: sdc; not applicable: placement; not run: design, ...

The picture (full-5.png) shows the placement density over the macros and the keep-out.

The first complete make run at this size showed setup repair stringing buffer chains on paths
that it could not close. The worst path (``line_q[5]_reg`` to ``tile_chunk_q[13][5]_reg`` in
the scanout decoder, 96 cells deep) held 85 ``rebuffer`` cells, and WNS got worse during
repair::

    place: after repair_design, slow: WNS -5.300 ns, TNS -4727.7 ns, hold WNS -0.673 ns
    place: after repair_timing, slow: WNS -5.950 ns, TNS -3838.7 ns, hold WNS 0.034 ns

On that database, removing the 320 ``rebuffer`` cells gave -4.331 ns, and one more pass of
sizing and pin swaps -4.202 ns with a TNS of -2,394 ns. The placement stage now does both
after its bounded setup repair, and the run was repeated with it.

Long paths
----------

The misses come from the RTL. Slow corner, after repair, from a first placement at this size
on an earlier state of the same RTL (136,698 cells, WNS -3.826 ns):

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - logic depth
     - endpoints
     - from
     - to
   * - -3.83
     - 57
     - 765
     - u_core/u_scanout_decoder/state_q[3]_reg
     - u_core/u_tile_scheduler/dirty_map[190]_reg
   * - -2.80
     - 51
     - 12
     - u_core/u_scanout_decoder/state_q[3]_reg
     - u_core/decode_tile[6]_reg, decode_slot, decode_buffer, decode_start
   * - -2.68
     - 40
     - 350
     - u_core/u_tile_decoder/u_line_decoder/bits[0]_reg
     - u_core/u_tile_decoder/u_line_decoder/bits[28]_reg
   * - -2.07
     - 36
     - 241
     - u_core/u_scanout_decoder/u_line_decoder/bits[9]_reg
     - u_core/u_scanout_decoder/u_line_decoder/bits[17]_reg
   * - -1.96
     - 33
     - 20
     - u_core/u_render_engine/command_word[21]_reg
     - u_core/u_render_engine/history_data[0][25]_reg
   * - -1.77
     - 43
     - 370
     - u_core/u_tile_encoder/u_line_encoder/field_q[7][7]_reg
     - u_core/u_tile_encoder/u_line_encoder/field_q[0][30]_reg
   * - -1.40
     - 36
     - 9
     - u_core/u_scanout_decoder/u_line_decoder/bits[9]_reg
     - u_core/u_scanout_decoder/line_length[7]_reg
   * - -0.69
     - 41
     - 6
     - u_core/u_render_engine/box_x0[1]_reg
     - u_core/flash_address[23]_reg

Logic depth counts the cells on the data path, buffers included. The flash outputs miss by
up to 3.21 ns (flash_master_oe to flash_io[3], flash_cs_n by 1.84 ns) with ideal clocks, which
leave out the output pad delay that flash_sck also carries. They must be read again after the
clock tree. Mode mbist reads the same slack as func on this database (WNS -3.826 ns, hold
+0.030 ns).

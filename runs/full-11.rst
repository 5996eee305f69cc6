full-11
=======

The first run of the flow past placement (``make global_route``, 2,200 um core, six threads)
on commit 67006ca. It adds the scan chain stage after global placement, the clock trees,
shift-mode hold repair and global routing. The run was stopped in global routing, because
the router had not cleared its overflow after 30 rounds and had started a second set of
rounds with non-default rules removed.

Synthesis gave 1,045,661 um2 with 8,321 flops, against 1,158,741 um2 and 8,838 flops on
e74131f, from the cuts of the scanout decoder, scheduler, pool, renderer and tile store.

Scan chains
-----------

The first stitched database made three things visible that the unstitched one hid.

The floorplan had joined every scan input to its own flop's output, as a placeholder. The
clock tree builder then recursed without end through that loop and crashed with a
segmentation fault (in ``cts::TritonCTS::cloneClockGaters``, 30,000 frames deep). With the
chains stitched after global placement the loop is gone and the tree builds.

repair_design left the scan_en net unbuffered, because it leaves nets under case analysis
alone. With 8,838 loads its slew was 323 ns::

    u_pad_scan_en/p2c                       1.20  157.13 -155.93 (VIOLATED)

The placement stage now frees scan_en and test_mode during repair_design. The floorplan
check traces scan_en to every scan enable through buffers.

The timer keeps the scan input's setup and hold checks whatever scan_en holds, so every
link of a chain is a timed path in mode func. A false path to every scan input hid the
chains' crossings between domains, which the sign-off's constrained check then failed::

    fail crossings/func: clk_core to clk_spi: no bound on the paths to spi_io_out[1]_reg/SCD, ...

The links are therefore timed as they are. Each chain now starts on a flop that captures its
head pad in operation (the SPI target's first shift register bits and the flash master's read
nibble), so the pad's path into the chain is no longer than a functional input path, and the
crossing bounds of the SDC now cover clk_flash, which scan links join to the SPI and pixel
domains. With these changes the early sign-off run on the stitched database passes sdc,
constrained and exceptions.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - step
     - slow WNS (ns)
     - slow TNS (ns)
     - hold WNS slow / fast (ns)
     - cells
   * - placement
     - -2.836
     - -300.2
     - 0.067 / 0.030
     - 82,951
   * - after the tree
     - -5.244
     - -372.6
     - -2.996 / -7.220
     - 84,791
   * - after repair, mode func
     - -4.953
     - -481.2
     - -0.911 / -6.306
     - 85,661
   * - after hold repair in mode shift
     - -1.239 (shift)
     - -1.9 (shift)
     - 0.087 / 0.050 (shift)
     - 86,155

The clk_core tree has about 3.5 to 4.2 ns of insertion delay at the slow corner, with 22
buffer levels from the pad, most of them in the long trunk. The hold miss at the fast corner
that repair could not close is the removal check of the core reset at the flash flops::

    Startpoint: u_core/u_clock_reset/core_soft_rst_n_reg (clk_core)
    Endpoint: flash_io_out[0]_reg (removal check against rising-edge clock clk_flash')

The timer pairs the release with the clk_flash edge that the same clk_core edge makes through
the divider, gate and tree. In operation the flash clock gate is closed by the same reset and
opens only on a flash request, so that edge does not occur. The SDC now drops this removal
check with that reason; a bench check of flash_sck after each reset has to back it.

Global routing
--------------

With layer adjustments of 0.5 on Metal2, 0.35 on Metal3 and 0.1 above, the router found
overflow from the start and was still at it after 30 rounds (about 40 minutes). An earlier
trial on place-10's database with 0.65 and 0.5 ended after 50 rounds with 15,153 overflows,
most of them in the two bank columns and the band above them (capacity 0, usage 1), where
only Metal5 crosses the macros and the capture and write data of the banks leave through the
bank channels. No detailed routing was run on either database.

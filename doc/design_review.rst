=============
Design review
=============

The plan was reviewed against the requirements, and findings R1 to R11 came from that review. Findings S1 to S4 came from a second review of later changes, and M1 from the tile-protocol model. Rows A1 to A7 record the hazards of the area reductions of the codec and the control units and of the clock gates, each worked through on the case named and covered by the runs listed, A8 and A9 floorplan faults found in global routing, A10 a clock tree fault found by the sign-off clock checks, and A11 a synthesis fault found by the sign-off RTL comparison. Rows F1 to F7 come from a review of the 53% outline (core 2,280 um, bank channels of 128 and 148 um) before its first run, route-23. These changes have not had a review by anyone outside the work. Every fix is part of the specification. Bench runs are selected with +test=NAME, and the Murphi models run with ``make model``.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 6 34 9 31 20

   "R1", "A tile issued into a row that locks before its commit stalls the engine for a whole row", "High", "Scheduler skips the locked row and the next row from the line before its lock", "lock"
   "R2", "One dirty bit cannot say which batch a tile still needs", "High", "Marks join once the previous batch is issued, tiles carry their half", "batches"
   "R3", "A stopped pixel clock holds the lock for ever and MBIST needs pclk_in", "High", "Display-disabled state, port B moved to clk_core in reset", "display, mbist"
   "R4", "Scanned flops drive resets, pad enables and the flash gate in shift", "High", "test_mode bypasses resets, forces inputs and enables the gate", "Scan shift simulation"
   "R5", "10 pF board load exceeds the pads' max_capacitance", "High", "Pad pins listed as macro pins, launch and capture edges specified", "Sign-off electrical and constraint checks"
   "R6", "Renderer walks the whole batch for every tile", "Medium", "Command range per tile row", "workload, draw"
   "R7", "A full screen does not fit at 1.8:1", "Medium", "Capacity derived (1.77:1 raw, about 4.4 chunks a tile)", "pool"
   "R8", "Identical redraws move truncated tiles across the screen", "Medium", "Hysteresis marks 17 and 27. Open: near the low mark the first identical redraw can still truncate a tile, because the margin does not count the tile's own old chain; the second redraw is stable", "Tile-protocol model, pool (second redraw)"
   "R9", "First host transfer after the reset pad is lost", "Medium", "SPI reset released while spi_cs_n is high", "resets, spi"
   "R10", "A 2.2 mm core cannot reach 53% utilization", "Medium", "Core sized at first placement. Open: at the largest core of 2,200 um the cells fill 62.6% of the rows at global placement (run ciflow-12)", "Floorplan check (utilisation)"
   "R11", "Coordinate table did not match kit sizes", "Low", "Table recomputed for 2,100 um", "Floorplan check"
   "S1", "Display data on the opposite edge leaves 2 ns of setup and depends on duty cycle", "High", "Launched on the sampling edge, hold met by data-path delay at fast", "display, sign-off hold at fast"
   "S2", "A kick that marks no tile never returns its half", "High", "Half returns once marking ends and earlier batches are issued", "batches, tile-protocol model"
   "S3", "The next batch replaces the row range of a tile already issued", "High", "Range latched at issue and carried with the tile", "batches, render-pipeline model"
   "S4", "Core soft reset leaves the display scanning freed chains", "High", "Core soft reset disables the display and clears display_enable", "resets"
   "M1", "MBIST re-initializes the tile store while the scanout still reads a locked row", "High", "MBIST disables the display and takes the macros only after the scanout has dropped its lock", "Tile-protocol model, display"
   "A1", "The scanout decodes serially from two 64-bit readers, so a line of 15 worst lossless tiles must still finish within one display line of 2,470 cycles", "High", "Readers refill below 48 bits and stop at the chain end. The worst line took 1,130 cycles with reads granted at once, measured before the reader held its consumer for one cycle at each refill", "display, lock"
   "A2", "The encoder writes its words straight into the bank write registers, so a directory write, an initialization or an MBIST write between two words would overwrite them", "High", "An encode starts only after the previous tile's commit, and MBIST and initialization only while the engine is idle", "workload, pool, mbist"
   "A3", "The tile decoder reads each chunk as four quarters, so the scanout's first priority can hold back decoder reads", "Medium", "Next quarter asked for as soon as a buffer empties; tile_cycles measured with it", "workload (tile_cycles)"
   "A4", "Without a pending map, a new batch that covers a tile still in the pipeline must still rebuild it", "High", "The tile's dirty bit is set again at its commit", "batches, workload"
   "A5", "A truncated line that does not fit is coded again at the next level, so a deeply truncated tile encodes in up to 715 cycles", "Medium", "Open. The 450-cycle budget is stated for a full-tile fill, which codes at level 0", "pool"
   "A6", "The tile store frees the old chain by walking it after the commit, so a commit could free a chain that the next tile's walk or the scanout still reads", "High", "A commit waits while the previous chain is still being freed, the walk reads at the lowest arbiter priority and frees a chunk only after its link is read. Not covered by the tile-protocol model, which frees the chain at the commit", "workload, pool, batches"
   "A7", "Clock gates inferred in synthesis would stop the flops behind them in shift", "High", "Their test enables are joined to scan_en at the floorplan and the floorplan check counts them", "Floorplan check (scan enables), scan shift simulation"
   "A8", "The plan puts the line buffer over the spine, so every wire from the spine to the render channel must pass a 57 um gap or cross the macro, where no vertical layer is free", "High", "At the 2,200 um core the line buffer sits at the east end of the band's lower row, over bank 7", "Global routing overflow, runs route-14 and route-15"
   "A9", "At a 2,200 um core the band's upper row, placed on the render channel's least height, leaves a strip of rows north of render buffer 1 that the placer fills with line encoder cells, whose nets must go round the 703 um macro to reach the render channel", "High", "The upper row stands on the core's top margin, so the extra height goes into the render channel and no rows lie beyond it", "Global routing and timing, runs route-15 and route-16"
   "A10", "Synthesis gives registers with one enable one clock gate, so a gate may clock registers in two bank channels with a bank between them, and the tree builder joins both on one leaf net that goes round the bank (1.58 ns clock slew, hold misses into the bank registers)", "High", "Before the tree, each clock gate gets a copy for each group of its registers more than 150 um from the rest", "Sign-off clocks and slack checks, runs route-15 and route-16"
   "A11", "Synthesis merges equal registers (the tile store's per-bank copies), encodes state machines again and joins word arrays, so 536 registers of the RTL have no partner in the netlist and the RTL comparison cannot match them", "Medium", "Synthesis runs the steps of Yosys's synth command with no state machine encoding, no register merging and arrays mapped word by word", "Sign-off rtl check, run route-17"
   "F1", "If all the height of a 2,280 um core above the render channel's least 110 um went into the bank channels (about 223 um each), the line buffer's top would reach y 1,969 um, 145 um inside the keep-out that starts at 1,824 um", "High", "The channels are 128 and 148 um, so the line buffer's top is at 1,798.81 um and the floorplan stage fails any macro within 20 um of the keep-out", "Floorplan stage keep-out check, congestion map of route-23"
   "F2", "Sizing the channels from the tracks at their mouths would leave them as they are, since about 260 to 280 nets cross one mouth and about 76 um of Metal3 and Metal5 holds them. In route-21 the upper right mouth had 134 overflowing cells and the lower right 24, with the same nets and heights, so the difference comes from the cells in the channels and the spine's traffic past the upper mouths", "Medium", "Channels sized from route-21's cell area per channel", "Per-channel cell area and congestion map of route-23's placement"
   "F3", "The utilization point and the die-area goal disagreed. Measured after the placement stage's repair and with the 4,138 macro diodes (about 1.18 mm2), 53% needs a core of 2,296 to 2,302 um and a die of 9.46 to 9.50 mm2, over the 9.40 mm2 goal", "Medium", "Measured at global placement (about 1.15 mm2), 53% needs about 2,280 um (die 3,060 um, 9.36 mm2). The floorplan stage prints 51.5% for the synthesized cells", "CI floorplan check at global placement (53% within two points), sign-off goals check on die_area_um2"
   "F4", "The strip between the line buffer's pin edge (1,798.81 um) and the keep-out (1,824 um) narrows from 37.19 to 25.19 um. About 230 of the line buffer's 372 signal pins lie east of x 1,824 um, under the keep-out's Metal1 to Metal5 obstruction, and reach the render channel only westward through this strip, which holds about 120 Metal3 and Metal5 tracks against 180 at the 2,200 um core. route-21 had one overflowing cell there", "Medium", "None before route-23. If the strip overflows, the floorplan's clearance is set from the strip's track demand instead of 20 um and the height comes from the lower channels. Only 5.19 um of channel height is left before the 20 um check fails", "Global routing congestion report of route-23 in the strip above the line buffer (x 1,567 to 2,270 um, core coordinates)"
   "F5", "The channel figures were read on route-21's repaired placement and include its macro diodes (3,500 to 3,800 um2 in each channel), which this outline removes, so the channels fill to about 42 to 44% of their rows, not 47%. Both pairs are sized to the same fill, so the upper pair's extra 20 um buys nothing for the spine's traffic past its mouths, and the spine's 80 um gain (691 um against 611 um) is the only relief there", "Medium", "None before route-23. If the upper right mouth still overflows while the lower one is clear, height moves from the lower pair to the upper pair (112 and 164 um fill them to about 50% and 39% without the diodes)", "Per-channel cell area and mouth overflow of route-23 against route-21's 134 and 24 cells"
   "F6", "Without the blanket diodes, the 3,496 macro inputs on long wires rely on the antenna repair after global routing (three passes at a 10% margin), and no repair follows detailed routing. route-21 ended with 216 antenna nets, 3 of them at macro pins, with the diodes in place. The views themselves are sound. Every input of the three macros carries ANTENNAGATEAREA (0.20085 um2 on most), and every output carries ANTENNADIFFAREA of 0.988 um2, which lifts the ratio allowed on the nets it drives from 20 to about 490", "Medium", "The blanket diodes are back (specification, section Floorplan): a diode beside every macro input and every cell input that a macro output drives, placed after global placement, so the utilization point is unchanged. The views' gate areas are sound, but their partial metal areas leave out most of each macro's own wire, which takes up to 41% of the ratio on the layout, and a driver's diffusion protects a gate only from the metal layer that joins it", "The layout antenna check on the GDS (make antenna-layout), sign-off antenna check"
   "F7", "The 3,060 um die is 9,363,600 um2, 36,400 um2 under the 9.40 mm2 goal, so the core can grow by at most 5.9 um. Any height that F4 or F5 needs must come from the channels, not the core. Metal density over the bank columns should not change, since the macros and their own coverage are the same and the windows that cross a column gain only channel area", "Low", "None", "Sign-off goals check on die_area_um2, sign-off drc window coverage of route-23 against route-21's markers"

=============
Design review
=============

The plan was reviewed against the requirements, and findings R1 to R11 came from that review. Findings S1 to S4 came from a second review of later changes, and M1 from the tile-protocol model. Rows A1 to A7 record the hazards of the area reductions of the codec and the control units and of the clock gates, each worked through on the case named and covered by the runs listed, A8 and A9 floorplan faults found in global routing, A10 a clock tree fault found by the sign-off clock checks, and A11 a synthesis fault found by the sign-off RTL comparison. These changes have not had a review by anyone outside the work. Every fix is part of the specification. Bench runs are selected with +test=NAME, and the Murphi models run with ``make model``.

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

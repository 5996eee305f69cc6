# GRANULITE-TCR

GRANULITE-TCR is a display controller for a 240x240 RGB565 watch panel that keeps no framebuffer. The screen is held only as 225 compressed 16x16 tiles in a 64 KB tile store of eight 1024x64 SRAMs. A host draws through a quad-SPI target, sprites and fonts come from a quad-SPI flash, and a tile pipeline (decode, render, encode, commit) rebuilds each dirty tile while a scanout decoder streams the stored tiles to the panel. It is one flat chip, `granulite`, on IHP SG13G2 in a 56-pad QFN ring, with 12 SRAMs, memory BIST and scan, at a core clock of 103 MHz.

<img src="runs/trial-3.png" width="320" alt="trial placement">

The picture is the placement of a trial netlist (run trial-3: the earlier line decoder, the line encoder stubbed out, on a 2,620 um core outside the specified range). No placement of the complete design exists yet (see Status).

## Status

This checkout is the trial-netlist stage in progress and is **not signed off**. The bench figures below come from commit 5eca1f2, where `make test` gives SIGNOFF PARTIAL with lock, design and bench passing; the size and placement figures come from the runs named in the table.

Closed:
- Every unit of the plan is written, and `granulite_core` is wired by unit ports.
- The line codec streams at two pixels a cycle: decode of the worst lossless tile takes 143 cycles and encode of a filled tile 138, in unit benches bit-exact against the reference model.
- The top-level testbench passes all 11 runs (about 35 s of simulation together), and `make test` runs it in CI.
- Both Murphi protocol models finish in under 30 s each (`make model`, about 2 minutes with the fault runs). The tile-protocol model found that MBIST could re-initialize the tile store while the scanout held a row; MBIST now waits for the scanout to drop its row lock.

Open:
- The design is far above its size estimate. The complete RTL with the streamed codec maps to 137,411 cells and 2.07 mm2 of cells, 164% of the rows at a 2,100 um core; the codec alone is about 84,000 cells (runs/sizing-1.rst, runs/full-4.rst). This exceeds the limit of 64,000 cells. Reducing the codec's area is the next work.
- Timing: the codec units meet 9.71 ns with +1.0 ns in separate syntheses (ABC with its buffering constraints), but the chip has only been placed as a trial netlist with the earlier codec, at -63.5 ns (runs/trial-3.rst).
- The tile rebuild of 449 cycles meets the 450-cycle budget by one cycle.
- Near the low pool mark an identical redraw can still move one tile to truncated once; the redraw after it is stable (design review R8).
- The watch-face batch of design review R6 takes 8,448 cycles a tile, because every glyph row waits for its own flash read.
- The hold check of the display outputs at the fast corner (second review, case S1) has not been run.
- Mutants: the check now runs past its baseline (runs/mutants-6.rst, commit ef80654). The bench caught 17 of 30 mutants over all modules against a bar of 26, and passed the control-logic draw. The earlier baseline failure was Verilator mis-simulating the negative-offset part-selects that Yosys writes for variable part-select writes, and those writes are now constant part-selects.
- Mutants and coverage are not in CI. The flow is not in CI, `signoff --early` has not been run on a placed database of the chip, and the floorplan check has not been run on one.
- Scan, clock tree, routing, GDS and the full sign-off run are not started.

## Targets against results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 9.71 ns | -63.5 ns on a trial netlist with the earlier codec | runs/trial-3.rst |
| tile rebuild, full-tile fill | at most 450 cycles | 449 | bench workload, commit 5eca1f2 |
| March C- on 12 macros | at most 11,000 cycles | 10,281 | bench mbist, commit 5eca1f2 |
| cells | about 32,000 (estimate), at most 64,000 | 137,411 | runs/full-4.rst, streamed codec |
| utilization of free core | 53% | 164% of the rows at 2,100 um | runs/full-4.rst, streamed codec |
| static IR drop | 3% per rail | not measured | none |
| scan chains | 8, balanced within 2% | not stitched | none |

## Tools

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and rumur (Debian package) for `make model`.

## Use

    make test          # the CI test: reference model self-test, then signoff --only lock,design,bench
    make cases         # regenerate tests/cases from the reference model
    make model         # protocol models (outside CI)
    make synth floorplan place    # the flow, into build/flow

`build/` is kept out of the repository; make it a link to a cache folder if you like.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and its SRAM, flash and panel models |
| model/ | bit-exact Python reference model and the case generator |
| tests/cases/ | bench data generated by model/make_cases.py |
| models/ | Murphi protocol models |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | floorplan check |
| doc/ | specification, interface, design review, integration notes |
| signoff/ | limits, configuration and open items |
| runs/ | run table and records |

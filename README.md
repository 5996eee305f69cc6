# GRANULITE-TCR

GRANULITE-TCR is a display controller for a 240x240 RGB565 watch panel that keeps no framebuffer. The screen is held only as 225 compressed 16x16 tiles in a 64 KB tile store of eight 1024x64 SRAMs. A host draws through a quad-SPI target, sprites and fonts come from a quad-SPI flash, and a tile pipeline (decode, render, encode, commit) rebuilds each dirty tile while a scanout decoder streams the stored tiles to the panel. It is one flat chip, `granulite`, on IHP SG13G2 in a 56-pad QFN ring, with 12 SRAMs, memory BIST and scan, at a core clock of 103 MHz.

<img src="runs/route-18.png" width="320" alt="routed chip at a 2,200 um core">

The picture is the routed chip of run route-18 (commits 9e59808 to 577b8df): the pad ring, the eight tile banks in two columns with the spine between them, the band of four smaller macros above them, with the upper row on the core's top margin, and the northeast keep-out.

## Status

This checkout is the third full pass to GDS, and it is **not signed off**. RTL freeze is declared at commit 9e59808 (specification, section RTL freeze): later RTL changes need a reason from a report, a review or a failing test. The layout figures come from run route-18 (runs/route-18.rst), whose stages ran on the scripts of this commit as they were written, with the final views taken from detailed routing as `make gds` now does. The sign-off figures come from a run on route-18's GDS, and the bench, coverage and mutants figures from CI on commit 8a84882, which holds this commit's RTL and bench.

Closed:
- Every unit of the plan is written at full size, and `granulite_chip` holds all 56 pads and the twelve macros.
- The top-level testbench passes all 11 runs (16 checked items). `make test` runs lock, design, bench, coverage and mutants in CI: coverage 99.0% of lines and 97.2% of branches, mutants 26 of 30 over all modules and 17 of 20 in control logic (CI on 8a84882; survivors 2, 5, 12 and 14, and 93, 100 and 106 in control logic, as in runs/mutants-11.rst).
- The bench's 11 runs took 38.5 s of simulation in CI on 8a84882, against 40 s, after the lock and resets runs lost 3.2% of their cycles (runs/bench-18.rst). On a loaded machine they took up to 42.5 s.
- The render engine's flash row address is registered a cycle ahead of the flash request (commit 9e59808). The path that missed by 1.5 ns in route-16 and route-17 is gone, with the same port behaviour and 449 cycles a tile.
- Synthesis keeps every register of the RTL under its name (design review A11). 8,585 flops, 991,687 um2.
- Eight scan chains are stitched after global placement from spi_io[0..3] and flash_io[0..3] to disp_rgb[0..7], with 1,073 or 1,074 flops each. The floorplan check traces them in CI.
- Clock trees are built for clk_core (flops, every macro clock and BIST clock pin, 175 inferred clock gates and their copies in separate bank channels, design review A10), clk_spi, clk_pix and clk_flash. A tree buffer with more than eight loads is split, so no clock net breaks the fanout limit (route-17 had a gated root with 16).
- Hold repair at the fast corner keeps slow setup: late data delays are scaled by 2.5 in that session as a stand-in, and on route-17's tree database this took slow TNS after the session from -11.3 to -7.7 ns with the fast hold still repaired.
- An ECO stage (`make eco`) repairs slew, setup and hold on extracted parasitics after detailed routing and routes the changed nets again. On route-17's rebuilt database two rounds took slow WNS from -3.326 to -1.169 ns and electrical misses from 1,150 to 249, with no router violation (runs/route-18.rst).
- Sign-off on route-18 (every check but lock, design, bench, coverage, mutants and record, in three runs): 14 checks pass, gatesim (22 of 22 runs on the synthesized and final netlists), size, equiv, structure, crossings, placement, macros, power (41.219 mW), ir (0.33% drop), corners, parasitics, sdc, constrained and exceptions. goals was not judged, since it takes the bench's figures and the bench ran in CI instead.
- On route-18's final netlist the four-state reset simulation (`make reset-x`) and the shift through all eight chains (`make scan-shift`) pass. `make current-density` on the ir check's tables finds every grid segment and via within the technology LEF's DC limits (worst 0.485 of the limit, VSS Metal1).
- CI runs the flow through global placement with the mode checks, `signoff run --early` and the floorplan check (`make ci-flow`).

Open:
- Setup after routing: -6.072 ns at the slow corner in func and mbist (747 endpoints, 363 ns in all), on route-18's detailed-routing database without the ECO stage. The worst paths run through weak cells that drive 0.19 to 0.24 pF of routed wire, such as a tile-store capture register into a clock gate's enable. route-17, timed the same way, missed by 4.342 ns. On route-17's database two ECO rounds brought the extracted slow WNS to -1.169 ns.
- Hold after routing: -0.337 ns at the slow corner, -0.350 ns at the typical and -0.324 ns at the fast corner (up to 64 endpoints), from tile-store capture registers into the scan inputs of bank 4's input registers. They first showed at global routing (-0.68 ns at the slow corner), in the stage whose legalization now places the macro diodes with a 2,000 by 400 um reach; the cause was not traced.
- The ECO stage did not converge on route-18: its first round's incremental detailed routing still had 25,536 violations (mostly Metal4 shorts) after seven iterations, so `make` takes the final views from detailed routing until that is solved. The ECO's extraction uses the rules' nominal capacitance, where sign-off times the slow corner with 1.12 times it.
- Electrical: slew over the limit at 1,147 pins (worst 4.804 ns) and capacitance at 256 pins (worst 654.8 fF) at the slow corner, on the same weak-cell nets, and fanout 9 at two repair buffers.
- Antenna: 268 nets over the ratio. Antenna repair on the global routes stalled (route-17), and on the routed wires of route-17's database after one ECO round its legalization failed on 6 of 171 diodes (runs/route-18.rst).
- Clocks: clock slew 347.09 ps against 150 ps at 15 tile-store capture register clock pins (typical corner), and clk_scan port skew 1.721 ns against 1.2 ns in shift (13 port registers).
- rtl: 2 of 8,577 registers (the tile encoder's read_valid_q and read_word_q, whose bits the check pairs with no netlist register) and 18 render buffer address inputs driven from them are not matched to the RTL. equiv, which compares the final netlist with synthesis, passes.
- Routing: detailed routing left 3 violations, among them one Via4 short between VSS and a clk_core leaf net at (1850.880, 847.980); 38 pad nets run on TopMetal2 at the pads' own pins, above the Metal5 limit. Grid: the pad ring supplies have no feed points.
- DRC on route-18's GDS (without the kit's extra rules, as at a release): metal coverage of 800 um windows over the bank columns fails (M2Fil.h 6, M3Fil.h 1, M4Fil.h 2, M5Fil.h 9). AFil.c1 and GFil.d of route-17 are gone, since the front-end fill now keeps clear of the seal ring's own Activ and GatPoly. LVS passes 25 of 26 items and fails on the VSS short above.
- Utilization: the cells fill 61.2% of the rows at the floorplan and 71.4% after the trees, against 53%.
- Seven mutants survive the bench (2, 5, 12 and 14 over all modules, 93, 100 and 106 in control logic) and have no better test yet. The resets run's display soft reset on line 40 lands about five lines before its batch ends, so a faster engine would move it back to an idle one (runs/bench-18.rst). The image checks run the pixel clock at 20 ns to save time, where the panel's clock is 100 ns.
- The tile rebuild of 449 cycles meets the 450-cycle budget by one cycle. A deeply truncated tile encodes in up to 715 cycles (design review A5).
- `RENDER_PIXELS` is not a working parameter: only the line decoder takes a pixel count, so the sizing at one and two pixels a cycle has not been taken.
- Bond pads are not placed, and no LEF, Liberty view or SPEF is handed off.
- runs/signoff.csv has no row: no full run with `--record` has been made.

## Targets against results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, after placement | 9.71 ns, WNS no worse than -0.49 ns | WNS -2.621 ns, TNS -25.8 ns (ideal clocks) | route-18, commit 9e59808 |
| core clock, slow corner, after the clock trees | as above | WNS -1.372 ns after setup repair, -0.677 ns after the slow hold session | route-18 |
| core clock, slow corner, global-route parasitics | as above | WNS -1.462 ns, TNS -139.2 ns | route-18 |
| setup after routing, slow corner | not negative | -6.072 ns, 747 endpoints (no ECO) | sign-off on route-18 |
| hold after routing, every mode and corner | not negative | -0.350 ns typical, -0.337 ns slow, -0.324 ns fast | sign-off on route-18 |
| utilization of the rows | 53% | 61.2% at the floorplan, 71.4% after the trees | route-18 |
| global-route overflow | none | 431 edges | route-18 |
| detailed routing | no violation | 3 violations (one Via4 short); 268 antenna nets | route-18 |
| tile rebuild, full-tile fill | at most 450 cycles | 449 | CI, commit 8a84882 |
| March C- on 12 macros | at most 11,000 cycles | 10,281 | CI, commit 8a84882 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | CI, commit 8a84882 |
| coverage | 90% of lines and branches | 99.0% lines, 97.2% branches | CI, commit 8a84882 |
| bench run time | 40 s for all runs | 38.5 s | CI, commit 8a84882 |
| cells | about 32,000 (estimate); size check at most 1.5 times the planned count | 79,465 placed cells (size check passed) | route-18 |
| scan chains | 8, balanced within 2% | 8 chains of 1,073 or 1,074 flops | route-18 |
| static IR drop | 3% per rail | 0.33% VDD, 0.26% VSS | sign-off on route-18 |
| grid current density | technology LEF DC limits | worst 0.485 of the limit | route-18 |
| Activ and GatPoly density | at least 35% and 15% | 41.39% and 16.72% (route-15's GDS with the new fill) | kit density deck |
| gate-level scan shift and reset | pass | both pass on the final netlist | route-18 |

## Tools

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, `bc`, the IHP SG13G2 PDK in `$PDK_ROOT`, and rumur (Debian package) for `make model`.

## Use

    make test          # the CI test: reference model self-test, then signoff --only lock,design,bench,coverage,mutants
    make ci-flow       # CI: flow through global placement, mode checks, signoff --early, floorplan check
    make cases         # regenerate tests/cases from the reference model
    make model         # protocol models (outside CI)
    make place         # synthesis, floorplan, power grid, global placement, scan chains, placement
    make cts           # clock trees, setup repair at the slow corner, hold repair at each corner, shift hold
    make global_route  # diodes on macro nets, global routing
    make detail_route  # fillers, detailed routing, antenna check
    make eco           # two rounds of slew, setup and hold repair on extracted parasitics, incremental routing
    make gds           # final views (final.odb, final.def, final.v, final.png), GDS with seal ring and fill
    make gds FINAL_FROM=eco        # the same from the ECO stage's database
    make signoff       # the full sign-off run on build/flow
    make scan-shift    # gate-level shift through every chain on build/flow/final.v
    make reset-x       # four-state simulation of the reset on build/flow/final.v
    make current-density           # supply current density from the ir check's tables and build/flow/final.def
    make current-density-selftest  # the same check on hand-written tables, one good case and two bad

Every stage saves its database in `FLOW_DIR` (default build/flow) and runs again only when the content of its inputs changes. `NUM_THREADS` (default 4) sets OpenROAD's threads. `build/` is kept out of the repository; make it a link to a cache folder if you like.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and its SRAM, flash and panel models; gate-level benches |
| model/ | bit-exact Python reference model and the case generator |
| tests/cases/ | bench data generated by model/make_cases.py |
| models/ | Murphi protocol models |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the GDS stream-out |
| scripts/ | floorplan, mode and gate-level checks |
| doc/ | specification, interface, design review, integration notes |
| signoff/ | limits, configuration and open items |
| runs/ | run table and records |

# GRANULITE-TCR

GRANULITE-TCR is a display controller for a 240x240 RGB565 watch panel that keeps no framebuffer. The screen is held only as 225 compressed 16x16 tiles in a 64 KB tile store of eight 1024x64 SRAMs. A host draws through a quad-SPI target, sprites and fonts come from a quad-SPI flash, and a tile pipeline (decode, render, encode, commit) rebuilds each dirty tile while a scanout decoder streams the stored tiles to the panel. It is one flat chip, `granulite`, on IHP SG13G2 in a 56-pad QFN ring, with 12 SRAMs, memory BIST and scan, at a core clock of 103 MHz.

<img src="runs/route-18.png" width="320" alt="routed chip at a 2,200 um core">

The picture is the routed chip of release-19, the clean rebuild of commit e895044 (the same layout as route-18): the pad ring, the eight tile banks in two columns with the spine between them, the band of four smaller macros above them, with the upper row on the core's top margin, and the northeast keep-out.

## Status

The chip is **not signed off**. RTL freeze is declared at commit 9e59808 (specification, section RTL freeze): later RTL changes need a reason from a report, a review or a failing test.

The reference figures come from release-19 (runs/release-19.rst): commit e895044 rebuilt from a clean checkout to GDS with `make gds`, then one full `signoff run --record` (runs/signoff.csv) and the project's own scripts. It passed 19 checks and left the items of signoff/pending open. Later commits change the flow, and route-21 (runs/route-21.rst) ran that flow at commit d319f2a, with the second route of the last violations that commit 739791a took out again. `make gds` on this commit builds route-21's flow without that step. The bench, coverage and mutants figures come from CI on commit f8ce14f, which holds this commit's RTL and bench.

Closed:
- Every unit of the plan is written at full size, and `granulite_chip` holds all 56 pads and the twelve macros.
- The top-level testbench passes all 11 runs (16 checked items). `make test` runs lock, design, bench, coverage and mutants in CI: coverage 99.0% of lines and 97.2% of branches, mutants 26 of 30 over all modules and 18 of 20 in control logic (CI on f8ce14f). The mbist run now fills a black tile after the March and checks the pool's counts, which catches survivor 106 (runs/mutants-12.rst).
- The bench's 11 runs took 36.3 s of simulation in CI on f8ce14f, against 40 s.
- Eight scan chains are stitched after global placement from spi_io[0..3] and flash_io[0..3] to disp_rgb[0..7], with 1,073 or 1,074 flops each. The floorplan check traces them in CI.
- Clock trees are built for clk_core (flops, every macro clock and BIST clock pin, 175 inferred clock gates and their copies in separate bank channels, design review A10), clk_spi, clk_pix and clk_flash, with no tree buffer over eight loads.
- One rebuild from a clean checkout reaches GDS, and a full sign-off run in every mode (func, shift and mbist at the slow, typical and fast corners) records its figures, with each miss in signoff/pending (release-19). It passes design, size, placement, structure, crossings, bench, equiv, parasitics, corners, constrained, sdc, exceptions, coverage, macros, power (41.219 mW), ir, gatesim (22 of 22), mutants and goals. On its final netlist the shift through all eight chains (`make scan-shift`), the four-state reset simulation (`make reset-x`) and the grid's current density (`make current-density`, worst 0.485 of the technology LEF's limit) pass.
- Synthesis names each flop after its register before flattening (commit 3e63c67). The rtl check then proved all 8,580 registers and 3,496 macro inputs on a floorplan database of that netlist; release-19, synthesized before that change, still fails it on two tile encoder registers. In route-21 the rtl check passes on the routed netlist.
- The estimated wire capacitance is fitted to the extracted nets, per layer (`scripts/fit_wire_cap.py`), and scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off does (run eco-20). In route-21 the slow-corner slew misses fell from 1,147 to 441 pins and the clock slew misses from 15 pins to 2.
- The macro antenna diodes are placed before the first legalization, so no cell moves after the clock trees (route-18 moved cells up to 331 um).
- `make signoff` rebuilds to GDS, runs the full sign-off with `--record`, then the own scripts.
- CI runs the flow through global placement with the mode checks, `signoff run --early` and the floorplan check (`make ci-flow`), and passed on f8ce14f.

Open:
- Setup after routing: -6.072 ns at the slow corner in func and mbist in release-19 (747 endpoints, 363 ns in all), through weak cells on 0.19 to 0.24 pF of routed wire. route-21 reads -8.805 ns (735 endpoints, 653.5 ns) and -0.915 ns at the typical corner: global routing detoured a line decoder net to 0.69 pF where the right bank column meets the band of smaller macros, the most congested corner of the chip. Soft placement blockages in the channel mouths cleared the right-hand ones but moved the overflow deeper into the channels (run channel-22, 1,246 overflowed edges), so the channels need fewer cells.
- Hold after routing: -0.350 ns in release-19 (tile-store capture registers into bank 4's scan inputs) and -0.320 ns in route-21 (shift mode, fast corner, 225 endpoints).
- The ECO stage (`make eco`) did not converge on route-18 with its incremental route (25,536 violations after seven rounds). One round with a full route (`ECO_ROUTE=full`) on route-18 took the flow's extracted slow WNS from -6.167 to -4.079 ns, but the TNS from -568.3 to -813.3 ns, and left 116 router violations (run eco-20). `make` therefore takes the final views from detailed routing.
- Electrical: release-19 has slew misses at 1,147 pins and capacitance misses at 256 pins at the slow corner, route-21 441 and 178. The flash_io pads' board load reads 10.28 pF against 10 pF at the typical and fast corners.
- Antenna: 268 nets over the ratio in release-19, 216 in route-21. No antenna repair runs, since it stalled on the global routes and its legalization failed on the routed wires.
- Clocks: clock slew 347.09 ps against 150 ps at 15 tile-store capture register clock pins in release-19 (162.66 ps at 2 pins in route-21), and clk_scan port skew 1.721 ns against 1.2 ns in shift (1.855 ns in route-21).
- Routing: release-19 keeps one Via4 short between VSS and a clk_core leaf net at (1850.880, 847.980); route-21's detailed routing left 6 violations (Metal4 shorts of two nets to the supplies), and the second route of those nets 18, which sign-off reads as 13 Metal4 short markers and 3 shorts. 38 pad nets run on TopMetal2 at the pads' own pins, above the Metal5 limit. Grid: the pad ring supplies have no feed points.
- DRC on release-19's GDS (without the kit's extra rules): metal coverage of 800 um windows over the bank columns (M2Fil.h 6, M3Fil.h 1, M4Fil.h 2, M5Fil.h 9). LVS passes 25 of 26 items and fails on the VSS short. route-21's GDS has the same window coverage misses (M2Fil.h 5, M3Fil.h 1, M4Fil.h 1, M5Fil.h 9), and its LVS fails on two signal nets shorted to both VDD and VSS by the Metal4 shorts that detailed routing left in the crowded corner.
- Utilization: the cells fill 61.2% of the rows at the floorplan and 71.4% after the trees, against 53%. The chip at its largest specified core cannot reach 53% without cutting function, and the design is neither padded nor cut.
- Placed slow WNS: -2.621 ns in release-19 and -2.882 ns in route-21 (with the fitted capacitance), against -0.49 ns.
- Six mutants survive the bench: 2 and 100 move a tile's rebuild by one cycle within the 450-cycle budget, which the specification does not fix exactly; 5, 14 and 93 were read in the RTL as equivalent, not proved; 12 shows only in POOL_STATUS read during the March, which the specification does not fix (runs/mutants-12.rst). The resets run's display soft reset on line 40 lands about five lines before its batch ends, so a faster engine would move it back to an idle one (runs/bench-18.rst). The image checks run the pixel clock at 20 ns to save time, where the panel's clock is 100 ns.
- Bench time: in route-21's sign-off run, with twelve cores busy, the 11 runs took 41.9 s of simulation against 40 s (36.3 s in CI).
- The tile rebuild of 449 cycles meets the 450-cycle budget by one cycle. A deeply truncated tile encodes in up to 715 cycles (design review A5).
- `RENDER_PIXELS` is not a working parameter: only the line decoder takes a pixel count, so the sizing at one and two pixels a cycle has not been taken.
- Bond pads are not placed, and no LEF, Liberty view or SPEF is handed off.

## Targets against results

| target | specification | release-19 (commit e895044) | route-21 (commit d319f2a) |
|---|---|---|---|
| core clock, slow corner, after placement | 9.71 ns, WNS no worse than -0.49 ns | WNS -2.621 ns, TNS -25.8 ns | WNS -2.882 ns, TNS -40.6 ns (fitted capacitance) |
| core clock, slow corner, after the clock trees | as above | -1.372 ns after setup repair, -0.677 ns after the slow hold session | -0.998 ns, -0.481 ns |
| core clock, slow corner, global-route parasitics | as above | WNS -1.462 ns, TNS -139.2 ns | WNS -10.158 ns, TNS -2,079.2 ns |
| setup after routing, slow corner | not negative | -6.072 ns, 747 endpoints | -8.805 ns, 735 endpoints |
| hold after routing, every mode and corner | not negative | -0.350 ns | -0.320 ns |
| utilization of the rows | 53% | 61.2% at the floorplan, 71.4% after the trees | 61.2% at the floorplan |
| global-route overflow | none | 431 edges | 301 edges |
| detailed routing | no violation | 3 violations; 268 antenna nets | 6 violations, 18 after the second route; 216 antenna nets |
| sign-off checks passed | all | 19 (sign-off) | 19 (sign-off), rtl among them |
| static IR drop | 3% per rail | 0.33% VDD, 0.26% VSS (sign-off) | 0.27% |
| power, func workload | reported | 41.219 mW (sign-off) | 40.94 mW |
| grid current density | technology LEF DC limits | worst 0.485 of the limit | worst 0.446 of the limit |
| gate-level scan shift and reset | pass | both pass on the final netlist | both pass |
| scan chains | 8, balanced within 2% | 8 chains of 1,073 or 1,074 flops | the same |
| cells | about 32,000 (estimate); size check at most 1.5 times the planned count | 79,465 placed cells (size check passed) | 80,773 placed cells with 4,138 diodes (size check passed) |
| tile rebuild, full-tile fill | at most 450 cycles | 449 | 449 (CI, f8ce14f) |
| March C- on 12 macros | at most 11,000 cycles | 10,281 | 10,281 (CI, f8ce14f) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | 26 of 30, 18 of 20 (CI, f8ce14f) |
| coverage | 90% of lines and branches | 99.0% lines, 97.2% branches | 99.0%, 97.2% (CI, f8ce14f) |
| bench run time | 40 s for all runs | 38.5 s (CI, 8a84882) | 36.3 s (CI, f8ce14f) |
| Activ and GatPoly density | at least 35% and 15% | 41.39% and 16.72% (route-15's GDS with the new fill) | not measured |

## Tools

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy for `scripts/fit_wire_cap.py`, `bc`, the IHP SG13G2 PDK in `$PDK_ROOT`, and rumur (Debian package) for `make model`.

## Use

    make test          # the CI test: reference model self-test, then signoff --only lock,design,bench,coverage,mutants
    make ci-flow       # CI: flow through global placement, mode checks, signoff --early, floorplan check
    make cases         # regenerate tests/cases from the reference model
    make model         # protocol models (outside CI)
    make place         # synthesis, floorplan, power grid, global placement, scan chains, macro diodes, placement
    make cts           # clock trees, setup repair at the slow corner, hold repair at each corner, shift hold
    make global_route  # global routing
    make detail_route  # fillers, detailed routing, antenna check
    make eco           # two rounds of slew, setup and hold repair on extracted parasitics, incremental routing (ECO_ROUTE=full routes all again)
    make gds           # final views (final.odb, final.def, final.v, final.png), GDS with seal ring and fill
    make gds FINAL_FROM=eco        # the same from the ECO stage's database
    make signoff       # rebuild to GDS, full sign-off run with --record, then scan-shift, reset-x and current-density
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

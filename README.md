# GRANULITE-TCR

GRANULITE-TCR is a display controller for a 240x240 RGB565 watch panel that keeps no framebuffer. The screen is held only as 225 compressed 16x16 tiles in a 64 KB tile store of eight 1024x64 SRAMs. A host draws through a quad-SPI target, sprites and fonts come from a quad-SPI flash, and a tile pipeline (decode, render, encode, commit) rebuilds each dirty tile while a scanout decoder streams the stored tiles to the panel. It is one flat chip, `granulite`, on IHP SG13G2 in a 56-pad QFN ring, with 12 SRAMs, memory BIST and scan, at a core clock of 103 MHz.

<img src="runs/route-17.png" width="320" alt="routed chip at a 2,200 um core">

The picture is the routed chip of run route-17 (commits c7d7717 to cc58bf2): the pad ring, the eight tile banks in two columns with the spine between them, the band of four smaller macros above them, with the upper row on the core's top margin, and the northeast keep-out.

## Status

This checkout is the second full pass to GDS, and it is **not signed off**. RTL freeze is not declared. The layout figures come from run route-17: synthesis, placement and clock trees on commit c7d7717, global and detailed routing and the final views with the scripts of commit cc58bf2 (runs/route-17.rst). Commit d5d6428 changed only the shift-mode output budgets after that run's placement, so `make` on this commit runs placement again. The bench, coverage and mutants figures come from CI on commit 1714910, and the sign-off figures from a run on route-17 with this commit's constraints and configuration.

Closed:
- Every unit of the plan is written at full size, and `granulite_chip` holds all 56 pads and the twelve macros.
- The top-level testbench passes all 11 runs (16 checked items). `make test` runs lock, design, bench, coverage and mutants in CI: coverage 99.0% of lines and 97.1% of branches, mutants 26 of 30 over all modules and 17 of 20 in control logic (CI on 1714910).
- Synthesis keeps every register of the RTL under its name: no state machine is encoded again, no two registers are merged and register arrays are mapped word by word (design review A11). 8,542 flops, 990,005 um2.
- Eight scan chains are stitched after global placement from spi_io[0..3] and flash_io[0..3] to disp_rgb[0..7], with 1,067 or 1,068 flops each. The floorplan check traces them in CI.
- Clock trees are built for clk_core (flops, every macro clock and BIST clock pin, 174 inferred clock gates and 29 copies of gates whose registers lie in different bank channels, design review A10), clk_spi, clk_pix and clk_flash, with the macro pins hung on the register tree's leaves at a fanout of at most 8. Timing after the tree is repaired one corner a session.
- After the trees, slow-corner setup is within the goal (WNS -0.298 ns against -0.49 ns) before hold repair (runs/route-17.rst).
- The band's upper row stands on the core's top margin (design review A9): global-route overflow fell from 656 (route-15) to 116, and slow WNS on global-route parasitics from -6.562 ns to -1.647 ns.
- Detailed routing ends with no violation (route-15: 455), and wire length fell from 6.49 m to 5.92 m.
- Sign-off on route-17: 19 checks pass, among them bench, coverage, gatesim (22 of 22 runs on the synthesized and final netlists), equiv, crossings, sdc, constrained, exceptions, placement, macros, corners, parasitics, power (40.68 mW) and ir (0.267% drop).
- On route-17's final netlist the four-state reset simulation (`make reset-x`) and the shift through all eight chains (`make scan-shift`) pass, and `make current-density` finds every grid segment and via within the technology LEF's DC limits (worst 0.440 of the limit).
- The GDS gets the kit's Activ and GatPoly fill through a stand-in of the sealed layout (flow/front_fill.py). On route-15's GDS with it, the kit's density deck gives Activ 41.39% and GatPoly 16.72% (limits 35% and 15%), against 30.96% and 10.40% before, and no Activ or GatPoly window below its limit.
- Shift mode: the tester strobes only the chain outputs 10 ns before clk_scan and masks the other outputs, which need only settle by the end of the scan cycle (specification, section Scan). sdc and constrained pass with it.
- CI runs the flow through global placement with the mode checks, `signoff run --early` and the floorplan check (`make ci-flow`).

Open:
- Setup on extracted parasitics: -4.342 ns at the slow corner in func and mbist (656 endpoints). The worst paths run through X1 cells that drive routed nets of 370 to 382 fF, since no repair ran on the routed wires; the electrical check finds 854 slew and 202 capacitance misses on such nets. Repair on the global routes took too long (runs/route-16.rst, runs/route-17.rst); an ECO stage on the routed database is the next step.
- Hold repair at the fast corner runs in a session of its own and puts delay cells on paths that are setup-critical at the slow corner (up to three cells, 2.1 ns, on one path into render buffer 1). Hold after routing: -0.047 ns at the fast corner on two endpoints.
- The render engine's flash row offset (a multiply and two additions into the flash address register) misses by about 1.35 ns on global-route parasitics and calls for an RTL change: RTL freeze is therefore not declared.
- Antenna: 230 nets over the ratio. Antenna repair was taken out of the flow after its incremental reroute stalled for 20 minutes.
- Clocks: clock slew 178.6 ps against 150 ps at three display output register clock pins, clk_scan port skew 1.845 ns against 1.2 ns in shift.
- rtl: 2 of 8,534 registers (the tile encoder's read_valid_q and read_word_q) and 18 render buffer address inputs are not matched to the RTL.
- Routing: 38 pad nets run on TopMetal2 at the pads' own pins, above the Metal5 limit. Grid: the pad ring supplies have no feed points.
- DRC on route-17's GDS (without the kit's extra rules, as at a release; on route-15 they found nothing): 6 rules fail, AFil.c1 (288 markers) and GFil.d (7) where the new Activ and GatPoly fill meets Activ near the seal ring, and metal coverage of 800 um windows over the bank columns (M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h). LVS on route-17 passes (26 of 27 items; the one failure is its pending row, now removed).
- Utilization: the cells fill 61.1% of the rows at the floorplan and 71.1% after the trees, against 53%.
- The bench's 11 runs take 50 to 67 s of simulation, against 40 s.
- The tile rebuild of 449 cycles meets the 450-cycle budget by one cycle. A deeply truncated tile encodes in up to 715 cycles (design review A5).
- `RENDER_PIXELS` is not a working parameter: only the line decoder takes a pixel count, so the sizing at one and two pixels a cycle has not been taken.
- Bond pads are not placed, and no LEF, Liberty view or SPEF is handed off.
- runs/signoff.csv has no row: no full run with `--record` has been made.

## Targets against results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, after placement | 9.71 ns, WNS no worse than -0.49 ns | WNS -2.809 ns, TNS -24.5 ns (ideal clocks) | route-17, commit c7d7717 |
| core clock, slow corner, after the clock trees | as above | WNS -0.298 ns before hold repair, -0.488 ns after | route-17, commit c7d7717 |
| core clock, slow corner, global-route parasitics | as above | WNS -1.647 ns, TNS -146.6 ns | route-17, commit cc58bf2 |
| setup after routing, slow corner | not negative | -4.342 ns, 656 endpoints | sign-off on route-17 |
| hold after routing, every mode and corner | not negative | -0.047 ns fast, 2 endpoints | sign-off on route-17 |
| utilization of the rows | 53% | 61.1% at the floorplan, 71.1% after the trees | route-17 |
| global-route overflow | none | 116 edges | route-17, commit cc58bf2 |
| detailed routing | no violation | none; 230 antenna nets | route-17, commit cc58bf2 |
| tile rebuild, full-tile fill | at most 450 cycles | 449 | CI, commit 1714910 |
| March C- on 12 macros | at most 11,000 cycles | 10,281 | CI, commit 1714910 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | CI, commit 1714910 |
| coverage | 90% of lines and branches | 99.0% lines, 97.1% branches | CI, commit 1714910 |
| cells | about 32,000 (estimate); size check at most 1.5 times the planned count | 78,978 placed cells (size check passed) | route-17 |
| scan chains | 8, balanced within 2% | 8 chains of 1,067 or 1,068 flops | route-17, commit c7d7717 |
| static IR drop | 3% per rail | 0.267% | sign-off on route-17 |
| grid current density | technology LEF DC limits | worst 0.440 of the limit | route-17 |
| Activ and GatPoly density | at least 35% and 15% | 41.39% and 16.72% (route-15's GDS with the new fill) | kit density deck |
| gate-level scan shift and reset | pass | both pass on the final netlist | route-17 |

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

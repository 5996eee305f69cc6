# GRANULITE-TCR

GRANULITE-TCR is a display controller for a 240x240 RGB565 watch panel that keeps no framebuffer. The screen is held only as 225 compressed 16x16 tiles in a 64 KB tile store of eight 1024x64 SRAMs. A host draws through a quad-SPI target, sprites and fonts come from a quad-SPI flash, and a tile pipeline (decode, render, encode, commit) rebuilds each dirty tile while a scanout decoder streams the stored tiles to the panel. It is one flat chip, `granulite`, on IHP SG13G2 in a 56-pad QFN ring, with 12 SRAMs, memory BIST and scan, at a core clock of 103 MHz.

<img src="runs/eco-28.png" width="320" alt="routed chip of run eco-28">

The picture is run eco-28's routed chip (runs/eco-28.png; release 1.0's is runs/release-1.0.png) on the 2,280 um core: the pad ring with its supply straps, the eight tile banks in two columns with the spine between them, the band of four smaller macros above them, and the northeast keep-out.

## Status

**Release 1.0 is commit 9e317a4**, and it is **not signed off**. `make signoff` ran once from a clean checkout with an empty build folder and an empty home (runs/release-1.0.rst). It built every stage, the GDS and the hand-off views, and sign-off ended `SIGNOFF FAIL` with 22 checks passed. drc and lvs failed only because their pending rows, written for earlier layouts, had nothing left to cover: every rule that ran and every LVS item passed on release 1.0's GDS, and both rows are removed since. What stays open is slack, electrical, clocks, antenna and one routing item (the 'tool:' top_layer row).

**The best layout since is run eco-28** (runs/eco-28.rst), not a release: route-27's routing (the flow of 91569e3) with three rounds of the ECO stage (commits e358848 and 52d8b37) and a second detailed route. Its full sign-off (`signoff run` without `--record`) ended `SIGNOFF FAIL` with 20 checks passed and slack, electrical, clocks, antenna and routing's top_layer item open: setup -0.626 ns over 12 endpoints (release 1.0: -3.543 ns over 477), every hold check passing but two fast-corner endpoints at -0.048 ns and output hold on two ports at -0.004 ns, slew at 2 macro pins, clock slew 304.39 ps, one antenna net at a ratio of 210 against 200. DRC and LVS pass on its GDS, as do grid, IR (0.285% on VDD, 0.293% on VSS), power (42.16 mW) and `make current-density` (worst 0.316 of the limit); size, equiv and gatesim, which found no synthesized netlist in the run's folder, pass in a second run with it (size 2 of 2, equiv 6 of 6, gatesim 22 of 22). signoff/pending carries eco-28's figures, with release 1.0's beside them, and the attempts made on each class. Route-27 itself went through a full sign-off run too (23 passed; drc, lvs and ir pass).

The figures below come from release 1.0 (commit 9e317a4) unless a column or line names another run: release-19 (e895044) on the former 2,200 um core, route-27 (commits 91569e3 to 0206047) and eco-28 (commits e358848 and 52d8b37, run on route-27's routed database) for the flow changes made after the release, and CI for the bench, coverage, mutants and equivalence checks (CI passed on e358848 in 1,487 s and on 52d8b37 in 1,524 s).

Since commit e358848 the final views come from the ECO stage, which `make signoff` has not yet been run through from a clean checkout: eco-28's database was made by three rounds run by hand with the stage's commands, where `make eco` runs two, and the two have not been compared.

RTL freeze is declared at commit 9e59808 (specification, section RTL freeze). Two changes followed, each for a placement report and each proved equivalent to the frozen module at its ports from reset: the line decoder's bit window (4db190d, `make line-decoder-equiv`) and the line encoder's field placement (d57b2ea, `make line-encoder-equiv`).

Closed:
- Every unit of the plan is written at full size, and `granulite_chip` holds all 56 pads and the twelve macros.
- The outline: the core is 2,280 um and the die 3,060 um (9.36 mm2, within the 9.40 mm2 goal). The netlist's own cells fill 53.1% of the rows at global placement, which the CI floorplan check holds to 53% within two points. The bank channels are 112 and 164 um (runs route-23 and route-24, design review F1 to F7).
- Placed slow WNS: -0.248 ns (TNS -0.5 ns) in release 1.0, within the -0.49 ns of the trial-netlist criterion, with scan flops, clock gates, 5% derates and uncertainty in.
- Detailed routing and its antenna round end with no router violation in release 1.0 (the antenna round's reroute now takes up to 20 rounds), and sign-off's routing check passes every item but top_layer.
- DRC and LVS pass on release 1.0's GDS with seal ring, the kit's fill and the gap fill (the kit's extra rules are not run above 10,000 cells).
- Power grid, power and IR drop pass in release 1.0: static drop 0.329% on VDD and 0.297% on VSS from feed points on the supply pads, 42.17 mW on the func workload. The west VSS feed points now lie on the pads' TopMetal2 straps.
- The top-level testbench passes all 11 runs (16 checked items), including exact rebuild cycles (435) for two fixed tiles, POOL_STATUS during a March and the watchface at the panel's 100 ns pixel clock (runs/bench-23.rst). Mutants: 28 of 30 over all modules and 19 of 20 in control logic; coverage 99.0% of lines and 97.2% of branches.
- Surviving mutants 14 and 93 are proved equivalent from reset by `make mutant-equiv` (runs/equiv-23.rst).
- Eight scan chains from spi_io[0..3] and flash_io[0..3] to disp_rgb[0..7], 1,073 or 1,074 flops each; `make scan-shift` passes on release 1.0's netlist.
- Clock trees follow the specification's clock plan; clk_scan port skew passes. `make clock-report` gives insertion delay and skew per clock and mode over all sinks.
- `make top-layer` finds no signal wire, via or port above Metal5 outside the pads' own pins; sign-off's 38 TopMetal2 pad nets are those ports.
- Each timing exception's reach is counted per mode (`make exception-endpoints`, in CI) and given beside its reason in the specification, section Timing exceptions.
- Gate-level exit simulations on release 1.0's netlist: scan shift through all eight chains, the four-state reset and March C- over the host SPI (12 of 12 macros in 10,281 cycles, and with a planted stuck bit render buffer 0 alone fails) all pass.
- Grid current density (`make current-density`): release 1.0's own run failed it, with 26 of 952,471 supply segments over the technology LEF's DC limit, worst 2.09 times on VDD Metal3 at (309.0, 792.0) um, all inside the west pad cells, where the ir check's current runs through the pads' own supply pins. The DEF does not give those pins, so the check judged them at the layer's minimum width (0.2 um). The check now reads their shapes from the pad LEF (`--cell-lef`, with two new hand-written cases in CI's `make current-density-selftest`, one passing and one failing over a gap between pads). Run again on release 1.0's tables and DEF after the release, it passes: worst 0.337 of the limit on VSS Metal1 in the core, and 0.023 on the pads' Metal3. The release commit itself carries the old check.
- The ECO stage converges on route-27's routed database (eco-28): each round routed with no router violation, hold went from -0.462 ns (shift, slow) and -0.147 ns (func, fast) to passing in the flow's timer, and sign-off's parasitics check passes once nets that detailed routing left without wires are routed again (the stage now does so and stops if any is left). Each round loads one corner, with modes func and shift as two scenes of it, since two corners in one session mistime the divided and forwarded clocks (eco-28).
- Hold in shift passes at the slow and typical corners in eco-28 (release 1.0: -0.400 ns at the slow corner; route-27: -0.410 ns); at the fast corner only the two A_BIST_MEN endpoints of the open items miss.
- Hand-off: `make handoff`, called by `make signoff`, writes the GDS, both netlists, the LEF abstract, the mode constraints, Liberty and SPEF at three corners, timing reports and a manifest into build/handoff. The pin and pad order tables stand in doc/integration.rst, and the floorplan check compares them with the placed pads.

Open:
- Setup: eco-28 reads -0.626 ns over 12 endpoints (3.711 ns in all), all in the line decoder's bit window, about 10 ns of logic that sizing alone does not close; the RTL was not changed for it. Release 1.0: -3.543 ns at the slow corner in func and mbist (477 endpoints, 192.1 ns), led by the line decoder's bit window and a tile-store capture register into a clock gate's enable, through weak cells driving 0.3 pF routes around the east bank column's inner corners. Since the release, global placement is routability-driven and the global-route stage repairs slew, capacitance, setup and slow hold on its own routes with an incremental route: on the same netlist, global routing went from 11 overflowed edges and -3.771 ns to none and -1.420 ns (route-27). Routed and judged by a partial sign-off (slack, clocks, electrical, routing, antenna), route-27 reads setup -1.143 ns over 25 endpoints (7.4 ns in all), slow func hold passing, and slew misses at 52 pins; no release has been built with these changes, and drc, lvs and ir were not run on that layout.
- Hold in eco-28: -0.048 ns at the fast corner in func, shift and mbist at two endpoints (bank 2's BIST write enable register into its macro's A_BIST_MEN), which the ECO times at the fast corner only in its first round, before its slow rounds resized clock leaf drivers and cells; on eco-28's final views the flow's timer reads -0.074 ns there, so a fast round after the slow ones would see it; output hold -0.004 ns on two disp_rgb ports. Hold in release 1.0: -0.400 ns in shift at the slow corner (121 endpoints, the host bridge's entry registers into the display list's A_DIN, across the SPI and core trees), -0.177 ns in func at the slow corner (9 endpoints), output hold -0.075 ns on disp_rgb at the fast corner.
- The ECO stage is in the default flow from e358848 on, but no clean `make signoff` has run through it, and eco-28's signed database had a third round that `make` does not run. Its setup repair sizes only (`ECO_REPAIR=sizing`), since on route-25 a buffering round split a net that the incremental route took to 0.986 pF (run eco-27). Detailed routing in eco-28's rounds 2 and 3 left 23 and 18 nets without wires, with no violation reported; the cause was not found, and the stage routes them again.
- Electrical in eco-28: slew at 2 macro pins at the slow corner (A_BIST_BM[4] of bank 1 and B_BIST_BM[0] of render buffer 0, each the first load left on its original tie cell) and 10 at the typical and fast corners; capacitance at 21 pins, the bidirectional pads among them. Release 1.0: slew over the limit at 155 pins at the slow corner, capacitance at 68 pins, fanout 10 at one buffer. The eight bidirectional pads read 10.29 pF against 10 pF: the board's 10 pF plus the pad's own input capacitance, counted once.
- Clocks: clock slew 304.39 ps at 23 register clock pins at the typical corner in eco-28, against 150 ps (release 1.0: 382.49 ps at 27 pins). Sixteen-strength leaf drivers took route-27's 314.32 ps only this far; the leaves are limited by their wires, which the tree stage would have to shorten.
- Antennas: 1 net in eco-28 (ratio 210.05 against 200, on Metal4), after the ECO's diodes (25 before them); 22 nets after one repair round in release 1.0 (324 before it).
- Sign-off's routing check counts the 38 chip ports on the pads' own TopMetal2 pins as nets above Metal5 (a 'tool:' row, tried again with signoff 1.6d; `make top-layer` stands in).
- Mutant 5 survives and is undecided by `make mutant-equiv`, which therefore fails and takes about 16 minutes, so it is not in CI (runs/equiv-23.rst).
- Bench time: the runs have 2,996,312 clk_core cycles and took 60 to 87 s of simulation in CI under load and 42 to 55 s in the sign-off runs of eco-28, against 40 s (runs/bench-23.rst). The other image checks still run the pixel clock at 20 ns.
- `RENDER_PIXELS`: the chip is built at two pixels per cycle only. No module reads the parameter, and the sizing at one pixel per cycle was not taken (specification, Sizes and margins).
- The flow times with the kit's standard-cell Liberty (revision 0.1.4) and sign-off with the flow platform's (revision 0.1.3). On eco-28's final views and sign-off's fast-corner SPEF, func reads hold -0.074 ns and setup 2.181 ns with the kit's, and -0.048 ns and 2.195 ns with the platform's, as sign-off does; the other corners were not compared.
- The Liberty models of `make handoff` have no arcs for spi_io, flash_io and flash_cs_n. The hand-off's timing reads the kit's Liberty files, which differ slightly from sign-off's.
- The shift constraints say the tester holds spi_cs_n low, while the gate-level shift bench holds it high and passes. The two are not yet made to agree.
- The floorplan check is written for placement databases. On a routed database its chain and scan-enable traces do not follow the repair buffers and report misses.
- The tile rebuild of 449 cycles meets the 450-cycle budget by one cycle. A deeply truncated tile encodes in up to 715 cycles (design review A5).
- Bond pads are not placed.

## Targets against results

| target | specification | release-19 (e895044, 2,200 um core) | release 1.0 (9e317a4, 2,280 um core) | eco-28 (route-27 with three ECO rounds, full sign-off run) |
|---|---|---|---| --- |
| die area | at most 9,400,000 um2 | 7,761,600 um2 | 9,363,600 um2 | 9,363,600 um2 |
| utilization of the rows, netlist's own cells at global placement | 53% within two points | 61.2% | 53.1% | as release 1.0 (same netlist and outline) |
| core clock, slow corner, after placement | 9.71 ns, WNS no worse than -0.49 ns | WNS -2.621 ns | WNS -0.248 ns, TNS -0.5 ns | WNS -0.158 ns, TNS -0.6 ns (route-27) |
| core clock, slow corner, after the trees and hold repair | as above | -0.677 ns | 0.206 ns | 0.285 ns (route-27) |
| global-route overflow | none | 431 edges | 11 edges (none in route-27) | none (route-27) |
| setup after routing, slow corner | not negative | -6.072 ns, 747 endpoints | -3.543 ns, 477 endpoints (route-27: -1.143 ns, 25 endpoints) | -0.626 ns, 12 endpoints |
| hold after routing, every mode and corner | not negative | -0.350 ns | -0.400 ns (shift, slow) | -0.048 ns (fast, func, shift and mbist; 2 endpoints); shift passes at the slow and typical corners |
| detailed routing | no violation | 3 violations | 0, also after the antenna round | 0, also after each ECO round |
| antenna nets | none | 268 | 22 | 1 (ratio 210.05 against 200) |
| clk_scan port skew | at most 1.2 ns | 1.721 ns | passes | passes (1.090 ns at the slow corner) |
| clock slew | at most 150 ps | 347.09 ps | 382.49 ps | 304.39 ps |
| DRC and LVS | pass | DRC: window coverage fails; LVS: one short | every rule and item pass | every rule and item pass |
| sign-off checks | all | 19 passed | 22 passed; slack, electrical, clocks, antenna, routing (top_layer) open | 20 passed in the full run, and size, equiv and gatesim, which had no synthesized netlist in that run's folder, in a second run with it; slack, electrical, clocks, antenna, routing (top_layer) open; record fails (not recorded) |
| power grid | fed from the supply pads | 11 of 15 items | 11 of 11 items | 11 of 11 items |
| static IR drop | 3% per rail | 0.33% VDD, 0.26% VSS | 0.329% VDD, 0.297% VSS | 0.285% VDD, 0.293% VSS |
| power, func workload | reported | 41.219 mW | 42.17 mW | 42.16 mW |
| grid current density | technology LEF DC limits | worst 0.485 of the limit | 0.337 of the limit (check with the pads' pins, run after the release on its tables; the release's own run failed, see Open) | 0.316 of the limit (on VDD Metal4) |
| gate-level scan shift, reset and memory BIST | pass | scan and reset pass; BIST 12 of 12 in 10,281 cycles on route-21's netlist | all pass; BIST 12 of 12 in 10,281 cycles, planted macro alone fails | all pass on eco-28's netlist; BIST 12 of 12 in 10,281 cycles, planted macro alone fails |
| tile rebuild, full-tile fill | at most 450 cycles | 449 | 449, and 435 exactly for the fixed tiles | as release 1.0 (same RTL) |
| March C- on 12 macros | at most 11,000 cycles | 10,281 | 10,281 | 10,281 (gate level, eco-28's netlist) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | 28 of 30, 19 of 20 | as release 1.0 (same RTL); sign-off's mutants check passes |
| coverage | 90% of lines and branches | 99.0%, 97.2% | 99.0%, 97.2% | 99.0%, 97.1% (sign-off) |
| bench run time | 40 s for all runs | 38.5 s | 60 to 87 s under load in CI | 42 s (sign-off run) |
| cells | about 32,000 (estimate) | 79,465 placed | 69,271 synthesized, 81,932 after the trees and repair | 83,389 placed, 1,382,152 um2 of cells (sign-off) |

## Tools

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy for `scripts/fit_wire_cap.py`, eqy, sby and ABC for the equivalence targets, `bc`, the IHP SG13G2 PDK in `$PDK_ROOT`, and rumur (Debian package) for `make model`.

## Use

    make test          # the CI test: reference model self-test, then signoff --only lock,design,bench,coverage,mutants
    make ci-flow       # CI: flow through global placement, mode checks, signoff --early, floorplan check
    make line-decoder-equiv        # CI: the line decoder proved equal to the frozen one (eqy)
    make line-encoder-equiv        # CI: the line encoder proved equal to the frozen one (eqy)
    make exception-endpoints       # CI: endpoints each timing exception reaches, per mode
    make mutant-equiv  # formal checks of surviving mutants 5, 14 and 93 (fails on 5, undecided; about 16 minutes)
    make cases         # regenerate tests/cases from the reference model
    make model         # protocol models (outside CI)
    make place         # synthesis, floorplan, power grid with pad straps, global placement, scan chains, placement
    make cts           # clock trees, setup repair at the slow corner, hold repair at each corner, shift hold
    make global_route  # global routing, then repair of slew, capacitance, setup and slow hold on its routes with an incremental route
    make route_repair  # a further repair with full routes (used by detailed routing only with DETAIL_FROM=route_repair)
    make detail_route  # fillers, detailed routing, one antenna repair round
    make eco           # two ECO rounds on extracted parasitics, each in modes func and shift at one corner: fast-corner hold, then slow-corner clock leaf drivers, slew and capacitance drivers, setup sizing, hold and antenna diodes; incremental routing
    make gds           # final views from the ECO stage (FINAL_FROM=detail_route takes detailed routing's), GDS with seal ring, metal and gap fill
    make signoff       # rebuild to GDS, full sign-off with --record, then the own scripts and make handoff
    make scan-shift    # gate-level shift through every chain on build/flow/final.v
    make reset-x       # four-state simulation of the reset on build/flow/final.v
    make mbist-gate    # March C- over the host SPI on build/flow/final.v, clean and with a planted stuck bit
    make clock-report  # insertion delay and skew per clock and mode over all sinks, on the routed database
    make top-layer     # no signal wire, via or port above Metal5 in build/flow/final.odb, the pads' pins excepted
    make current-density           # supply current density from the ir check's tables and build/flow/final.def
    make current-density-selftest  # CI: the same check on hand-written tables, two good cases and three bad
    make handoff       # views for chip integration into build/handoff, with a manifest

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

# GRANULITE-TCR

GRANULITE-TCR is a display controller for a 240x240 RGB565 watch panel that keeps no framebuffer. The screen is held only as 225 compressed 16x16 tiles in a 64 KB tile store of eight 1024x64 SRAMs. A host draws through a quad-SPI target, sprites and fonts come from a quad-SPI flash, and a tile pipeline (decode, render, encode, commit) rebuilds each dirty tile while a scanout decoder streams the stored tiles to the panel. It is one flat chip, `granulite`, on IHP SG13G2 in a 56-pad QFN ring, with 12 SRAMs, memory BIST and scan, at a core clock of 103 MHz.

<img src="runs/release-1.1.png" width="320" alt="routed chip of release 1.1">

The picture is release 1.1's routed chip (runs/release-1.1.png; eco-28's and release 1.0's are beside it in runs/) on the 2,280 um core: the pad ring with its supply straps, the eight tile banks in two columns with the spine between them, the band of four smaller macros above them, and the northeast keep-out.

## Status

**Release 1.1 is commit 5973921**, and it is **not signed off**. `make signoff` ran from a clean checkout with an empty build folder and an empty home (runs/release-1.1.rst), through the ECO stage, which release 1.0 did not have. Sign-off ended `SIGNOFF FAIL` with 24 checks passed, drc and lvs among them: clocks failed only on its pending row, written for earlier layouts, with clock slew at 124.69 ps against 150 (release 1.0: 382.49 ps), and the row is removed since. Open are slack (setup -0.133 ns over 5 endpoints, output hold -0.011 ns at one port; release 1.0: -3.543 ns and -0.400 ns), electrical (the bidirectional pads' 10.29 pF, three cells just over 300 fF and six macro inputs over their typical and fast slew limits), one antenna net and the top_layer 'tool:' row.

**Main is ahead of the release** in the ECO stage only (commits 0670ed3 to 29a1fb5): macro inputs near their limit, buffers for the drivers of slew misses that were left, hold in the fast round by delay cells on the failing endpoints alone, a second diode round in the fast round, and unique names for new cells. No `make signoff` has run through them. They were tried on eco-28's final database instead, which holds the same netlist:

- Run eco-32 (runs/eco-32.rst) took it through a slow and a fast round of the release's stage. Its layout sign-off (`signoff run --only` design, parasitics, corners, slack, clocks, electrical, antenna, routing, placement, drc and lvs) passes every hold and clock check (clock slew 142.03 ps), drc and lvs, and leaves setup at -0.235 ns over 10 endpoints, the bidirectional pads' 10.29 pF, eight macro inputs over their typical and fast slew limits, one antenna net and the top_layer 'tool:' row.
- Run eco-34 (runs/eco-34.rst) took eco-32's result through a slow and a fast round of main's stage. Its layout sign-off, the same without drc and lvs, passes every hold, clock, antenna, slew and fanout check, and leaves setup at -0.056 ns over 3 endpoints, the pads' 10.29 pF, two pins at 307 fF and 65.7 fF against 300 and 64, and the top_layer row. It is the layout closest to sign-off, but not a release, and drc and lvs were not run on it.

The RTL is that of release 1.0. An RTL change for the setup miss at the line decoder's window, the tile decoder's registered bypass and a one-hot piece lane, was proved equal to the frozen modules and passed the bench, but placed 1 ns worse and overflowed global routing at the east bank mouths (run route-33); it was taken back (378e8de).

The figures below come from release 1.1 (commit 5973921) unless a column or line names another run: release 1.0 (9e317a4), eco-32 and eco-34 on eco-28's database, and CI for the bench, coverage, mutants and equivalence checks (CI passed on 3b46d34 in 1,868 s and on 1cdef19 in 1,513 s).

Release 1.0 (commit 9e317a4, runs/release-1.0.rst) ended `SIGNOFF FAIL` with 22 checks passed, setup at -3.543 ns over 477 endpoints and shift hold at -0.400 ns. Run eco-28 (runs/eco-28.rst) was the first layout through the ECO stage.

RTL freeze is declared at commit 9e59808 (specification, section RTL freeze). Two changes followed, each for a placement report and each proved equivalent to the frozen module at its ports from reset: the line decoder's bit window (4db190d, `make line-decoder-equiv`) and the line encoder's field placement (d57b2ea, `make line-encoder-equiv`).

Closed:
- Every unit of the plan is written at full size, and `granulite_chip` holds all 56 pads and the twelve macros.
- The outline: the core is 2,280 um and the die 3,060 um (9.36 mm2, within the 9.40 mm2 goal). The netlist's own cells fill 53.1% of the rows at global placement, which the CI floorplan check holds to 53% within two points. The bank channels are 112 and 164 um (runs route-23 and route-24, design review F1 to F7).
- Placed slow WNS: -0.158 ns (TNS -0.6 ns) after the placement stage's repair in release 1.1 (-0.248 ns in release 1.0), within the -0.49 ns of the trial-netlist criterion, with scan flops, clock gates, 5% derates and uncertainty in. Global routing has no overflow.
- Detailed routing and each ECO round end with no router violation in release 1.1, and sign-off's routing check passes every item but top_layer. Antennas are repaired in the ECO rounds (release 1.1: 342 nets after detailed routing, 1 after the last round).
- DRC passes on release 1.1's GDS with seal ring, the kit's fill and the gap fill (the kit's extra rules are not run above 10,000 cells), as DRC and LVS do on release 1.0's and eco-32's. LVS passes on release 1.1 too (26 of 26 items).
- Power grid, power and IR drop pass in release 1.1 (0.305% on VDD and 0.293% on VSS, 42.22 mW), as in release 1.0 (0.329% on VDD and 0.297% on VSS from feed points on the supply pads, 42.17 mW on the func workload).
- The top-level testbench passes all 11 runs (16 checked items), including exact rebuild cycles (435) for two fixed tiles, POOL_STATUS during a March and the watchface at the panel's 100 ns pixel clock (runs/bench-23.rst). Mutants: 28 of 30 over all modules and 19 of 20 in control logic; coverage 99.0% of lines and 97.2% of branches.
- Surviving mutants 5, 14 and 93 are proved equivalent from reset by `make mutant-equiv`, which passes its 12 checks in 481 to 513 s on one thread and runs in CI (runs/equiv-23.rst, runs/equiv-36.rst).
- Eight scan chains from spi_io[0..3] and flash_io[0..3] to disp_rgb[0..7], 1,073 or 1,074 flops each; `make scan-shift` passes on release 1.1's netlist, and again with spi_cs_n held low as the shift constraints have the tester do (now the target's default). The floorplan check passes on release 1.1's final database too, since its traces now follow hold delay cells (eleven on a chain's tail, one at the scan_en pad).
- Clock trees follow the specification's clock plan, and every clock check passes in release 1.1, eco-32 and eco-34: clock slew 124.69 ps in release 1.1 (142.02 ps in eco-34) at the typical corner against 150 ps (release 1.0: 382.49 ps), after the ECO's buffers beside register clock pins on the tree's upper branches; clk_scan port skew passes. `make clock-report` gives insertion delay and skew per clock and mode over all sinks.
- `make top-layer` finds no signal wire, via or port above Metal5 outside the pads' own pins on release 1.1; sign-off's 38 TopMetal2 pad nets are those ports.
- Each timing exception's reach is counted per mode (`make exception-endpoints`, in CI) and given beside its reason in the specification, section Timing exceptions.
- Gate-level exit simulations on release 1.1's netlist: scan shift through all eight chains, the four-state reset and March C- over the host SPI (12 of 12 macros in 10,281 cycles, and with a planted stuck bit render buffer 0 alone fails) all pass.
- Grid current density (`make current-density`) passes on release 1.1: 963,134 supply segments and vias, worst 0.317 of the technology LEF's DC limit on VDD Metal1. The check reads the pads' own supply pins from the pad LEF (`--cell-lef`), with hand-written passing and failing cases in CI's `make current-density-selftest`.
- The ECO stage converges on route-27's routed database (eco-28): each round routed with no router violation, hold went from -0.462 ns (shift, slow) and -0.147 ns (func, fast) to passing in the flow's timer, and sign-off's parasitics check passes once nets that detailed routing left without wires are routed again (the stage now does so and stops if any is left). Each round loads one corner, with modes func and shift as two scenes of it, since two corners in one session mistime the divided and forwarded clocks (eco-28).
- Hold passes in every mode at every corner in release 1.1 but for one output port (see Open), and everywhere in eco-32 and eco-34 (release 1.0: -0.400 ns in shift at the slow corner).
- Hand-off: `make handoff`, called by `make signoff`, writes the GDS, both netlists, the LEF abstract, the mode constraints, Liberty and SPEF at three corners, timing reports and a manifest into build/handoff. The pin and pad order tables stand in doc/integration.rst, and the floorplan check compares them with the placed pads.

Open:
- Setup: release 1.1 reads -0.133 ns over 5 endpoints (0.273 ns in all), the tile decoder's state into the line decoder's window; eco-34 reads -0.056 ns over 3, the window's own loop through a 0.68 ns delay cell that eco-32's last round put there and no later round removes. The RTL change tried for it was taken back (route-33). Release 1.0: -3.543 ns over 477 endpoints.
- Output hold: release 1.1 misses by 0.011 ns at disp_rgb[15] at the fast corner in sign-off, where the flow's timer reads 0.050 ns or more on the same database; the difference was not traced, and the ECO cannot see the miss.
- The flow times with the kit's standard-cell Liberty (revision 0.1.4) and sign-off with the flow platform's (revision 0.1.3). On eco-28's final views, func reads fast hold -0.074 ns with the kit's and -0.048 ns with the platform's; the other corners were not compared.
- Electrical: the eight bidirectional pads read 10.29 pF against 10 pF, the board's 10 pF plus the pad's own input capacitance, above the 10 pF that the kit's bidirectional pads are characterized to (at every drive strength). Release 1.1 also has three cells at 302 to 303 fF against 300 and six macro inputs over their typical and fast slew limits; the stage after the release repairs macro inputs over 0.45 ns at the slow corner and buffers the drivers it left, and eco-34 has two pins over (307 fF and 65.7 fF).
- Antennas: one net in release 1.1 (ratio 372.15, on Metal3), made by the last ECO round's own route; the fast round after the release gives diodes again after its route, and eco-34 has none.
- Main's ECO stage (commits 0670ed3 to 29a1fb5) has run only on eco-32's database (eco-34), not through `make signoff` from a clean checkout. Its setup repair sizes only (`ECO_REPAIR=sizing`), and every resized cell's nets are routed again, which can detour: a sizing step tried in eco-32's second try took a net to 0.13 pF and slow WNS to -1.255 ns, and was dropped. Detailed routing in an ECO round can leave nets without wires with no violation reported (release 1.1's second round); the cause was not found, and the stage routes them again.
- Sign-off's routing check counts the 38 chip ports on the pads' own TopMetal2 pins as nets above Metal5 (a 'tool:' row, tried again with signoff 1.6d; `make top-layer` stands in).
- Bench time: the runs have 2,996,312 clk_core cycles and took 37.8 s in all, three at a time under a load of 12 to 16, after the bench's held pixel clock stopped waking the simulator (40.5 s before, run bench-36). Sign-off's own note reads 41 to 48 s for the same bench, so the 40 s budget is not met with margin. The display run's wait for pixel clock loss (669,500 cycles, 22%) is fixed by the RTL, and the other long stretches are checks.
- `RENDER_PIXELS`: the chip is built at two pixels per cycle only. No module reads the parameter, and the sizing at one pixel per cycle was not taken (specification, Sizes and margins).
- The Liberty models of `make handoff` have no arcs for spi_io, flash_io and flash_cs_n. The hand-off's timing reads the kit's Liberty files, which differ slightly from sign-off's.
- The tile rebuild of 449 cycles meets the 450-cycle budget by one cycle. A deeply truncated tile encodes in up to 715 cycles (design review A5).
- Bond pads are not placed.

## Targets against results

| target | specification | release 1.0 (9e317a4) | release 1.1 (5973921) | eco-34 (main's ECO stage on eco-32's database, layout sign-off) |
|---|---|---|---|---|
| die area | at most 9,400,000 um2 | 9,363,600 um2 | 9,363,600 um2 | 9,363,600 um2 |
| utilization of the rows, netlist's own cells at global placement | 53% within two points | 53.1% | 53.1% (same netlist and outline as release 1.0) | as release 1.0 (same netlist and outline) |
| core clock, slow corner, after placement | 9.71 ns, WNS no worse than -0.49 ns | WNS -0.248 ns, TNS -0.5 ns | WNS -0.158 ns, TNS -0.6 ns | as route-27 (same netlist and flow up to routing) |
| core clock, slow corner, after the trees and hold repair | as above | 0.206 ns | 0.285 ns | as route-27 |
| global-route overflow | none | 11 edges (none in route-27) | none | none (route-27) |
| setup after routing, slow corner | not negative | -3.543 ns, 477 endpoints (route-27: -1.143 ns, 25 endpoints) | -0.133 ns, 5 endpoints | -0.056 ns, 3 endpoints |
| hold after routing, every mode and corner | not negative | -0.400 ns (shift, slow) | -0.011 ns at one output port (fast); every other check passes | passes (worst 0.020 ns, fast) |
| detailed routing | no violation | 0, also after the antenna round | 0, also after each ECO round | 0 after each ECO round |
| antenna nets | none | 22 | 1 (ratio 372.15) | none |
| clk_scan port skew | at most 1.2 ns | passes | passes (1.101 ns at the slow corner) | passes |
| clock slew | at most 150 ps | 382.49 ps | 124.69 ps | 142.02 ps |
| DRC and LVS | pass | every rule and item pass | every rule and item pass | not run (eco-32: every rule and item pass) |
| sign-off checks | all | 22 passed; slack, electrical, clocks, antenna, routing (top_layer) open | 24 passed; slack, electrical, antenna, routing (top_layer) open; clocks fails only on its pending row | layout checks only: slack, electrical and routing (top_layer) open; clocks and antenna fail only on their pending rows |
| power grid | fed from the supply pads | 11 of 11 items | 11 of 11 items | not run |
| static IR drop | 3% per rail | 0.329% VDD, 0.297% VSS | 0.305% VDD, 0.293% VSS | not run |
| power, func workload | reported | 42.17 mW | 42.22 mW | not run |
| grid current density | technology LEF DC limits | 0.337 of the limit (check with the pads' pins, run after the release on its tables; the release's own run failed, see Open) | 0.317 of the limit (on VDD Metal1) | not run |
| gate-level scan shift, reset and memory BIST | pass | all pass; BIST 12 of 12 in 10,281 cycles, planted macro alone fails | all pass; BIST 12 of 12 in 10,281 cycles, planted macro alone fails | not run |
| tile rebuild, full-tile fill | at most 450 cycles | 449, and 435 exactly for the fixed tiles | 449 (sign-off's bench) | not run |
| March C- on 12 macros | at most 11,000 cycles | 10,281 | 10,281 (gate level) | not run |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 (survivors 5, 14 and 93) | not run |
| coverage | 90% of lines and branches | 99.0%, 97.2% | sign-off's coverage check passes | not run |
| bench run time | 40 s for all runs | 60 to 87 s under load in CI | 51 s (sign-off run) | not run |
| cells | about 32,000 (estimate) | 69,271 synthesized, 81,932 after the trees and repair | 69,271 synthesized, 83,375 placed, 1,381,820 um2 of cells (sign-off) | 83,556 placed, 1,385,155 um2 of cells |

## Tools

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy for `scripts/fit_wire_cap.py`, eqy, sby and ABC for the equivalence targets, `bc`, the IHP SG13G2 PDK in `$PDK_ROOT`, and rumur (Debian package) for `make model`.

## Use

    make test          # the CI test: reference model self-test, then signoff --only lock,design,bench,coverage,mutants
    make ci-flow       # CI: flow through global placement, mode checks, signoff --early, floorplan check
    make line-decoder-equiv        # CI: the line decoder proved equal to the frozen one (eqy)
    make line-encoder-equiv        # CI: the line encoder proved equal to the frozen one (eqy)
    make exception-endpoints       # CI: endpoints each timing exception reaches, per mode
    make mutant-equiv  # CI: formal checks of surviving mutants 5, 14 and 93 (about 8 to 9 minutes, one thread)
    make cases         # regenerate tests/cases from the reference model
    make model         # protocol models (outside CI)
    make place         # synthesis, floorplan, power grid with pad straps, global placement, scan chains, placement
    make cts           # clock trees, setup repair at the slow corner, hold repair at each corner, shift hold
    make global_route  # global routing, then repair of slew, capacitance, setup and slow hold on its routes with an incremental route
    make route_repair  # a further repair with full routes (used by detailed routing only with DETAIL_FROM=route_repair)
    make detail_route  # fillers and detailed routing; antennas are left to the ECO stage
    make eco           # three ECO rounds on extracted parasitics, each in modes func and shift at one corner and each with antenna diodes and an incremental route: two slow rounds (clock leaf drivers, slew, capacitance and fanout drivers, tie cells, setup sizing and hold, then buffers at far clock sinks, weak drivers and loaded macro outputs), then a fast round of hold delay cells
    make gds           # final views from the ECO stage (FINAL_FROM=detail_route takes detailed routing's), GDS with seal ring, metal and gap fill
    make signoff       # rebuild to GDS, full sign-off with --record, then the own scripts and make handoff
    make scan-shift    # gate-level shift through every chain on build/flow/final.v, spi_cs_n held low
    make reset-x       # four-state simulation of the reset on build/flow/final.v
    make mbist-gate    # March C- over the host SPI on build/flow/final.v, clean and with a planted stuck bit
    make clock-report  # insertion delay and skew per clock and mode over all sinks, on the routed database
    make top-layer     # no signal wire, via or port above Metal5 in build/flow/final.odb, the pads' pins excepted
    make current-density           # supply current density from the ir check's tables and build/flow/final.def
    make current-density-selftest  # CI: the same check on hand-written tables, two good cases and three bad
    make handoff       # views for chip integration into build/handoff, with a manifest

Every stage saves its database in `FLOW_DIR` (default build/flow) and runs again only when the content of its inputs changes. `NUM_THREADS` (default 4) sets OpenROAD's threads. `STDCELL_LIBERTY=platform` makes synthesis and every timing step read the flow platform's standard-cell Liberty, the revision that sign-off reads, in place of the kit's (the default; see Open). `build/` is kept out of the repository; make it a link to a cache folder if you like.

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

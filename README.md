# GRANULITE-TCR

GRANULITE-TCR is a display controller for a 240x240 RGB565 watch panel that keeps no framebuffer. The screen is held only as 225 compressed 16x16 tiles in a 64 KB tile store of eight 1024x64 SRAMs. A host draws through a quad-SPI target, sprites and fonts come from a quad-SPI flash, and a tile pipeline (decode, render, encode, commit) rebuilds each dirty tile while a scanout decoder streams the stored tiles to the panel. It is one flat chip, `granulite`, on IHP SG13G2 in a 56-pad QFN ring, with 12 SRAMs, memory BIST and scan, at a core clock of 103 MHz.

<img src="runs/release-1.3.png" width="320" alt="routed chip of release 1.3">

The picture is release 1.3's routed chip (runs/release-1.3.png; release 1.2's, release 1.1's, eco-28's and release 1.0's are beside it in runs/) on the 2,280 um core: the pad ring with its supply straps, the eight tile banks in two columns with the spine between them, the band of four smaller macros above them, and the northeast keep-out.

## Status

**Release 1.3 is commit 80bca6a**, and it is **not signed off**. `make signoff` ran from a clean checkout with an empty build folder and an empty home (runs/release-1.3.rst). Sign-off ended `SIGNOFF FAIL` with 24 checks passed, drc and lvs among them. Every hold check, every clock check (clock slew included) and the antenna check pass; clocks and antenna failed only on their pending rows, now removed. Open are setup (-0.154 ns over 2 endpoints: bank 2's read data into a capture register, and the line decoder's window), slew at six pins of one net (2.516 ns against 2.507) behind the last round's diodes, the bidirectional pads' 10.29 pF, and the top_layer 'tool:' row. The own scripts all pass on its netlist, and the floorplan and chain check on its final database.

**Main is ahead of the release** (from commit a550288 on). No `make signoff` has run through it yet:

- The ECO stage runs a second slow and fast pair of rounds after the first three (five rounds in all). The same two rounds on release 1.3's database (run eco-39, runs/eco-39.rst) pass every setup, hold, slew, clock and antenna check in layout sign-off (setup +0.082 ns, hold +0.037 ns), and leave the pads' 10.29 pF, one register output at 331 fF that the slow round's route made, and the top_layer row. eco-39 is not a release, and its GDS, drc, lvs and the own scripts were not run.
- `make gds` puts the kit's 70 um bond pad beside each of the 56 pads and checks them. On release 1.2's DEF, sign-off drc and lvs pass with them (run bondpad-39).
- The hand-off's Liberty models carry arcs for spi_io, flash_io and flash_cs_n, and `make handoff` reads each model back (run handoff-39).

Release 1.2 (commit a8e8b6c, runs/release-1.2.rst) ended with 24 checks passed, setup -0.126 ns over 2 endpoints, output hold -0.005 ns at two display ports, one clock pin at 154.59 ps, two capacitance pins besides the pads, one antenna net and the top_layer row. Main's ECO changes between releases 1.2 and 1.3 (board loads under each scene, weak-stage and clock-pin buffers, repeated diode rounds) were tried on release 1.2's databases first (runs eco-36, eco-37, eco-38).

The RTL is that of release 1.0 with one repair, commit e91111f, of five faults that tests at the chip's ports showed (run bench-40): a running pixel clock taken as lost in a vertical blanking over 6.5 ms, a kick of a half in use taken as a new batch, tiles of row 0 held after a display soft reset with pclk_in stopped, BIST_STATUS done left over from the last run, and TILE_CYCLES wrapping at 16 bits. The bench has a test for each, which fails on the RTL before the repair. An RTL change for the setup miss at the line decoder's window, the tile decoder's registered bypass and a one-hot piece lane, was proved equal to the frozen modules and passed the bench, but placed 1 ns worse and overflowed global routing at the east bank mouths (run route-33); it was taken back (378e8de).

The figures below come from release 1.3 (commit 80bca6a) unless a column or line names another run: release 1.2 (a8e8b6c), eco-39 on release 1.3's database, and CI for the bench, coverage, mutants and equivalence checks (CI passed on 1b1887b in 1,735 s and on df4829b in 1,721 s, with `make mutant-equiv`).

Release 1.1 (commit 5973921, runs/release-1.1.rst) ended `SIGNOFF FAIL` with 24 checks passed, setup at -0.133 ns over 5 endpoints and output hold at -0.011 ns. Release 1.0 (commit 9e317a4, runs/release-1.0.rst) ended with 22 checks passed and setup at -3.543 ns over 477 endpoints.

RTL freeze is declared at commit 9e59808 (specification, section RTL freeze). Two changes followed, each for a placement report and each proved equivalent to the frozen module at its ports from reset: the line decoder's bit window (4db190d, `make line-decoder-equiv`) and the line encoder's field placement (d57b2ea, `make line-encoder-equiv`).

Closed:
- Every unit of the plan is written at full size, and `granulite_chip` holds all 56 pads and the twelve macros.
- The outline: the core is 2,280 um and the die 3,060 um (9.36 mm2, within the 9.40 mm2 goal). The netlist's own cells fill 53.1% of the rows at global placement, which the CI floorplan check holds to 53% within two points. The bank channels are 112 and 164 um (runs route-23 and route-24, design review F1 to F7).
- Placed slow WNS: -0.158 ns (TNS -0.6 ns) after the placement stage's repair in releases 1.1, 1.2 and 1.3, whose flows up to detailed routing are the same (-0.248 ns in release 1.0), within the -0.49 ns of the trial-netlist criterion, with scan flops, clock gates, 5% derates and uncertainty in. Global routing has no overflow.
- Detailed routing and each ECO round end with no router violation in release 1.3, and sign-off's routing check passes every item but top_layer. Antennas are repaired in the ECO rounds, and release 1.3 passes the antenna check (342 nets after detailed routing, none after the last round; release 1.2 left one).
- DRC passes on release 1.3's GDS with seal ring, the kit's fill and the gap fill (the kit's extra rules are not run above 10,000 cells), and LVS passes 26 of 26 items, as on every earlier release's.
- Bond pads: `make gds` puts the kit's 70 um bond pad 7 um off each of the 56 pads, joined to the pad's outer pin by TopMetal2, and checks every pad's bond pad on the sealed layout. With them, sign-off drc and lvs (26 of 26) pass on release 1.2's DEF (run bondpad-39).
- Power grid, power and IR drop pass in release 1.3 (0.308% on VDD and 0.293% on VSS from feed points on the supply pads, 42.28 mW on the func workload), as in release 1.2 (0.304%, 0.293%, 42.24 mW).
- The top-level testbench passes all 11 runs (16 checked items), including exact rebuild cycles (435) for two fixed tiles, POOL_STATUS during a March and the watchface at the panel's 100 ns pixel clock (runs/bench-23.rst), and a test for each of the five faults that e91111f repairs: a 6.54 ms vertical blanking with pclk_in running, kicks of a half in use, row 0 after display soft resets with pclk_in stopped, BIST_STATUS done across two runs, and TILE_CYCLES after a tile of over 65,535 cycles (runs/bench-40.rst). Mutants: 28 of 30 over all modules and 19 of 20 in control logic; coverage 99.0% of lines and 97.2% of branches (`make test` on b5db5f2).
- Surviving mutants 5, 14 and 92 are proved equivalent from reset by `make mutant-equiv`, which passes its 12 checks in 481 to 569 s on one thread and runs in CI (runs/equiv-23.rst, runs/equiv-36.rst). The draw of the repaired RTL numbers the tile decoder's survivor 92; earlier draws and run records call the same mutant 93.
- Eight scan chains from spi_io[0..3] and flash_io[0..3] to disp_rgb[0..7], 1,073 or 1,074 flops each; `make scan-shift` passes on release 1.3's netlist (0 mismatches) with spi_cs_n held low, as the shift constraints have the tester do. The floorplan and chain check passes on release 1.3's final database, its traces following hold delay cells.
- Clock trees follow the specification's clock plan. Every clock check passes in release 1.3, clock slew and clk_scan port skew included, after the ECO's buffers beside register clock pins over 0.17 ns (release 1.2 left one pin at 154.59 ps against 150; release 1.0: 382.49 ps). `make clock-report` gives insertion delay and skew per clock and mode over all sinks.
- `make top-layer` finds no signal wire, via or port above Metal5 outside the pads' own pins on release 1.3; sign-off's 38 TopMetal2 pad nets are those ports.
- Each timing exception's reach is counted per mode (`make exception-endpoints`, in CI) and given beside its reason in the specification, section Timing exceptions.
- Gate-level exit simulations on release 1.3's netlist: scan shift through all eight chains, the four-state reset and March C- over the host SPI (12 of 12 macros in 10,281 cycles, and with a planted stuck bit render buffer 0 alone fails) all pass.
- Grid current density (`make current-density`) passes on release 1.3: 967,134 supply segments and vias, worst 0.332 of the technology LEF's DC limit on VDD Metal1. The check reads the pads' own supply pins from the pad LEF (`--cell-lef`), with hand-written passing and failing cases in CI's `make current-density-selftest`.
- The ECO stage converges on route-27's routed database (eco-28): each round routed with no router violation, hold went from -0.462 ns (shift, slow) and -0.147 ns (func, fast) to passing in the flow's timer, and sign-off's parasitics check passes once nets that detailed routing left without wires are routed again (the stage now does so and stops if any is left). Each round loads one corner, with modes func and shift as two scenes of it, since two corners in one session mistime the divided and forwarded clocks (eco-28).
- Hold passes in every mode at every corner in release 1.3 (+0.021 ns), output ports included, since the ECO rounds now see the pads' board load (release 1.2: -0.005 ns at two output ports; release 1.0: -0.400 ns in shift at the slow corner).
- Hand-off: `make handoff`, called by `make signoff`, writes the GDS, both netlists, the LEF abstract, the mode constraints, Liberty and SPEF at three corners, timing reports and a manifest into build/handoff. Its Liberty models carry arcs for spi_io, flash_io and flash_cs_n, added from each corner's paths since OpenSTA's writer takes no inout port, and `make handoff` reads each model back and times the SPI pins in a board netlist (run handoff-39, on release 1.2's database). The pin and pad order tables stand in doc/integration.rst, and the floorplan check compares them with the placed pads.

Open:
- Setup: release 1.3 reads -0.154 ns over 2 endpoints (0.222 ns in all): bank 2's read data into the tile store's capture_data[171] through four wire buffers, one left at strength 2 that release 1.2's second round had sized up, and the tile decoder's state into the line decoder's window (-0.068 ns). The flow saw the first only after its last slow round's route (runs/eco-39.rst). eco-39, the second slow and fast pair that main now runs, passes setup at +0.082 ns. Release 1.2: -0.126 ns over 2; release 1.1: -0.133 ns over 5; release 1.0: -3.543 ns over 477.
- The flow times with the kit's standard-cell Liberty (revision 0.1.4) and sign-off with the flow platform's (revision 0.1.3). On release 1.1's final database the kit's reads slow setup 0.24 ns worse (-0.37 ns against -0.13 ns) and fast output hold 0.013 ns worse. Timing the flow with the platform's did worse in eco-36p and route-36p, so the flow keeps the kit's file and the margin it gives.
- Electrical: the eight bidirectional pads read 10.29 pF against 10 pF, the board's 10 pF plus the pad's own input capacitance, above the 10 pF that the kit's bidirectional pads are characterized to (at every drive strength). Release 1.3 also has slew at 2.516 ns against 2.507 at six pins of one net, whose diodes the fast round added after the last slow repair; eco-39 passes slew but leaves one register output at 331 fF against 300, made by its slow round's route. The fast rounds do not repair slew or capacitance at the slow corner, and no round repairs what its own route makes.
- Main's ECO stage (five rounds) has not run through `make signoff` from a clean checkout. Its setup repair sizes only (`ECO_REPAIR=sizing`), and every resized cell's nets are routed again, which can detour: a sizing step tried in eco-32's second try took a net to 0.13 pF and slow WNS to -1.255 ns, and was dropped. Mode mbist is not a scene of the ECO rounds.
- Sign-off's routing check counts the 38 chip ports on the pads' own TopMetal2 pins as nets above Metal5 (a 'tool:' row, tried again with signoff 1.6d on release 1.3; `make top-layer` stands in).
- Bench time: the 40 s budget is not met. With the tests of the five repaired faults the runs took 55 s in all (run bench-40, under a load of about 8) and 51 s in `make test` on b5db5f2, against 41 to 44 s before them. The display run holds two stretches of the 669,500-cycle loss count, one with pclk_in stopped and one in a 6.54 ms blanking with it running, and neither can be shorter while the tests must see the count end. Before these tests the runs had 2,996,312 clk_core cycles and took 37.8 s three at a time (run bench-36).
- `RENDER_PIXELS`: the chip is built at two pixels per cycle only. No module reads the parameter, and the sizing at one pixel per cycle was not taken (specification, Sizes and margins).
- The hand-off's Liberty models relate the flash ports' arcs to clk_core and have no arc from clk_core to flash_sck, and their output arcs carry late values only (the early ones are up to 3% lower). The hand-off's timing reads the kit's Liberty files, which differ slightly from sign-off's.
- The tile rebuild of 449 cycles meets the 450-cycle budget by one cycle. A deeply truncated tile encodes in up to 715 cycles (design review A5).
- The bonding diagram against the QFN-56 package is not drawn. With the bond pads' fill keep-out, GatPoly density is 15.76% against 15% (run bondpad-39).

## Targets against results

| target | specification | release 1.2 (a8e8b6c) | release 1.3 (80bca6a) | eco-39 (main's second pair of ECO rounds on release 1.3's database, layout sign-off) |
|---|---|---|---|---|
| die area | at most 9,400,000 um2 | 9,363,600 um2 | 9,363,600 um2 | 9,363,600 um2 |
| utilization of the rows, netlist's own cells at global placement | 53% within two points | 53.1% | 53.1% (same netlist and outline) | as release 1.3 |
| core clock, slow corner, after placement | 9.71 ns, WNS no worse than -0.49 ns | WNS -0.158 ns, TNS -0.6 ns | the same (same flow to routing) | as release 1.3 |
| global-route overflow | none | none | none | as release 1.3 |
| setup after routing, slow corner | not negative | -0.126 ns, 2 endpoints | -0.154 ns, 2 endpoints | passes, +0.082 ns |
| hold after routing, every mode and corner | not negative | -0.005 ns at two output ports (fast) | passes, +0.021 ns | passes, +0.037 ns |
| detailed routing | no violation | 0, also after each ECO round | 0, also after each ECO round | 0 after each round |
| antenna nets | none | 1 (ratio 560.20) | none | none |
| clk_scan port skew | at most 1.2 ns | passes | passes | passes |
| clock slew | at most 150 ps | 154.59 ps at one pin | passes | passes |
| slew besides the pads | Liberty limits | passes | 2.516 ns against 2.507 at six pins of one net | passes |
| capacitance besides the pads | Liberty limits | 330 fF and 74.0 fF (a macro output) | passes | 331 fF at one register output |
| DRC and LVS | pass | every rule and item pass | every rule and item pass | not run |
| sign-off checks | all | 24 passed; clocks failed; slack, electrical, antenna, routing (top_layer) open | 24 passed; antenna and clocks fail only on their pending rows; slack, electrical, routing (top_layer) open | layout checks only: slack, clocks and antenna fail only on their pending rows; electrical and routing (top_layer) open |
| power grid | fed from the supply pads | 11 of 11 items | 11 of 11 items | not run |
| static IR drop | 3% per rail | 0.304% VDD, 0.293% VSS | 0.308% VDD, 0.293% VSS | not run |
| power, func workload | reported | 42.24 mW | 42.28 mW | not run |
| grid current density | technology LEF DC limits | 0.316 of the limit (on VDD Metal4) | 0.332 of the limit (on VDD Metal1) | not run |
| gate-level scan shift, reset and memory BIST | pass | all pass | all pass; BIST 12 of 12 in 10,281 cycles, planted macro alone fails | not run |
| tile rebuild, full-tile fill | at most 450 cycles | 449 (sign-off's bench) | 449 (sign-off's bench) | not run |
| March C- on 12 macros | at most 11,000 cycles | 10,281 (gate level) | 10,281 (gate level) | not run |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | 28 of 30, 19 of 20; survivors 5, 14 and 93 (92 in the repaired RTL's draw) proved equivalent (CI) | not run |
| coverage | 90% of lines and branches | sign-off's coverage check passes | sign-off's coverage check passes (99.03% and 97.14% in run bench-36) | not run |
| bench run time | 40 s for all runs | 43 s (sign-off run) | 51 s (sign-off run, full machine load); 37.8 s in bench-36 | not run |
| cells | about 32,000 (estimate) | 69,271 synthesized, 1,385,342 um2 of cells (sign-off) | 69,271 synthesized, 1,386,700 um2 of cells (sign-off) | 1,387,300 um2 of cells |

## Tools

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, OpenSTA (`sta`, for the hand-off's Liberty check), Verilator, Icarus Verilog, KLayout, Python 3 with numpy for `scripts/fit_wire_cap.py`, eqy, sby and ABC for the equivalence targets, `bc`, the IHP SG13G2 PDK in `$PDK_ROOT`, and rumur (Debian package) for `make model`.

## Use

    make test          # the CI test: reference model self-test, then signoff --only lock,design,bench,coverage,mutants
    make ci-flow       # CI: flow through global placement, mode checks, signoff --early, floorplan check
    make line-decoder-equiv        # CI: the line decoder proved equal to the frozen one (eqy)
    make line-encoder-equiv        # CI: the line encoder proved equal to the frozen one (eqy)
    make exception-endpoints       # CI: endpoints each timing exception reaches, per mode
    make mutant-equiv  # CI: formal checks of surviving mutants 5, 14 and 92 (about 8 to 10 minutes, one thread)
    make cases         # regenerate tests/cases from the reference model
    make model         # protocol models (outside CI)
    make place         # synthesis, floorplan, power grid with pad straps, global placement, scan chains, placement
    make cts           # clock trees, setup repair at the slow corner, hold repair at each corner, shift hold
    make global_route  # global routing, then repair of slew, capacitance, setup and slow hold on its routes with an incremental route
    make route_repair  # a further repair with full routes (used by detailed routing only with DETAIL_FROM=route_repair)
    make detail_route  # fillers and detailed routing; antennas are left to the ECO stage
    make eco           # five ECO rounds on extracted parasitics, each in modes func and shift at one corner and each with antenna diodes and an incremental route: two slow rounds (clock leaf drivers, slew, capacitance and fanout drivers, tie cells, setup sizing and hold, then buffers at far clock sinks, weak drivers and loaded macro outputs), a fast round of hold delay cells, then one slow and one fast round more
    make gds           # final views from the ECO stage (FINAL_FROM=detail_route takes detailed routing's), GDS with bond pads, seal ring, metal and gap fill
    make signoff       # rebuild to GDS, full sign-off with --record, then the own scripts and make handoff
    make scan-shift    # gate-level shift through every chain on build/flow/final.v, spi_cs_n held low
    make reset-x       # four-state simulation of the reset on build/flow/final.v
    make mbist-gate    # March C- over the host SPI on build/flow/final.v, clean and with a planted stuck bit
    make clock-report  # insertion delay and skew per clock and mode over all sinks, on the routed database
    make top-layer     # no signal wire, via or port above Metal5 in build/flow/final.odb, the pads' pins excepted
    make current-density           # supply current density from the ir check's tables and build/flow/final.def
    make current-density-selftest  # CI: the same check on hand-written tables, two good cases and three bad
    make handoff       # views for chip integration into build/handoff, with the ports' Liberty arcs checked and a manifest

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

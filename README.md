# GRANULITE-TCR

GRANULITE-TCR is a display controller for a 240x240 RGB565 watch panel that keeps no framebuffer. The screen is held only as 225 compressed 16x16 tiles in a 64 KB tile store of eight 1024x64 SRAMs. A host draws through a quad-SPI target, sprites and fonts come from a quad-SPI flash, and a tile pipeline (decode, render, encode, commit) rebuilds each dirty tile while a scanout decoder streams the stored tiles to the panel. It is one flat chip, `granulite`, on IHP SG13G2 in a 56-pad QFN ring, with 12 SRAMs, memory BIST and scan, at a core clock of 103 MHz.

<img src="runs/release-1.4.png" width="320" alt="routed chip of release 1.4">

The picture is release 1.4's routed chip (runs/release-1.4.png; release 1.3's, release 1.2's, release 1.1's, eco-28's and release 1.0's are beside it in runs/) on the 2,280 um core: the pad ring with its supply straps, the eight tile banks in two columns with the spine between them, the band of four smaller macros above them, and the northeast keep-out.

## Status

**Release 1.4 is commit 38007cc**, and it is **not signed off**. It is the first release of the repaired RTL (commit e91111f), of the five-round ECO stage and of the bond pads. `make gds` ran from a clean checkout with an empty build folder and an empty home, and `make signoff` then ran on that build at 38007cc, whose RTL, constraints and flow files are those the build started from (runs/release-1.4.rst). Sign-off ended `SIGNOFF OPEN` with 26 checks passed: every check that failed is on the pending list. Every setup check passes (+0.138 ns at the slow corner), for the first time in a release, and so do hold in modes func and shift (+0.049 ns), slew, clocks, antenna, drc and lvs (26 of 26). Open are hold in mode mbist alone (-0.332 ns at the line buffer's BIST address inputs, a mode that no ECO round times), the bidirectional pads' 10.29 pF and the top_layer 'tool:' row. The own scripts all pass on its netlist and tables, and the floorplan and chain check on its final database.

**Main is ahead of the release** by antenna diodes at the macros, a layout antenna check, and the ECO repairs that let the flow reach a GDS with them. On the GDS built from commit eaef67d (release 1.4's flow), the kit's antenna deck, with a driver's or a diode's diffusion counted on a layer only when the metal up to that layer joins it to the gate, finds four macro input nets at ratios of 223 to 230 against 200; the flow's check_antennas passes them, because the macros' LEF gives only part of their own wire. Main's flow puts a diode beside every macro input and every cell input that a macro output drives, at placement, after the clock trees and in each ECO round (specification, section Floorplan; commit 1e737bf), and `make antenna-layout` runs that stricter deck on the GDS. Run diode-42 (runs/diode-42.rst) is `make gds` at commit cef3009, whose stages up to detailed routing are those of run diode-41 (their inputs are unchanged): its ECO stage ends with no router violation, no net over check_antennas' ratio and slow WNS -0.068 ns in the flow's extraction. On its final GDS `make antenna-layout` finds no macro input, no gate inside a macro and no cell that a macro drives over the ratio; it fails on two standard-cell nets of the spine, the scan flops read_data[457] and read_data[440], at 200.46 and 200.80 against 200, which check_antennas reads under 200. Sign-off on that build ended `SIGNOFF OPEN` with 26 checks passed, as release 1.4 did: setup passes (+0.101 ns), hold in modes func and shift passes, drc and lvs pass, and open are mbist hold at -0.055 ns (release 1.4: -0.332 ns), the pads' 10.29 pF and the top_layer 'tool:' row; the own scripts besides the antenna check were not run on it. Four repairs let main's flow reach that GDS: the global route stage's incremental start allows congestion (0676cc8); the fast ECO round routes the diodes of its extra antenna rounds as it routes its own cells (26c02e2); an ECO round gives no second macro diode to a place whose first one a legalization took out of reach, where diode-41 added 105 to 144 diodes a round, mostly again for the same 130 or so places, until the rows near the macros were full (d737179); and a repair_antennas that stops in its own legalization no longer leaves the design's cells FIRM, which had left 5 hold delay cells off the site grid in diode-41's fifth round (cef3009).

Main also has the ECO_MODES setting of flow/eco.tcl (commit 1c16e7b), whose default leaves the rounds as they are. With it, a fast round with mode mbist as a scene on release 1.4's database (run eco-40) took fast mbist hold to +0.004 ns before legalization and then stopped in its diode route on congested guides (DRT-0352), so the ECO stage does not use it yet; that diode route has been changed since (26c02e2) and has not been tried with ECO_MODES. Main's documents give 156 kHz, where release 1.4's gave 155 kHz, as the slowest pixel clock that is never taken as lost (specification, section Resets, row Pixel clock loss; integration notes, section Clocks): the first line after the display starts ends within 1,011 pixel clocks of the start, and every later line within 1,005. The RTL is that of the release, and no simulation or layout run was made for this statement; the count was read from the RTL.

Release 1.3 (commit 80bca6a, runs/release-1.3.rst) ended with 24 checks passed, setup -0.154 ns over 2 endpoints, slew at one net, the pads and the top_layer row, every hold check passing.

Release 1.2 (commit a8e8b6c, runs/release-1.2.rst) ended with 24 checks passed, setup -0.126 ns over 2 endpoints and output hold -0.005 ns at two display ports.

The RTL is that of release 1.0 with one repair, commit e91111f, of five faults that tests at the chip's ports showed (run bench-40): a running pixel clock taken as lost in a vertical blanking over 6.5 ms, a kick of a half in use taken as a new batch, tiles of row 0 held after a display soft reset with pclk_in stopped, BIST_STATUS done left over from the last run, and TILE_CYCLES wrapping at 16 bits. The bench has a test for each, which fails on the RTL before the repair. An RTL change for the setup miss at the line decoder's window, the tile decoder's registered bypass and a one-hot piece lane, was proved equal to the frozen modules and passed the bench, but placed 1 ns worse and overflowed global routing at the east bank mouths (run route-33); it was taken back (378e8de).

The figures below come from release 1.4 (commit 38007cc) unless a column or line names another run: release 1.3 (80bca6a), eco-40 on release 1.4's database, and CI for the bench, coverage, mutants and equivalence checks (CI passed on b5db5f2 in 2,556 s, with `make mutant-equiv`).

Release 1.1 (commit 5973921, runs/release-1.1.rst) ended `SIGNOFF FAIL` with 24 checks passed, setup at -0.133 ns over 5 endpoints and output hold at -0.011 ns. Release 1.0 (commit 9e317a4, runs/release-1.0.rst) ended with 22 checks passed and setup at -3.543 ns over 477 endpoints.

RTL freeze is declared at commit 9e59808 (specification, section RTL freeze). Three changes followed. Two, each for a placement report, are proved equivalent to the frozen module at its ports from reset: the line decoder's bit window (4db190d, `make line-decoder-equiv`) and the line encoder's field placement (d57b2ea, `make line-encoder-equiv`). The third is the repair of five faults at the ports (e91111f), with a failing bench test for each.

Closed:
- Every unit of the plan is written at full size, and `granulite_chip` holds all 56 pads and the twelve macros.
- The outline: the core is 2,280 um and the die 3,060 um (9.36 mm2, within the 9.40 mm2 goal). The netlist's own cells fill 53.3% of the rows at global placement in release 1.4 (53.1% before the RTL repair), which the CI floorplan check holds to 53% within two points. The bank channels are 112 and 164 um (runs route-23 and route-24, design review F1 to F7).
- Placed slow WNS: -0.209 ns (TNS -0.6 ns) after the placement stage's repair in release 1.4 (-0.158 ns in releases 1.1 to 1.3, -0.248 ns in release 1.0), within the -0.49 ns of the trial-netlist criterion, with scan flops, clock gates, 5% derates and uncertainty in. The netlist's own cells fill 53.3% of the rows in release 1.4.
- Each ECO round of release 1.4 ends with no router violation (detailed routing itself left 2 Metal2 spacing violations at one place, which round 1's route cleared), and sign-off's routing check passes every item but top_layer. Antennas are repaired in the ECO rounds, and release 1.4 passes sign-off's antenna check, which is check_antennas (302 nets after detailed routing, none after the last round), as release 1.3 did; the layout's own ratios are under Open.
- DRC passes on release 1.4's GDS with bond pads, seal ring, the kit's fill and the gap fill (the kit's extra rules are not run above 10,000 cells), and LVS passes 26 of 26 items, as on every earlier release's.
- Bond pads: `make gds` puts the kit's 70 um bond pad 7 um off each of the 56 pads, joined to the pad's outer pin by TopMetal2, and checks every pad's bond pad on the sealed layout. Release 1.4 is the first release with them, and its drc and lvs pass (run bondpad-39 tried them first on release 1.2's DEF).
- Power grid, power and IR drop pass in release 1.4 (0.283% on VDD and 0.31% on VSS from feed points on the supply pads, 42.34 mW on the func workload), as in release 1.3 (0.308%, 0.293%, 42.28 mW).
- The top-level testbench passes all 11 runs (16 checked items), including exact rebuild cycles (435) for two fixed tiles, POOL_STATUS during a March and the watchface at the panel's 100 ns pixel clock (runs/bench-23.rst), and a test for each of the five faults that e91111f repairs: a 6.54 ms vertical blanking with pclk_in running, kicks of a half in use, row 0 after display soft resets with pclk_in stopped, BIST_STATUS done across two runs, and TILE_CYCLES after a tile of over 65,535 cycles (runs/bench-40.rst). Mutants: 28 of 30 over all modules and 19 of 20 in control logic; coverage 99.0% of lines and 97.2% of branches (`make test` on b5db5f2).
- Surviving mutants 5, 14 and 92 are proved equivalent from reset by `make mutant-equiv`, which passes its 12 checks in 481 to 569 s on one thread and runs in CI (runs/equiv-23.rst, runs/equiv-36.rst). The draw of the repaired RTL numbers the tile decoder's survivor 92; earlier draws and run records call the same mutant 93.
- Eight scan chains from spi_io[0..3] and flash_io[0..3] to disp_rgb[0..7], 1,074 or 1,075 flops each in release 1.4; `make scan-shift` passes on its netlist (0 mismatches) with spi_cs_n held low, as the shift constraints have the tester do. The floorplan and chain check passes on release 1.4's final database (56 pads against the pad table, the eight chains, scan_en reaching all 8,593 scan enables and 218 clock gates), its traces following hold delay cells.
- Clock trees follow the specification's clock plan. Every clock check passes in release 1.4 (clock slew 131.9 ps), as in release 1.3, clock slew and clk_scan port skew included, after the ECO's buffers beside register clock pins over 0.17 ns (release 1.2 left one pin at 154.59 ps against 150; release 1.0: 382.49 ps). `make clock-report` gives insertion delay and skew per clock and mode over all sinks.
- `make top-layer` finds no signal wire, via or port above Metal5 outside the pads' own pins on release 1.4; sign-off's 38 TopMetal2 pad nets are those ports.
- Each timing exception's reach is counted per mode (`make exception-endpoints`, in CI) and given beside its reason in the specification, section Timing exceptions.
- Gate-level exit simulations on release 1.4's netlist: scan shift through all eight chains, the four-state reset and March C- over the host SPI (12 of 12 macros in 10,281 cycles, and with a planted stuck bit render buffer 0 alone fails) all pass, as on release 1.3's.
- Grid current density (`make current-density`) passes on release 1.4: 967,631 supply segments and vias, worst 0.360 of the technology LEF's DC limit on VDD Metal1 (0.332 in release 1.3). The check reads the pads' own supply pins from the pad LEF (`--cell-lef`), with hand-written passing and failing cases in CI's `make current-density-selftest`.
- The ECO stage converges on route-27's routed database (eco-28): each round routed with no router violation, hold went from -0.462 ns (shift, slow) and -0.147 ns (func, fast) to passing in the flow's timer, and sign-off's parasitics check passes once nets that detailed routing left without wires are routed again (the stage now does so and stops if any is left). Each round loads one corner, with modes func and shift as two scenes of it, since two corners in one session mistime the divided and forwarded clocks (eco-28).
- Setup passes at every corner in release 1.4 (+0.138 ns at the slow corner in func and mbist), after the second slow round repaired the window loop that the first pair's route had left at -0.318 ns. Hold passes in modes func and shift at every corner (+0.049 ns), output ports included, since the ECO rounds see the pads' board load. Release 1.3 passed hold in every mode and missed setup by 0.154 ns.
- Hand-off: `make handoff`, called by `make signoff`, writes the GDS, both netlists, the LEF abstract, the mode constraints, Liberty and SPEF at three corners, timing reports and a manifest into build/handoff. Its Liberty models carry arcs for spi_io, flash_io and flash_cs_n, added from each corner's paths since OpenSTA's writer takes no inout port, and `make handoff` reads each model back and times the SPI pins in a board netlist (run handoff-39, on release 1.2's database). The pin and pad order tables stand in doc/integration.rst, and the floorplan check compares them with the placed pads.

Open:
- Hold in mode mbist: release 1.4 misses by 0.332 ns at the slow corner, 0.245 ns at the typical and 0.188 ns at the fast (9 to 16 endpoints), from the line buffer's BIST address registers into its port B, which runs on clk_core through the line buffer's clock mux in that mode. No ECO round times mode mbist. eco-40, a fast round with mbist as a third scene (`ECO_MODES`), took fast mbist hold to +0.004 ns with 38 delay cells, and then its diode route stopped on congested guides (DRT-0352), so the stage does not use it (runs/eco-40.rst).
- The flow times with the kit's standard-cell Liberty (revision 0.1.4) and sign-off with the flow platform's (revision 0.1.3). On release 1.1's final database the kit's reads slow setup 0.24 ns worse (-0.37 ns against -0.13 ns) and fast output hold 0.013 ns worse. Timing the flow with the platform's did worse in eco-36p and route-36p, so the flow keeps the kit's file and the margin it gives.
- Electrical: the eight bidirectional pads read 10.29 pF against 10 pF, the board's 10 pF plus the pad's own input capacitance, above the 10 pF that the kit's bidirectional pads are characterized to (at every drive strength). In release 1.4 they are the only electrical miss: slew, every other capacitance and fanout pass. Release 1.3 had one slew net besides them and eco-39 one register output at 331 fF, each made by a round's own route, and no round repairs what its own route makes.
- Global routing of release 1.4 ended with an overflow of 3 in two gcells, against none in releases 1.1 to 1.3, and the flow went on into detailed routing, which resolved them. The ECO's setup repair sizes only (`ECO_REPAIR=sizing`), and every resized cell's nets are routed again, which can detour: a sizing step tried in eco-32's second try took a net to 0.13 pF and slow WNS to -1.255 ns, and was dropped.
- Antennas on the layout: on diode-42's final GDS (commit cef3009) `make antenna-layout` fails on two scan flops of the spine, read_data[457] and read_data[440], at 200.46 and 200.80 against 200 (16 items: two gates each, from Metal4 to TopMetal2); check_antennas reads these nets under 200, so no stage gives them a diode. No macro input is over the ratio there. Release 1.4's own GDS has not been through `make antenna-layout`. About 140 macro inputs and driven cells keep a diode that a legalization put beyond reach (up to 183 um in diode-42), in the full rows of the bank channels and of the line buffer strip; only the layout check shows whether their pins join that diode low enough. The ECO stage writes its database with whatever router violations its last route leaves and does not fail on them: diode-42's round 4 left 1, which round 5 cleared, and a probe of round 5 alone on diode-41's round-4 database left a Metal5 short after its extra diode route. repair_antennas still stops in its own legalization (DPL-0036) where a gate lies far from any free site; the round's legalization then places that diode up to 249 um away (the probe).
- Sign-off's routing check counts the 38 chip ports on the pads' own TopMetal2 pins as nets above Metal5 (a 'tool:' row, tried again with signoff 1.6d on release 1.4; `make top-layer` stands in).
- Bench time: the 40 s budget is not met. With the tests of the five repaired faults the runs took 44 s in release 1.4's sign-off and 51 to 55 s in runs under load (bench-40, `make test` on b5db5f2). Without them they took 41 to 45 s on this machine. The display run holds two stretches of the 669,500-cycle loss count, one with pclk_in stopped and one in a 6.54 ms blanking with it running, and neither can be shorter while the tests must see the count end. Before these tests the runs had 2,996,312 clk_core cycles and took 37.8 s three at a time (run bench-36).
- `RENDER_PIXELS`: the chip is built at two pixels per cycle only. No module reads the parameter, and the sizing at one pixel per cycle was not taken (specification, Sizes and margins).
- The hand-off's Liberty models relate the flash ports' arcs to clk_core and have no arc from clk_core to flash_sck, and their output arcs carry late values only (the early ones are up to 3% lower). The hand-off's timing reads the kit's Liberty files, which differ slightly from sign-off's.
- The tile rebuild of 449 cycles meets the 450-cycle budget by one cycle. A deeply truncated tile encodes in up to 715 cycles (design review A5).
- The bonding diagram against the QFN-56 package is not drawn. With the bond pads' fill keep-out, GatPoly density is 15.76% against 15% (run bondpad-39).

## Targets against results

| target | specification | release 1.3 (80bca6a) | release 1.4 (38007cc) |
|---|---|---|---|
| die area | at most 9,400,000 um2 | 9,363,600 um2 | 9,363,600 um2 |
| utilization of the rows, netlist's own cells at global placement | 53% within two points | 53.1% | 53.3% |
| core clock, slow corner, after placement | 9.71 ns, WNS no worse than -0.49 ns | WNS -0.158 ns, TNS -0.6 ns | WNS -0.209 ns, TNS -0.6 ns |
| global-route overflow | none | none | 3, in two gcells (resolved in detailed routing) |
| setup after routing, slow corner | not negative | -0.154 ns, 2 endpoints | passes, +0.138 ns |
| hold after routing, every mode and corner | not negative | passes, +0.021 ns | func and shift pass (+0.049 ns); mbist -0.332 ns (slow), 9 to 16 endpoints |
| detailed routing | no violation | 0, also after each ECO round | 2 spacing violations at one place, 0 after each ECO round |
| antenna nets, check_antennas | none | none | none |
| antenna ratio on the GDS, macros' own metal counted (`make antenna-layout`) | 200 | not run | not run |
| clk_scan port skew | at most 1.2 ns | passes | passes |
| clock slew | at most 150 ps | passes | passes (131.9 ps) |
| slew besides the pads | Liberty limits | 2.516 ns against 2.507 at six pins of one net | passes |
| capacitance besides the pads | Liberty limits | passes | passes |
| DRC and LVS | pass | every rule and item pass | every rule and item pass, with bond pads |
| sign-off checks | all | 24 passed; antenna and clocks fail only on their pending rows; slack, electrical, routing (top_layer) open | 26 passed; slack (mbist hold), electrical (pads), routing (top_layer) open |
| power grid | fed from the supply pads | 11 of 11 items | 11 of 11 items |
| static IR drop | 3% per rail | 0.308% VDD, 0.293% VSS | 0.283% VDD, 0.31% VSS |
| power, func workload | reported | 42.28 mW | 42.34 mW |
| grid current density | technology LEF DC limits | 0.332 of the limit (on VDD Metal1) | 0.360 of the limit (on VDD Metal1) |
| gate-level scan shift, reset and memory BIST | pass | all pass; BIST 12 of 12 in 10,281 cycles, planted macro alone fails | all pass; BIST 12 of 12 in 10,281 cycles, planted macro alone fails |
| tile rebuild, full-tile fill | at most 450 cycles | 449 (sign-off's bench) | 449 (sign-off's bench) |
| March C- on 12 macros | at most 11,000 cycles | 10,281 (gate level) | 10,281 (gate level) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20; survivors 5, 14 and 93 proved equivalent (CI) | 28 of 30, 19 of 20; survivors 5, 14 and 92 proved equivalent (CI) |
| coverage | 90% of lines and branches | sign-off's coverage check passes | sign-off's coverage check passes (99.03% and 97.16% in `make test` on b5db5f2) |
| bench run time | 40 s for all runs | 51 s (sign-off run, full machine load) | 44 s (sign-off run); 55 s in bench-40 under load |
| cells | about 32,000 (estimate) | 69,271 synthesized, 1,386,700 um2 of cells (sign-off) | 69,479 synthesized, 1,388,952 um2 of cells (sign-off) |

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
    make antenna-layout            # the kit's antenna deck on build/flow/final.gds, diffusion counted only from the layer that joins it
    make antenna-layout-selftest   # CI: the same check on three one-gate layouts, one good and two bad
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

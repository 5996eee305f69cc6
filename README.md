# GRANULITE-TCR

GRANULITE-TCR is a display controller for a 240x240 RGB565 watch panel that keeps no framebuffer. The screen is held only as 225 compressed 16x16 tiles in a 64 KB tile store of eight 1024x64 SRAMs. A host draws through a quad-SPI target, sprites and fonts come from a quad-SPI flash, and a tile pipeline (decode, render, encode, commit) rebuilds each dirty tile while a scanout decoder streams the stored tiles to the panel. It is one flat chip, `granulite`, on IHP SG13G2 in a 56-pad QFN ring, with 12 SRAMs, memory BIST and scan, at a core clock of 103 MHz.

<img src="runs/route-25.png" width="320" alt="routed chip at a 2,280 um core">

The picture is route-25's routed chip (runs/route-25.png) on the 2,280 um core: the pad ring with its supply straps, the eight tile banks in two columns with the spine between them, the band of four smaller macros above them, and the northeast keep-out.

## Status

The chip is **not signed off**, and **release 1.0 is not made**. Its first attempt (runs/release-26.rst, commit 2e3100c from a clean checkout with an empty build folder) stopped after 68 minutes in the repair on global routes, before detailed routing, so it built no GDS and ran no sign-off. The last full sign-off remains release-19 (runs/release-19.rst, commit e895044, on the former 2,200 um core).

The figures below come from three sources, each named in the table: release-19's sign-off on the former outline, route-25 (runs/route-25.rst, commit 87bac22) on the 53% outline, and CI on commit f473e76 for the bench, coverage, mutants and equivalence checks (CI passed there in 1,556 s).

RTL freeze is declared at commit 9e59808 (specification, section RTL freeze). Two changes followed, each for a placement report and each proved equivalent to the frozen module at its ports from reset: the line decoder's bit window (4db190d, `make line-decoder-equiv`) and the line encoder's field placement (d57b2ea, `make line-encoder-equiv`).

Closed:
- Every unit of the plan is written at full size, and `granulite_chip` holds all 56 pads and the twelve macros.
- The outline: the core is 2,280 um and the die 3,060 um (9.36 mm2, within the 9.40 mm2 goal). The netlist's own cells fill 53.1% of the rows at global placement, which the CI floorplan check holds to 53% within two points (route-25). The bank channels are 112 and 164 um, sized from route-21's channel cells and from the overflow in the upper mouths (runs route-23 and route-24, design review F1 to F7).
- Placed slow WNS: -0.248 ns (TNS -0.5 ns) in route-25, within the -0.49 ns of the trial-netlist criterion, with scan flops, clock gates, 5% derates and uncertainty in. The forwarded clocks take their pad's delay as early source latency before the tree, and the line decoder and line encoder paths were cut in the RTL (above).
- The top-level testbench passes all 11 runs (16 checked items). The mbist run checks two fixed tiles' rebuild times exactly against the reference model's 435 cycles, POOL_STATUS during a March and a March started while an old chain is still being freed, and the watchface image is checked at the panel's 100 ns pixel clock (runs/bench-23.rst). Mutants: 28 of 30 over all modules and 19 of 20 in control logic; coverage 99.0% of lines and 97.2% of branches (CI on f473e76).
- Surviving mutants 14 and 93 are proved equivalent from reset by `make mutant-equiv`, under context assumptions that are themselves proved on the unmutated RTL (runs/equiv-23.rst).
- Eight scan chains are stitched after global placement from spi_io[0..3] and flash_io[0..3] to disp_rgb[0..7], 1,073 or 1,074 flops each, traced by the floorplan check in CI.
- Clock trees for clk_core, clk_spi, clk_pix and clk_flash follow the specification's clock plan. The test-mode clock muxes take clk_core from the trunk level that centres each domain, and clock-gate leaves are kept within 150 um (runs/clocks-21.rst). `make clock-report` gives insertion delay and skew per clock and mode over all sinks.
- The pad ring's supply pins are on the chip's supply nets, every core supply pad is strapped to the core ring in the power grid stage, and sign-off's feed points are on the supply pads (runs/padsupply-24.rst). Earlier layouts had no metal between the core ring and any supply pad.
- A gap fill of Metal2 to Metal5 after the kit's fill (`flow/metal_fill.py`, in `make gds`) clears every 800 um window on route-21's GDS, lowest 27.5% against 25%, and sign-off's drc passed every rule on that GDS (runs/fill-23.rst).
- `make top-layer` finds no signal wire, via or port above Metal5 outside the pads' own pins; sign-off's 38 TopMetal2 pad nets are those ports (runs/fill-23.rst).
- The blanket macro diodes are gone, since the SRAM views carry antenna gate areas, and one antenna repair after detailed routing places diodes only where a net needs one (216 nets to 12 on route-21's database).
- Each timing exception's reach is counted per mode (`make exception-endpoints`, in CI) and given beside its reason in the specification, section Timing exceptions.
- Hand-off: `make handoff`, called by `make signoff`, writes the GDS, both netlists, the LEF abstract, the mode constraints, Liberty and SPEF at three corners, timing reports and a manifest into build/handoff. The pin and pad order tables stand in doc/integration.rst, and the floorplan check compares them with the placed pads.
- `make mbist-gate` runs March C- over the host SPI on the final netlist, clean and with one stuck bit planted: on route-21's netlist all 12 macros pass in 10,281 cycles and the planted render buffer 0 alone fails (runs/bist-21.rst).

Open:
- Release 1.0: the first `make signoff` from a clean checkout (release-26) stopped in the repair on global routes with GRT-0232, in that stage's antenna repair. The stage's full route after each repair had also detoured a clock trunk net to 0.80 pF (slow hold -1.355 ns). Commit 87bac22 takes the antenna repair out of the stage and starts detailed routing from global routing by default (`DETAIL_FROM=route_repair` keeps the repair), so the repair before detailed routing is open until its route keeps the clock nets in place.
- Setup after global routing: route-25 reads -4.908 ns after global routing and -3.645 ns at sign-off (slow corner, func and mbist, 417 endpoints, 175.4 ns), led by a tile-store capture register into a clock gate's enable and the line decoder's bit window, through weak cells on long routes, which no repair reaches before detailed routing now. The typical corner meets setup (1.748 ns). Hold misses by 0.588 ns in shift at the slow corner (128 endpoints into the display list's write data).
- The ECO stage (`make eco`) did not converge on route-18, and one round with a full route on route-18 left 116 router violations (run eco-20); it was not run on the new outline. The final views come from detailed routing.
- Electrical in route-25: slew over the limit at 147 pins at the slow corner (441 in route-21), capacitance at 71 pins. Clocks: clock slew 324.58 ps at 27 tile-store register clock pins at the typical corner, against 150 ps; the clk_scan port skew now passes (1.061 ns against 1.2 ns).
- Routing and antennas in route-25: detailed routing ends with no violation, but the one antenna round (338 nets to 23) leaves 48 router violations, which sign-off reads as 23 shorts near (1,872 to 1,900, 1,531 to 1,540) um. Sign-off's routing check also counts the 38 chip ports on the pads' own TopMetal2 pins as nets above Metal5 (a 'tool:' row; `make top-layer` stands in).
- DRC and LVS were not run on the new outline; route-25 built its GDS (1,883 s) after the record was begun, too late for them.
- Grid: sign-off's grid check passes on route-25 with the feed points on the supply pads (11 of 11 items). It also passes with the straps deleted, since VDD stays one net through the pad ring, so the power grid stage's own strap check guards them. The ir check stops on VSS in route-25, since the feed point given for the west vss_w0 pad (TopMetal1 at 309.0, 1144.655 um) lies on no VSS wire.
- The eight bidirectional pads (spi_io, flash_io) read 10.29, 10.28 and 10.28 pF at the slow, typical and fast corners against 10 pF: the board's 10 pF plus the pad's own input capacitance, counted once.
- Mutant 5 survives and is undecided by `make mutant-equiv`, which therefore fails and takes about 16 minutes, so it is not in CI (runs/equiv-23.rst).
- Bench time: the runs have 2,996,312 clk_core cycles, 4.1% more than before the new checks, and took 60 s of simulation in CI on f473e76 under load (87 s on 706351e), against 40 s (runs/bench-23.rst). The other image checks still run the pixel clock at 20 ns.
- `RENDER_PIXELS`: the chip is built at two pixels per cycle only. No module reads the parameter, and the sizing at one pixel per cycle was not taken (specification, Sizes and margins).
- The Liberty models of `make handoff` have no arcs for spi_io, flash_io and flash_cs_n. The hand-off's timing reads the kit's Liberty files, which differ slightly from sign-off's (func slow setup -9.032 against -8.805 ns on route-21).
- The shift constraints say the tester holds spi_cs_n low, while the gate-level shift bench holds it high and passes. The two are not yet made to agree.
- The floorplan check is written for placement databases. On a routed database its chain and scan-enable traces do not follow the repair buffers and report misses.
- The tile rebuild of 449 cycles meets the 450-cycle budget by one cycle. A deeply truncated tile encodes in up to 715 cycles (design review A5).
- Bond pads are not placed.

## Targets against results

| target | specification | release-19 (e895044, 2,200 um core) | route-25 (87bac22, 2,280 um core) |
|---|---|---|---|
| die area | at most 9,400,000 um2 | 7,761,600 um2 | 9,363,600 um2 |
| utilization of the rows, netlist's own cells at global placement | 53% within two points | 61.2% | 53.1% |
| core clock, slow corner, after placement | 9.71 ns, WNS no worse than -0.49 ns | WNS -2.621 ns | WNS -0.248 ns, TNS -0.5 ns |
| core clock, slow corner, after the trees and hold repair | as above | -0.677 ns | 0.206 ns |
| global-route overflow | none | 431 edges | 12 edges |
| setup after routing, slow corner | not negative | -6.072 ns, 747 endpoints | -3.645 ns, 417 endpoints (partial sign-off) |
| hold after routing, every mode and corner | not negative | -0.350 ns | -0.588 ns (shift, slow) |
| detailed routing | no violation | 3 violations | 0, then 48 after the antenna round |
| antenna nets | none | 268 | 23 |
| clk_scan port skew | at most 1.2 ns | 1.721 ns | 1.061 ns |
| clock slew | at most 150 ps | 347.09 ps | 324.58 ps |
| sign-off checks | all | 19 passed (full run) | slack, clocks, electrical, routing, antenna open; others not run |
| power grid | fed from the supply pads | 11 of 15 items | 11 of 11 items (grid check) |
| static IR drop | 3% per rail | 0.33% VDD, 0.26% VSS | VSS not analysed: one feed point lies on no VSS wire |
| power, func workload | reported | 41.219 mW | power check passes (5 of 5 items) |
| grid current density | technology LEF DC limits | worst 0.485 of the limit | not run |
| gate-level scan shift, reset and memory BIST | pass | scan and reset pass; BIST 12 of 12 in 10,281 cycles on route-21's netlist | not run |
| tile rebuild, full-tile fill | at most 450 cycles | 449 | 449, and 435 exactly for the fixed tiles (CI, f473e76) |
| March C- on 12 macros | at most 11,000 cycles | 10,281 | 10,281 (CI, f473e76) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | 28 of 30, 19 of 20 (CI, f473e76) |
| coverage | 90% of lines and branches | 99.0%, 97.2% | 99.0%, 97.2% (CI, f473e76) |
| bench run time | 40 s for all runs | 38.5 s | 60 s under load (CI, f473e76) |
| cells | about 32,000 (estimate) | 79,465 placed | 81,911 after the trees and repair |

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
    make eco           # slew, setup and hold repair on extracted parasitics, incremental routing (ECO_ROUTE=full routes all again)
    make gds           # final views (final.odb, final.def, final.v, final.png), GDS with seal ring, metal and gap fill
    make signoff       # rebuild to GDS, full sign-off with --record, then the own scripts and make handoff
    make scan-shift    # gate-level shift through every chain on build/flow/final.v
    make reset-x       # four-state simulation of the reset on build/flow/final.v
    make mbist-gate    # March C- over the host SPI on build/flow/final.v, clean and with a planted stuck bit
    make clock-report  # insertion delay and skew per clock and mode over all sinks, on the routed database
    make top-layer     # no signal wire, via or port above Metal5 in build/flow/final.odb, the pads' pins excepted
    make current-density           # supply current density from the ir check's tables and build/flow/final.def
    make current-density-selftest  # the same check on hand-written tables, one good case and two bad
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

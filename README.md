# GRANULITE-TCR

GRANULITE-TCR is a display controller for a 240x240 RGB565 watch panel that keeps no framebuffer. The screen is held only as 225 compressed 16x16 tiles in a 64 KB tile store of eight 1024x64 SRAMs. A host draws through a quad-SPI target, sprites and fonts come from a quad-SPI flash, and a tile pipeline (decode, render, encode, commit) rebuilds each dirty tile while a scanout decoder streams the stored tiles to the panel. It is one flat chip, `granulite`, on IHP SG13G2 in a 56-pad QFN ring, with 12 SRAMs, memory BIST and scan, at a core clock of 103 MHz.

<img src="runs/route-15.png" width="320" alt="routed chip at a 2,200 um core">

The picture is the routed chip of run route-15 (commit 558d489): the pad ring, the eight tile banks in two columns with the spine between them, the band of four smaller macros above them and the northeast keep-out.

## Status

This checkout is the first full pass to GDS, and it is **not signed off**. RTL freeze is not declared. The layout figures come from run route-15 on commit 558d489, whose RTL and flow equal this commit's; the constraints of this commit drop an exception on spi_cs_n that route-15 was built with (runs/route-15.rst). The bench, coverage and mutants figures come from CI on commit f937dcf.

Closed:
- Every unit of the plan is written at full size, and `granulite_chip` holds all 56 pads and the twelve macros.
- The top-level testbench passes all 11 runs (16 checked items). `make test` runs lock, design, bench, coverage and mutants in CI, and on f937dcf all five pass: coverage 3 of 3 items (90% of lines and branches), mutants 26 of 30 over all modules and 17 of 20 in control logic (runs/mutants-11.rst).
- Eight scan chains are stitched after global placement from spi_io[0..3] and flash_io[0..3] to disp_rgb[0..7], with 1,051 or 1,052 flops each (8,415 in all). The floorplan check traces them in CI.
- Clock trees are built for clk_core (flops, every macro clock and BIST clock pin, 170 clock gates), clk_spi, clk_pix and clk_flash, with the macro pins hung on the register tree's leaves at a fanout of at most 8. Timing after the tree is repaired one corner a session, because with both corners loaded the divided and forwarded clocks took the wrong corner's latency (runs/route-14.rst).
- After the trees, slow-corner setup is within the goal (WNS -0.318 ns against -0.49 ns), and hold is met at the slow corner and in shift at the fast corner (runs/route-15.rst).
- The chip is routed on Metal2 to Metal5, filled and sealed, and streamed to GDS from committed files (`make gds`).
- On the final netlist of route-15 the four-state reset simulation passes (`make reset-x`: no control output is unknown after reset), and so does the shift through all eight chains (`make scan-shift`: 8,415 flops, no mismatch and no unknown bit).
- CI runs the flow through global placement with the mode checks, `signoff run --early` and the floorplan check (`make ci-flow`); on f937dcf it passed in 1,113 s.

Open:
- Routing: detailed routing ended with 455 violations after its ten iterations, 354 of them Metal4 shorts between signal wires and supply pins over render buffer 1, and the antenna check found 280 nets (340 pins) over the limit. Antenna repair was not run (runs/route-15.rst).
- Timing on routed parasitics: slow WNS on global-route parasitics is -6.56 ns, because the placer put line encoder cells on both sides of render buffer 1 and their nets go round the macro. The sign-off figures are in runs/route-15.rst.
- Fast hold after the trees: -0.037 ns left on one path into a tile-store bank register.
- Utilization: the cells fill 60.7% of the rows at global placement and 70.1% after the clock trees and hold repair, against 53%. The miss is listed in signoff/pending.
- Sign-off on route-15 (every check, in func, shift and mbist at the slow, typical and fast corners): 17 checks pass, among them crossings, equiv, coverage, mutants, sdc and constrained. slack, electrical, clocks, routing, antenna, grid, power, ir, gatesim, rtl and record fail, and lvs fails on one short; each open miss is a row in signoff/pending with its figure, and runs/route-15.rst gives the detail. The worst are setup -12.689 ns at the slow corner on extracted parasitics and hold -1.067 ns into the tile-store bank registers. The power and ir checks failed for want of the workload's pixel clock period and the grid's feed points, which the configuration now gives.
- Static drop and current density: with the workload's pixel clock and the grid's feed points that the configuration now gives, power and ir pass on route-15 (40.34 mW, drop 0.306% on VDD and 0.255% on VSS), and `make current-density` finds every grid segment and via within the technology LEF's DC limits (worst 0.495 of the limit). The full sign-off run has not been repeated with these settings (runs/route-15.rst).
- DRC on the GDS did not finish within the session and has no result. LVS passes 25 of 26 items; the failure is a supply short from the routing violations.
- The bench's 11 runs take 56 to 72 s of simulation on a loaded machine, against 40 s.
- The tile rebuild of 449 cycles meets the 450-cycle budget by one cycle. A deeply truncated tile encodes in up to 715 cycles (design review A5).
- `RENDER_PIXELS` is not a working parameter: only the line decoder takes a pixel count, so the sizing at one and two pixels a cycle has not been taken.
- Bond pads are not placed, and no timing view or SPEF is handed off.
- RTL freeze: the routed timing still calls for RTL or floorplan changes, so it is not declared.

## Targets against results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, after placement | 9.71 ns, WNS no worse than -0.49 ns | WNS -2.949 ns, TNS -17.7 ns (ideal clocks) | route-15, commit 558d489 |
| core clock, slow corner, after the clock trees | as above | WNS -0.318 ns, TNS -2.5 ns | route-15, commit 558d489 |
| core clock, slow corner, global-route parasitics | as above | WNS -6.562 ns, TNS -831.9 ns | route-15, commit 558d489 |
| hold after the clock trees, slow and fast | met | +0.042 ns slow, -0.037 ns fast; shift +0.014 ns fast | route-15, commit 558d489 |
| utilization of the rows | 53% | 60.7% at global placement, 70.1% after the trees | route-15, commit 558d489 |
| global-route overflow | none | 656 edges | route-15, commit 558d489 |
| detailed routing | no violation | 455 left, 280 antenna nets | route-15, commit 558d489 |
| tile rebuild, full-tile fill | at most 450 cycles | 449 | CI, commit f937dcf |
| March C- on 12 macros | at most 11,000 cycles | 10,281 | CI, commit f937dcf |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | CI, commit f937dcf |
| coverage | 90% of lines and branches | passed, 3 of 3 items | CI, commit f937dcf |
| cells | about 32,000 (estimate); size check at most 1.5 times the planned count | 78,064 placed cells (size check passed) | route-15, commit 558d489 |
| scan chains | 8, balanced within 2% | 8 chains of 1,051 to 1,052 flops | route-15, commit 558d489 |
| static IR drop | 3% per rail | 0.306% VDD, 0.255% VSS | route-15, commit 558d489 |
| grid current density | technology LEF DC limits | worst 0.495 of the limit | route-15, commit 558d489 |
| slack after routing, every mode and corner | not negative | setup -12.689 ns, hold -1.067 ns, removal -0.445 ns | sign-off on route-15 |
| gate-level scan shift and reset | pass | both pass on the final netlist | route-15, commit 558d489 |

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
    make gds           # final views (final.odb, final.def, final.v, final.png), GDS with seal ring and fill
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

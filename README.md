# GRANULITE-TCR

GRANULITE-TCR is a display controller for a 240x240 RGB565 watch panel that keeps no framebuffer. The screen is held only as 225 compressed 16x16 tiles in a 64 KB tile store of eight 1024x64 SRAMs. A host draws through a quad-SPI target, sprites and fonts come from a quad-SPI flash, and a tile pipeline (decode, render, encode, commit) rebuilds each dirty tile while a scanout decoder streams the stored tiles to the panel. It is one flat chip, `granulite`, on IHP SG13G2 in a 56-pad QFN ring, with 12 SRAMs, memory BIST and scan, at a core clock of 103 MHz.

<img src="runs/place-10.png" width="320" alt="placement at a 2,200 um core">

The picture is the placement of the complete design at a 2,200 um core (run place-10, commit e74131f), shown as cell density over the pad ring and the twelve macros.

## Status

This checkout is the trial-netlist stage in progress and is **not signed off**. The bench and mutant figures below come from commit e74131f, where `make test` gives SIGNOFF PARTIAL, with lock, design and bench passing and mutants open; the size and placement figures come from the runs named in the table.

Closed:
- Every unit of the plan is written, and `granulite_core` is wired by unit ports. The decoders, the encoder and the control units were cut for area: the chip went from 137,411 cells and 2.07 mm2 (full-5) to 78,831 cells and 1.16 mm2 (place-10). The signoff size check passes on place-9's netlist (78,900 synthesized cells against 1.5 times the planned 64,000).
- The top-level testbench passes all 11 runs (about 34 s of simulation together), and `make test` runs it in CI together with the mutants check.
- The RTL as Yosys writes it now passes every bench run. The fault was Verilator mis-simulating the negative-offset part-selects that Yosys writes for variable part-select writes (runs/mutants-6.rst).
- CI runs the flow through global placement (`make ci-flow`), which stops on an unconstrained endpoint in any mode, a constraint that matches nothing, an illegal macro or an open supply, then runs `signoff run --early` on the placed database and the floorplan check (runs/ciflow-7.rst). On place-9's global placement, and in CI on a clean checkout of commit 23412f6 (19 minutes in all), all of these pass, with the utilization miss reported as open.
- Hold after placement is met at the slow and fast corners: in func, shift and mbist on the earlier 2,730 um experiment (runs/ciflow-7.rst), and in func on place-10. This covers the placement part of the second review's case S1; hold after the clock tree has not been run.
- Both Murphi protocol models finish in under 30 s each (`make model`, about 2 minutes with the fault runs).

Open:
- Utilization: after scan replacement the cells fill 71.3% of the rows at the largest specified core of 2,200 um, and 77.2% after timing repair, against 53% (runs/place-10.rst). The miss is listed in signoff/pending.
- Timing after placement at the slow corner: WNS -3.008 ns, TNS -176.1 ns against the goal of -0.49 ns, in eight groups of endpoints (runs/place-10.rst). The worst are the flash outputs (launched on the falling edge of clk_flash, judged with an ideal forwarded clock that has no pad delay) and the line decoder's Rice quotient step into its bit window (-1.39 ns). The scanout paths of place-8 and place-9 are gone.
- Mutants: the bench catches 25 of 30 mutants over all modules against a bar of 26, and passes the control-logic draw. Of the five survivors, four were found by reading the RTL to change no output and one only delays a tile decode by a cycle, which no figure of the specification is exact enough to catch. The miss is listed in signoff/pending (runs/mutants-9.rst).
- The tile rebuild of 449 cycles meets the 450-cycle budget by one cycle. A deeply truncated tile encodes in up to 715 cycles, because truncation levels are tried one at a time (design review A5).
- Near the low pool mark an identical redraw can still move one tile to truncated once; the redraw after it is stable (design review R8).
- The watch-face batch of design review R6 takes 8,447 cycles a tile, because every glyph row waits for its own flash read.
- `RENDER_PIXELS` is not a working parameter: only the line decoder takes a pixel count, so the sizing at one and two pixels a cycle has not been taken.
- Scan chains, clock trees, routing, GDS, the full sign-off run and coverage are not started.

## Targets against results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, after placement | 9.71 ns, WNS no worse than -0.49 ns | WNS -3.008 ns, TNS -176.1 ns | runs/place-10.rst, commit e74131f |
| hold, slow and fast, after placement | met | +0.064 / +0.029 ns | runs/place-10.rst, commit e74131f |
| tile rebuild, full-tile fill | at most 450 cycles | 449 | bench workload, commit e74131f |
| March C- on 12 macros | at most 11,000 cycles | 10,281 | bench mbist, commit e74131f |
| cells | about 32,000 (estimate); size check at most 96,000 synthesized | 78,831 (size check PASS on place-9's 78,900) | runs/place-10.rst, commit e74131f |
| utilization of free core | 53% | 71.3% of the rows at 2,200 um after scan replacement | runs/place-10.rst, commit e74131f |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 25 of 30 (open), control draw passed | make test, commit e74131f; runs/mutants-9.rst |
| static IR drop | 3% per rail | not measured | none |
| scan chains | 8, balanced within 2% | not stitched | none |

## Tools

The project needs the installed `signoff` command (its sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and rumur (Debian package) for `make model`.

## Use

    make test          # the CI test: reference model self-test, then signoff --only lock,design,bench,mutants
    make ci-flow       # CI: flow through global placement, mode checks, signoff --early, floorplan check
    make cases         # regenerate tests/cases from the reference model
    make model         # protocol models (outside CI)
    make place         # synthesis, floorplan, power grid, global and detailed placement, into build/flow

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
| scripts/ | floorplan and mode checks |
| doc/ | specification, interface, design review, integration notes |
| signoff/ | limits, configuration and open items |
| runs/ | run table and records |

Runs
====

Each row is one run of the flow in ``flow/`` (``make`` targets up to the stage named, with
``FLOW_DIR`` set to a cache folder). Up to placement, timing is read with estimated wire
parasitics and ideal clocks; from the clock tree on, with propagated clocks. Setup is read at
the slow corner and hold at both corners, with 5% derates and the clock uncertainties of the
SDC. The overflow column gives the placement overflow up to placement and the global-route
overflow from there on. Runs marked as experiments used a core outside the 2,050 to 2,200 um
that the first plan gave, to get figures for a netlist that such a core cannot hold. From
route-23 on, the core is 2,280 um, the outline that 53% utilization gives.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - floorplan-1
     - pad ring and macros on a scratch netlist; power grid failed
     - none
     - none
     - none
     - none
     - none
     - none
   * - pdn-2
     - power grid on a trial netlist, 2,100 um core
     - none
     - none
     - none
     - none
     - none
     - none
   * - trial-3
     - placement of a trial netlist without the line encoder; experiment at a 2,620 um core
     - -63.46
     - -4,874
     - 0.030
     - 0.099
     - not routed
     - 2,424,548
   * - full-4
     - floorplan stopped at 233% utilisation, 2,100 um core (commit a8f785e)
     - none
     - none
     - none
     - none
     - none
     - 3,246,709 (cells)
   * - full-5
     - floorplan stopped at 164% utilisation, 2,100 um core; experiment placed at a 2,730 um core
     - -4.166
     - -2,366
     - 0.028
     - 0.099
     - not routed
     - 2,564,927
   * - ciflow-7
     - CI checks on the global placement, then placement; experiment at a 2,730 um core
     - -6.378
     - -10,687
     - 0.030
     - 0.099
     - not routed
     - 2,430,897
   * - place-8
     - placement of the complete RTL at a 2,200 um core (commit 2206ef1)
     - -2.788
     - -321.4
     - 0.030
     - 0.098
     - not routed
     - 1,523,296
   * - place-9
     - placement of the complete RTL at a 2,200 um core (commit 4ad4e51)
     - -2.678
     - -142.4
     - 0.028
     - 0.0995
     - not routed
     - 1,402,843
   * - place-10
     - placement of the complete RTL at a 2,200 um core (commit e74131f)
     - -3.008
     - -176.1
     - 0.029
     - 0.0985
     - not routed
     - 1,394,900
   * - full-11
     - scan chains, clock trees and shift hold repair (commit 67006ca); global routing stopped
       before the end of its rounds
     - -4.953
     - -481.2
     - -6.306 (fast, flash reset removal)
     - not ended
     - not routed
     - 1,344,184
   * - ciflow-12
     - CI flow through global placement with clock gates and shared ties (RTL and flow of
       731e95e)
     - -3.517
     - -103.9
     - not repaired
     - 0.0988
     - not routed
     - 1,130,573
   * - route-13
     - detailed routing on the RTL of ciflow-12; ended with its machine in the router's
       third iteration (12,567 violations)
     - -6.074 (after global routing)
     - -1,201.6
     - -5.968 (fast, corner latencies mixed)
     - 2,966 edges
     - not ended
     - 1,162,972 (placed)
   * - route-14
     - clock trees timed one corner a session and global routing on 731e95e; detailed
       routing stopped in its first iteration
     - -4.694 (after global routing; -0.636 after the trees)
     - -1,168.9
     - +0.048 slow, +0.044 fast (after the trees)
     - 2,938 edges
     - not ended
     - 1,307,429
   * - route-15
     - line buffer at the east end of the band (558d489), routed, filled and sealed GDS,
       sign-off run
     - -12.689 (sign-off, extracted; -6.562 after global routing, -0.318 after the trees)
     - -831.9
     - +0.042 slow, -0.037 fast (after the trees)
     - 656 edges
     - 455 router violations, 280 antenna nets
     - 1,292,005
   * - route-16
     - upper row on the core's top margin, clock gate copies (609494c), global routing;
       repair on the global routes stopped
     - -2.016 (after global routing; -0.296 after the trees)
     - -166.7
     - +0.020 slow, +0.048 fast (after the trees)
     - 250 edges
     - not routed
     - 1,297,321
   * - route-17
     - synthesis keeping register names (c7d7717), routing scripts of cc58bf2; routed,
       filled and sealed GDS, sign-off run without drc and lvs
     - -4.342 (sign-off, extracted; -1.647 after global routing, -0.298 after the trees)
     - -318.2
     - -0.047 fast (sign-off); -0.155 slow after the trees
     - 116 edges
     - no router violation, 230 antenna nets
     - 1,317,236

   * - route-18
     - flash row address registered ahead (9e59808), tree fanout split, fast hold session
       keeping slow setup, ECO stage (not converged, stopped); final views from detailed
       routing, GDS and sign-off run
     - -6.072 (sign-off, extracted, no ECO; -1.462 after global routing, -1.372 after the
       trees)
     - -363
     - -0.350 typical, -0.337 slow, -0.324 fast (sign-off)
     - 431 edges
     - 3 router violations, 268 antenna nets
     - 1,322,485
   * - release-19
     - clean rebuild of e895044 to GDS, full sign-off run with --record; identical to route-18
     - -6.072 (sign-off)
     - -363
     - -0.350 typical (sign-off)
     - 431 edges
     - 3 router violations, 268 antenna nets
     - 1,322,485
   * - eco-20
     - experiment on route-18's database: one ECO round with a full route
     - -4.079 (flow extraction, slow factor; -6.167 before)
     - -813.3 (-568.3 before)
     - -0.078 slow
     - 1,349 edges
     - 116 router violations, 86 after a second route of their nets
     - none
   * - route-21
     - fitted wire capacitance, diodes at placement, flops named in synthesis (d319f2a); GDS
       and sign-off run
     - -8.805 (sign-off; -10.158 after global routing, -0.481 after the trees)
     - -653.5
     - -0.320 fast, shift (sign-off)
     - 301 edges
     - 6 router violations, 18 after a second route; 216 antenna nets
     - 1,335,016
   * - channel-22
     - trial of soft blockages in the bank channels' mouths, to global routing (not committed)
     - -6.884 (after global routing; -3.136 after the tree)
     - -1,122
     - not read
     - 1,246 edges
     - not routed
     - not read
   * - route-23
     - the 53% outline (2,280 um core), channels of 128 and 148 um, forwarded clocks' pad
       latency (6e47f8c), to global routing
     - -3.967 (after global routing; -1.388 placed, -0.570 after the trees)
     - -498.1
     - -0.715 slow (global routing)
     - 207 edges
     - not routed
     - 1,328,164
   * - route-24
     - channels of 112 and 164 um, Metal3 reserve 0.25 (25a8c88), to the repair on global
       routes (f91e55e)
     - -2.073 (repair on global routes; -2.245 after global routing, -2.251 placed)
     - -227.8
     - -0.496 slow (global routing)
     - 49 edges (15 with Metal5's reserve at 0)
     - not routed
     - 1,348,143
   * - release-26
     - first release 1.0 attempt from a clean checkout (2e3100c), stopped in the repair on
       global routes
     - -3.303 (repair on global routes; -2.364 after global routing, -0.874 placed)
     - -170.0
     - -1.355 slow (clock trunk detour)
     - 14 edges
     - not routed
     - 1,364,659
   * - route-25
     - both RTL changes, pad supply straps, clock plan, longer placement repair (87bac22), to
       the final database and a partial sign-off
     - -3.645 (sign-off; -4.908 after global routing, -0.248 placed)
     - -175.4
     - -0.588 slow, shift (sign-off)
     - 12 edges
     - 0 router violations, 48 after the antenna round; 23 antenna nets
     - not read
   * - padsupply-24
     - pad ring supplies tied before abutment and strapped to the core ring, to the power grid
     - none
     - none
     - none
     - none
     - four top-layer tables of the kit's deck on the pad ring and grid: none
     - none
   * - release-1.0
     - release 1.0 from a clean checkout (9e317a4): slow shift hold repair, 20-round antenna
       reroute, VSS feed points on the straps; full sign-off and own scripts
     - -3.543 (sign-off; -3.771 after global routing, -0.248 placed)
     - -192.1
     - -0.400 slow, shift (sign-off)
     - 11 edges
     - 0 router violations, also after the antenna round; 22 antenna nets; drc and lvs pass
     - 1,369,150
   * - eco-27
     - two ECO rounds on route-25's routed database (full, and sizing only)
     - -19.506 full, -3.040 sizing (flow's extraction; -3.734 before)
     - -3,666.9 full, -32.2 sizing
     - -0.050 full, 0.040 sizing
     - none
     - 0 router violations full, 26 sizing
     - not read
   * - route-27
     - routability-driven global placement and repair on the global routes (91569e3), to the
       final database and a partial sign-off
     - -1.143 (sign-off; -1.420 after the repair on global routes, -2.262 before, -0.158 placed)
     - -7.4
     - -0.410 slow, shift (sign-off)
     - none
     - 0 router violations, also after the antenna round; 25 antenna nets
     - not read
   * - eco-28
     - route-27 signed off in full, then three ECO rounds on its routed database (fast hold;
       slow setup, hold, clock leaf drivers and diodes; again with the slew and capacitance
       step of 52d8b37) and a second detailed route, to the final views, GDS and a full
       sign-off
     - -0.626 (sign-off; -1.143 for route-27)
     - -3.7
     - -0.048 fast, func, shift and mbist (sign-off; shift slow passes)
     - none
     - 0 router violations; 1 antenna net; drc and lvs pass
     - 1,382,152
   * - release-1.1
     - release 1.1 from a clean checkout (5973921): detailed routing without its antenna round,
       ECO rounds slow, slow, fast; full sign-off and own scripts
     - -0.133 (sign-off; -0.368 in the flow after the ECO, -0.158 placed)
     - -0.3
     - -0.011 fast, one output port (sign-off; every other check passes)
     - none
     - 0 router violations, also after each ECO round; 1 antenna net; drc and lvs pass
     - 1,381,820
   * - eco-32
     - a slow and a fast ECO round of 5973921 on eco-28's final database (far clock sinks,
       weak drivers, loaded macro outputs and wide fanouts buffered), to the final views, GDS
       and a layout sign-off
     - -0.235 (sign-off; -0.440 in the flow)
     - -0.8
     - 0.014 fast (sign-off; every hold check passes)
     - none
     - 0 router violations; 1 antenna net; drc and lvs pass
     - 1,384,356
   * - route-33
     - the tile decoder's registered bypass and the line decoder's one-hot piece lane through
       global routing (taken back)
     - -1.132 (placed, after repair; -7.986 after global routing)
     - -3.1 (placed)
     - 0.136 slow, after the tree stage
     - 8 (GRT-0232 in the repair's incremental route)
     - not routed
     - not measured
   * - eco-34
     - a slow and a fast ECO round of 7f955bd and 29a1fb5 on eco-32's final database (macro
       inputs near their limit, drivers left by the electrical step, hold by delay cells alone)
     - -0.056 (sign-off; -0.285 in the flow)
     - -0.1 (sign-off)
     - 0.020 fast (sign-off; every hold check passes)
     - none
     - 0 router violations; 0 antenna nets
     - 1,385,155
   * - route-36p
     - 8baf0dc with the sign-off's standard-cell Liberty (STDCELL_LIBERTY=platform) through
       global routing
     - -0.725 (placed, after repair; -2.715 after global routing)
     - -2.9 (placed)
     - -0.537 slow, after global routing
     - GRT-0232 in the repair's incremental route
     - not routed
     - 1,352,064 (after global routing)
   * - release-1.2
     - release 1.2 from a clean checkout (a8e8b6c): ECO rounds slow, slow, fast; full sign-off
       and own scripts
     - -0.126 (sign-off; -0.291 in the flow after the ECO, -0.158 placed)
     - -0.2 (sign-off)
     - -0.005 fast, two output ports (sign-off; every other check passes)
     - none
     - 0 router violations, also after each ECO round; 1 antenna net; drc and lvs pass
     - 1,385,342
   * - eco-36p
     - release 1.2's detailed-route database through the ECO stage of 84fe787 with the
       sign-off's standard-cell Liberty, to the final views, GDS and a layout sign-off
     - -0.179 (sign-off)
     - -0.5 (sign-off)
     - 0.019 fast (sign-off; every hold check passes)
     - none
     - 0 router violations; 0 antenna nets
     - 1,382,322
   * - eco-36f
     - release 1.2's second-round database through the fast round of 6fe54d1 (port loads),
       to the final views, GDS and a layout sign-off
     - -0.128 (sign-off)
     - -0.2 (sign-off)
     - 0.014 fast (sign-off; every hold check passes)
     - none
     - 0 router violations; 0 antenna nets
     - 1,385,347
   * - eco-37
     - a slow and a fast round of 3d765b8 (weak stages on near-failing paths buffered) on
       release 1.2's final database, to the final views, GDS and a layout sign-off
     - +0.075 (sign-off; -0.080 in the flow)
     - 0.0 (sign-off)
     - 0.035 (sign-off; every hold check passes)
     - none
     - 0 router violations; 0 antenna nets
     - 1,387,245
   * - eco-38
     - a slow and a fast round of 799f768 (clock pins over 0.17 ns, repeated diode rounds) on
       eco-37's final database, to the final views, GDS and a layout sign-off
     - +0.075 (sign-off; -0.012 in the flow)
     - 0.0 (sign-off)
     - 0.035 (sign-off; every hold check passes)
     - none
     - 0 router violations; 0 antenna nets; clock slew 118.18 ps
     - 1,387,640
   * - bondpad-39
     - the GDS stage with bond pads on release 1.2's final DEF, then sign-off drc and lvs
     - none
     - none
     - none
     - none
     - drc passes (0 markers); lvs 26 of 26
     - none
   * - release-1.3
     - release 1.3 from a clean checkout (80bca6a): ECO rounds slow, slow, fast; full sign-off
       and own scripts
     - -0.154 (sign-off; -0.235 in the flow after the ECO, -0.158 placed)
     - -0.2 (sign-off)
     - 0.021 (sign-off; every hold check passes)
     - none
     - 0 router violations, also after each ECO round; 0 antenna nets; drc and lvs pass
     - 1,386,700
   * - eco-39
     - a slow and a fast round of 80bca6a on release 1.3's final database, to the final views
       and a layout sign-off (eco-39s: the slow round alone)
     - +0.082 (sign-off; -0.047 in the flow after the slow round's repair)
     - 0.0 (sign-off)
     - 0.037 (sign-off; eco-39s 0.021)
     - none
     - 0 router violations; 0 antenna nets; one register output at 331 fF
     - 1,387,300
   * - release-1.4
     - release 1.4 from a clean checkout (38007cc), the repaired RTL: five ECO rounds, bond pads,
       full sign-off and own scripts
     - +0.138 (sign-off; -0.014 in the flow after the ECO, -0.209 placed)
     - 0.0 (sign-off)
     - -0.332 (sign-off, mode mbist only; func and shift +0.049)
     - 3 (global routing, two gcells)
     - 2 spacing violations after detailed routing, 0 after each ECO round; 0 antenna nets;
       drc and lvs pass
     - 1,388,952
   * - eco-40
     - a fast round with mode mbist as a third scene on release 1.4's ECO database
     - stopped in the round's diode route (DRT-0352)
     - none
     - +0.004 (mbist, fast, in the flow before legalization)
     - congestion in the round's incremental global route
     - 0 router violations after the round's route
     - none
   * - diode-41
     - main's flow with diodes at every macro input and driven cell (1e737bf to 9e8e44b):
       through ECO round 4; rounds 3 to 5 run by hand after a stop in round 3's diode route;
       round 5 stops in its legalization
     - -0.083 (round 4, in the flow)
     - -0.3 (round 4, in the flow)
     - none read
     - 4 (first global route, three gcells)
     - 0 router violations after rounds 3 and 4; no macro input over the antenna ratio on
       round 3's layout, 3 cell nets at 200.2 to 200.8
     - none read
   * - diode-42
     - main's flow at cef3009: ECO stage to the final GDS on diode-41's routed database, and a
       probe of round 5 alone on diode-41's round-4 database
     - -0.068 (final, in the flow)
     - -0.2 (final, in the flow)
     - +0.102 (slow, in the flow)
     - 4 (diode-41's first global route)
     - 0 router violations after round 5; no macro input over the antenna ratio on the
       final GDS, 2 cell nets at 200.46 and 200.80; sign-off: drc and lvs
       pass, setup +0.101, mbist hold -0.055
     - 1,404,794 (final, without fill)

floorplan-1
-----------

The floorplan script was run on a scratch netlist that held only the pads and the twelve macros, to try the pad ring and macro placement before the RTL elaborated. The pads (38 signal, 18 supply, corners and fillers) and all twelve macros were placed in their planned spots and orientations on a 2,600 um die with a 2,100 um core. The first attempt found only 2 of the 12 macros, because escaped instance names broke the index pattern. The pattern was fixed.

The power grid then stopped::

    [ERROR PDN-0179] Unable to repair all channels.

The channels left unrepaired lie beside the northeast keep-out and the rows removed around it. Halving the Metal5 strap pitch to 30 um did not change the result. Placement, timing, the picture and the floorplan check were not run. The cause and the fix are in pdn-2.rst.

Records
-------

- pdn-2.rst: the power grid, PDN-0179 and its fix
- trial-3.rst: the first placement, long paths, and the checks seen to fail on bad inputs
- full-4.rst: the first synthesis of the complete RTL and the size it needs
- full-5.rst: the streamed line codec at 2,100 um and at 2,730 um
- mutants-6.rst: the first mutants run past its baseline, and the cause of the baseline mismatch
- ciflow-7.rst: the CI flow through global placement, its checks, the shift-mode endpoints
  and the sign-off port entries
- place-8.rst: the first placement of the complete RTL inside the specified core bounds
- place-9.rst: placement after the second area cuts and the scanout timing fix
- mutants-9.rst: the mutants check after the area cuts and the new bench checks
- place-10.rst: placement after the scanout and line decoder path changes
- full-11.rst: the first run past placement, the scan chain fixes and the stopped global route
- ciflow-12.rst: clock gates inferred in synthesis, shared tie cells, and the CI flow's checks
- route-13.rst: the first run towards GDS, timing after the trees and global routing, the
  chip select removal miss
- mutants-10.rst: the mutants check in CI on 6fe7216 and its six survivors
- route-14.rst: clock-tree timing one corner a session, and the line buffer's overflow
- mutants-11.rst: the reset-release check and 26 of 30 caught
- route-15.rst: the line buffer moved, detailed routing, GDS and the sign-off run
- route-16.rst: the band's upper row on the core's top margin, clock gate copies, repair on
  the global routes
- route-17.rst: synthesis that keeps register names, routing without violations, front-end
  fill, and the sign-off run
- bench-18.rst: where the bench's run time goes, and the lock and resets runs shortened
- route-18.rst: the flash row address in the RTL, the ECO stage and its trials on route-17's
  database, the wide legalization after the macro diodes, and the sign-off run
- mutants-12.rst: the black-tile pool check, 18 of 20 caught in control logic, and the six
  survivors read in the RTL
- release-19.rst: the clean rebuild of e895044, the full sign-off run with its recorded
  figures, and the own scripts
- eco-20.rst: estimated against extracted wire capacitance, the fitted layer figures, and an
  ECO round with a full route on route-18's database
- route-21.rst: the fitted capacitance and the diodes at placement on the full flow, the
  detour in the crowded channel mouths, and the sign-off run
- channel-22.rst: soft blockages in the bank channels' mouths, which moved the overflow deeper
  into the channels
- bist-21.rst: the memory BIST exit over the host SPI on route-21's final netlist, clean and
  with one stuck bit planted
- clocks-21.rst: the clock report on route-21, and the test-mode mux feeds and gate
  clustering on its placement
- route-23.rst: the first run on the 53% outline, the forwarded clocks' latency, and the
  overflow in the upper west mouth
- route-24.rst: taller upper channels and smaller track reserves, and the first repair on
  global routes
- bench-23.rst: exact rebuild times of fixed tiles from the model, POOL_STATUS during a March,
  the watchface image at the stated pixel clock, and 28 of 30 and 19 of 20 caught
- padsupply-24.rst: the pad ring's supply pins on the chip's supply nets, the straps from the
  core supply pads to the core ring and their check, and the feed points on the supply pads
- release-26.rst: the first release 1.0 attempt, and the repair stage's antenna reroute and
  clock detour that stopped it
- route-25.rst: the 53% outline routed with both RTL changes and the pad straps, and a partial
  sign-off
- eco-27.rst: a full and a sizing-only ECO round on route-25, and the detour of a split net at
  the east column's inner corner
- release-1.0.rst: release 1.0 from a clean checkout, its sign-off with drc and lvs clean, the
  own scripts, the hand-off and report excerpts
- route-27.rst: routability-driven global placement and the repair on global routes in the
  global-route session
- eco-28.rst: route-27's full sign-off, why its shift hold moved, one corner a session with two
  modes as scenes, three ECO rounds and the nets that detailed routing left without wires, and
  the sign-off of the result
- release-1.1.rst: release 1.1 from a clean checkout through the ECO stage, its stage times,
  its ECO rounds, its sign-off with drc and lvs clean and clock slew passing, and the own scripts
- eco-32.rst: two more ECO rounds on eco-28 with the buffering steps at the end of the slow
  round, its layout sign-off with every hold and clock check passing, and the fast round's
  hold buffer on the window loop
- route-33.rst: an RTL change for the window's setup miss, judged through global routing and
  taken back
- eco-34.rst: the ECO stage after release 1.1 on eco-32's database: macro inputs near their
  limit, hold by delay cells alone, and the crash and name clash of its first tries
- equiv-36.rst: mutant 5 proved equivalent by a miter that feeds the mutant the module's
  registers and a settling lemma closed by k-induction, and make mutant-equiv in CI
- bench-36.rst: where the bench's clk_core cycles go, the held pixel clock that no longer
  wakes, and the shortcuts tried and not kept
- release-1.2.rst: release 1.2 from a clean checkout, its stage times, ECO rounds, sign-off
  with drc and lvs clean, and the own scripts
- eco-36.rst: the pads' missing board load in the ECO rounds, the two Liberty revisions, and
  the ECO stage and the flow on sign-off's Liberty
- eco-37.rst: the weak stages on release 1.2's failing paths and an ECO pass that buffers them,
  with setup and hold passing in its layout sign-off
- eco-38.rst: two more ECO rounds on eco-37 with the lower clock-pin threshold, with every
  slack, clock and antenna check passing in its layout sign-off
- bondpad-39.rst: bond pads from the kit's PCell on every pad in the GDS stage, the exit metal
  that the pad rules need, and sign-off drc and lvs on release 1.2's DEF
- handoff-39.rst: arcs of the bidirectional and flash ports in the hand-off's Liberty models,
  compared with each corner's paths and timed in a board netlist
- release-1.3.rst: release 1.3 from a clean checkout, its stage times, ECO rounds, sign-off
  with drc and lvs clean, and the own scripts
- eco-39.rst: release 1.3's setup and slew misses traced to its last rounds' routes, and a
  second slow and fast pair of rounds on its database that repairs them
- bench-40.rst: a bench test for each of five RTL faults seen at the chip's ports, failing on
  the RTL before the repair and passing on it, and the bench time it adds
- eco-40.rst: a fast ECO round with mode mbist as a scene on release 1.4's database, which
  repaired mbist hold before placement and stopped in its diode route on congested guides
- release-1.4.rst: release 1.4, the layout of the repaired RTL, from a clean checkout: stage
  times, the five ECO rounds, sign-off with setup passing and drc and lvs clean, and the own
  scripts
- diode-41.rst: antenna diodes beside every macro input and every cell that a macro drives,
  the two stops of the run and their repairs, where the diodes landed, and the layout antenna
  check on detailed routing's and round 3's layouts
- diode-42.rst: the ECO stage with no repeated macro diodes and with repair_antennas' stops
  mended, through the final GDS, the layout antenna check on it, and a probe of round 5 alone

ciflow-7
========

This run tried the CI flow target ``make ci-flow`` on the RTL at commit ef80654. The target
runs synthesis, floorplan, power grid and global placement, then checks the constraints of
every mode on the placed database, runs ``signoff run signoff/granulite.toml --early`` on it
and runs the floorplan check on it. The netlist (137,600 cells after scan replacement of
14,500 flops) needs 164% of the rows at the specified core, so the run used
``CORE_SIDE=2730``, an experiment outside the specification's 2,050 to 2,200 um. Every
OpenROAD step ran with ``NUM_THREADS=4``.

Global placement stage
----------------------

Global placement is now a stage of its own (``flow/global_place.tcl``), which writes
``global_place.odb``. Repair, detailed placement and hold repair stay in the placement stage,
which starts from that database. Before placing, the stage stops on a name in func.sdc that
matches nothing, on any finding of check_setup, on an illegal macro, on a row inside a 10 um
macro halo, on a supply pin without a net and on a broken VDD or VSS grid
(``check_power_grid -floorplanning``, because cells off their rows touch no rail).

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - timing view
     - slow corner only
     - the placer weights nets by setup slack, and a second corner doubles each timing update
   * - ``-timing_driven``
     - on, two reweighting passes (default)
     - long paths are known (full-5.rst), so nets on them are pulled together
   * - ``-keep_resize_below_overflow``
     - 0.0
     - the buffers tried in each pass are removed again (``virtual: true``), so the netlist
       reaches the placement stage unchanged and the stage adds no area
   * - ``-density``
     - 0.62
     - unchanged; the placer raised it to 0.71 for this netlist (GPL-0302)

The timing-driven passes take most of the time. Each one runs repair_design over the whole
netlist and then undoes it, and with nothing kept the second pass repairs everything again::

    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: true.
    [INFO GPL-1013] Total timing-driven delta area: 0.00 (+0.00%)
    global_place: global placement took 2469 s

The same step took 1,259 s in full-5 with 6 threads, where the first pass kept its 14,975
buffers. A single reweighting pass (``-timing_driven_net_reweight_overflow``) might shorten it.
It was not tried.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 206 s
   * - floorplan
     - 9 s
   * - power grid
     - 10 s
   * - global placement stage
     - 2,504 s
   * - three mode checks, early run, floorplan check
     - 257 s

Slack after global placement is not a figure of merit, because nothing is buffered yet (slow
WNS -435 ns, fast-corner hold WNS -0.296 ns with 623 misses in every mode).

Placement stage
---------------

``make place`` then ran repair, detailed placement and hold repair from ``global_place.odb``
in 1,621 s and passed its checks, the cell halo check and the full grid check among them.
Setup is worse than in full-5, which kept the buffers of the timing-driven passes. The RTL
also changed between the two runs (5eca1f2 and ef80654), and the two causes were not
separated.

.. list-table::
   :header-rows: 1

   * - run
     - slow WNS (ns)
     - slow TNS (ns)
     - fast hold WNS (ns)
     - cells
     - cell area (um2)
   * - full-5, buffers kept in global placement
     - -4.166
     - -2,366
     - 0.028
     - 164,280
     - 2,564,927
   * - ciflow-7, no buffer kept
     - -6.378
     - -10,687
     - 0.030
     - 153,906
     - 2,430,897

After repair_design the slow WNS was -13.098 ns here, against -5.300 ns in full-5.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result on this run
   * - names in func.sdc, shift.sdc and mbist.sdc
     - every object found
   * - check_setup in func, shift and mbist
     - clean, with the endpoints let through listed below
   * - macros and halos
     - 12 macros legal, no row in a halo
   * - supply pins and grids
     - every supply pin on a net, VDD and VSS grids whole
   * - ``signoff --early``
     - SIGNOFF PARTIAL, sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3
   * - ``scripts/check_floorplan.tcl``
     - failed first, then PASS (see below)

The first ``make ci-flow`` stopped in the floorplan check, which found 15 cells of the global
placement over the keep-out blockage::

    check_floorplan: FAIL instance _169153_ lies in the keep-out
    check_floorplan: 15 misses
    make: *** [Makefile:38: ci-flow] Error 1

Global placement leaves cells over blockages until legalization, so on a global placement
(``PLACEMENT=global``) the check now counts those cells and judges the rows instead, and
detailed placement later puts every cell on a row. The floorplan check was then rerun by hand
with the command of the target::

    check_floorplan: global placement, 15 cells overlap the keep-out until legalization
    check_floorplan: PASS

The whole target was not run again after that change.

Shift mode endpoints
--------------------

OpenSTA's check_setup listed 10 unconstrained endpoints in shift mode:

- spi_io[0] to [3] and flash_io[0] to [3]. test_mode holds the pads' ``c2p_en`` low, so no
  path reaches these outputs and their output delays have no arrival to meet. A
  ``set_max_delay -to`` the port takes it off the list, but it would bound a path that does
  not exist. Sign-off asks for an output delay on every output (a run without them failed
  ``constrained``: "8 outputs have no set_output_delay"), so shift.sdc keeps theirs.
- ``u_flash_gate/u_cell/GATE`` and ``u_pclk_gate/u_cell/GATE``. test_mode holds the gates'
  ``SCE`` high, so the enable cannot change the gated clock. In shift mode the flash gate's
  clock input is the divider flop, which is in a chain and carries no clock, and the pixel
  gate's enable comes from rst_n, which has no clock. A false path to the pixel gate's
  enable and a max delay to the flash gate's enable left both on the list.

The check now lets through an output whose pad enable is held low by case analysis and a
clock gate enable whose test enable is held high, and prints each one::

    shift: output spi_io[0] is off, its pad enable is held low
    shift: clock gate enable u_core/u_clock_reset/u_pclk_gate/u_cell/GATE is bypassed, its test enable is held high
    shift: check_setup clean

Sign-off entries
----------------

``signoff/granulite.toml`` now gives the board load (``load_ff = 10000``) for every output
and bidirectional port, the 10 ns shift budgets against clk_scan for every port, and the
functional display budget in mode mbist. The pads' outside pins are listed under
``[[timing.macro_pin]]``, because 10 pF is above their 2.1 pF limit and inside their tables,
which reach 15 pF. That entry is judged only by a whole run.

.. list-table::
   :header-rows: 1

   * - run
     - sdc
     - constrained
     - exceptions
     - verdict
   * - previous configuration (global placement of full-5)
     - 25 of 31
     - 25 of 26
     - 3 of 3
     - FAIL
   * - this configuration (this run)
     - 31 of 31
     - 26 of 26
     - 3 of 3
     - PARTIAL

The ``constrained`` miss of the first row came from a trial shift.sdc without the output
delays of spi_io and flash_io, which was reverted.

Checks seen to fail
-------------------

Each check was run once on a bad input, made by a script in the build folder:

- a func.sdc with a misspelt cell (``scripts/check_mode.tcl``)::

    [WARNING STA-0349] instance 'u_core/u_clock_reset/u_no_such_mux/u_cell' not found.
    func: ERROR .../unmatched.sdc names 1 objects that do not exist

- a func.sdc without the display output delays, and a shift.sdc without the chain output
  delays, which the new let-through rules did not hide::

    func: ERROR check_setup found 19 problems in the constraints
    shift: ERROR check_setup found 8 problems in the constraints

- a power grid database with the display list turned to R180 (global placement stage)::

    macro check: u_core\/u_display_list\/u_sram\/u_macro orientation R180, outside the core
    global_place: ERROR 1 macros placed illegally

- a power grid database with a row 2 um above the display list::

    halo check: row bad_row reaches into the halo of u_core\/u_display_list\/u_sram\/u_macro
    global_place: ERROR 1 rows reach into a macro halo

- the placed database of full-5 with one cell moved 2 um beside the display list, checked
  with the placement stage's halo check (0 on the unchanged database)::

    place: ERROR 1 rows or cells reach into a macro halo

- a power grid database without the global connection of VDD pins, so that the new tie cells
  got no supply::

    global_place: ERROR 8571 supply pins have no net

- a power grid database with a floating VSS shape on Metal3::

    [WARNING PSM-0038] Unconnected shape on net VSS at (1000.000um, 1000.000um) - (1005.000um, 1001.000um), layer: Metal3.
    global_place: ERROR VSS grid: PSM-0069

- the floorplan check on the turned display list and on a global placement with a row added
  in the keep-out::

    check_floorplan: FAIL macro u_core\/u_display_list\/u_sram\/u_macro has orientation R180
    check_floorplan: FAIL row bad_row reaches into the keep-out

- ``signoff --early`` with the previous configuration, in the table above.

Hold at the fast corner
-----------------------

On this run's placement (``make check_modes CHECK_DB=.../place.odb``, estimated wires, ideal
clocks) no endpoint misses hold at the fast corner in any mode. The placement of full-5 reads
the same in all three modes (fast 0.028 ns, slow 0.034 ns, no miss).

.. list-table::
   :header-rows: 1

   * - mode
     - hold WNS fast (ns)
     - hold WNS slow (ns)
     - fast-corner hold misses
   * - func
     - 0.030
     - 0.060
     - 0
   * - shift
     - 0.030
     - 0.060
     - 0
   * - mbist
     - 0.030
     - 0.060
     - 0

Shift mode misses setup by 297 ns on this placement and by 270 ns on that of full-5 (slow).
The scan_en pad drives all 14,500 scan enables without a buffer, and repair_design left that
net alone. From full-5::

    14500   30.06   40.06 ^ u_pad_scan_en/p2c (sg13g2_IOPadIn)
           197.63  237.69 ^ _140994_/SCE (sg13g2_sdfrbpq_1)
                  -270.21   slack (VIOLATED)

Not checked
-----------

The scan chains are not stitched, so shift-mode hold along the chains is not known. The
specified core was not tried, because this netlist does not fit it. At about 45% of this
area the cells would fill about 74% of the rows at 2,100 um, above the 48 to 58% that the
floorplan check accepts. Global placement time at the expected 50,000 to 60,000 cells was not
measured. After these runs the old copy of the constraint check was removed from
``flow/common.tcl`` (``flow/checks.tcl`` already replaced it), so the next make reruns every
stage, and the whole CI run (``.ci/run``) was not tried.

release-19
==========

A rebuild of commit e895044 from a clean checkout, followed by one full sign-off run with its
figures recorded, and the project's own gate-level and grid scripts. The checkout was cloned
into an empty folder with ``build/`` linked to an empty cache folder, and run as::

    make gds NUM_THREADS=8
    signoff run signoff/granulite.toml --record -j 8 --out build/signoff/full
    make scan-shift
    make reset-x
    make current-density

``make gds`` took 62.6 minutes (07:55 to 08:57) and the sign-off run 50.3 minutes. The
rebuild repeats route-18 exactly: detailed routing went through the same violation counts
(38,252, 15,030, 14,296, 609, 78, 54, 54, 15, 15, 3, 3), and every sign-off figure below
equals the one from route-18's three partial runs.

Sign-off
--------

``SIGNOFF FAIL granulite (not signed off): 19 passed; failed: record; open: rtl, grid,
routing, antenna, electrical, slack, clocks, drc, lvs``. record failed only because the
pending row that said no record existed had nothing left under it. The row is removed with
this record, and runs/signoff.csv holds the run's 17 figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, placement, structure, crossings, bench, equiv, parasitics, corners,
       constrained, sdc, exceptions, coverage, macros, power, ir, gatesim, mutants, goals
     - pass (power 41.219 mW, gatesim 22 of 22, bench 16 of 16, mutants 2 of 2)
   * - slack
     - setup -6.072 ns at the slow corner in func and mbist, hold -0.350 ns (typical)
   * - electrical
     - 1 of 28 items, slew at 1,147 pins and capacitance at 256 pins at the slow corner
   * - clocks
     - 22 of 27 items, clock slew 347.09 ps at 15 pins, clk_scan port skew 1.721 ns
   * - routing
     - 2 of 5 items, the Via4 VSS short and 38 pad nets on TopMetal2
   * - antenna
     - 268 nets
   * - grid
     - 11 of 15 items, the pad ring supplies
   * - rtl
     - 4 of 6 items, the two tile encoder registers and 18 render buffer inputs
   * - drc
     - 3 of 7 items, metal window coverage over the banks (2,807 s)
   * - lvs
     - 25 of 26 items, the VSS short (3,010 s)

The own scripts all pass on the final netlist and the ir check's tables::

    scan_shift: simulated in 276 s
    scan_shift: PASS
    reset_x: simulated in 34 s
    reset_x: PASS
    check_current: PASS: 866174 segments and vias within the limit, worst ratio 0.4854 on VSS Metal1 at (958.750, 2131.920)

Not covered
-----------

The rebuild takes its final views from detailed routing, since the ECO stage did not
converge on this layout (runs/route-18.rst). The lock check was not applicable in this
checkout, because no locked copy of the limits sits beside it. The layout picture is that
of route-18 (runs/route-18.png), since the layout is the same.

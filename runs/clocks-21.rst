clocks-21
=========

The clock report on route-21's routed database with sign-off's extracted parasitics, then a
change to the clock tree stage for the clk_scan port skew, tried on route-21's placement.

Route-21's clocks
-----------------

With ``ROUTE21`` the folder that holds route-21's build and its sign-off output, the report ran
in 1 min 48 s for the three modes at the slow corner (two threads), and in 1 min 46 s at the
fast corner with ``CLOCK_CORNER=fast`` and the fast SPEF::

    make clock-report NUM_THREADS=2 CLOCK_DB=$ROUTE21/flow/final.odb \
        CLOCK_PARASITICS=$ROUTE21/signoff/full/parasitics/slow_1p08V_125C.spef

    clock_report: mode func, corner slow, final.odb, parasitics from slow_1p08V_125C.spef
    clock       sinks   regs gates macros    min ns    max ns   skew ns   mean ns from mean   slew ps
    clk_core     8237   8019   190     28     2.234     4.695     2.461     3.270     1.425       579
    clk_flash      82     76     6      0     3.885     6.184     2.299     6.112     0.237       209
    clk_spi       315    306     9      0     1.080     2.028     0.948     1.788     0.253        60
    clk_pix       190    184     4      2     1.498     2.271     0.773     2.089     0.182       226
    flash_sck  forwarded on an output port, no sinks
    disp_pclk  forwarded on an output port, no sinks
    clk_core, latest sinks:
         4.695 ns  register u_core/u_tile_store/g_bank[0].bank_upper_reg[5]_reg/CLK
    clk_core, largest slew 579 ps at gate _091371_/CLK

    clock_report: mode shift, corner slow, final.odb, parasitics from slow_1p08V_125C.spef
    clk_scan     8823   8585   208     30     2.234     5.168     2.934     3.314     1.854       579
    clk_scan, latest sinks:
         5.168 ns  register u_core/flash_master_oe[0]_reg/CLK
         5.167 ns  register u_core/u_flash_master/read_nibble[0]_reg/CLK
         5.145 ns  register flash_io_out[0]_reg/CLK

    clock_report: mode shift, corner fast, final.odb, parasitics from fast_1p32V_m40C.spef
    clk_scan     8823   8585   208     30     1.001     2.591     1.590     1.478     1.114       360

mbist reads as func, except that the 32 line-buffer registers and port B move from clk_pix to
clk_core. The registers' distance from their mean matches sign-off's port skew (1.855 ns slow,
1.112 ns fast), and the report's arrivals lie about 0.025 ns above sign-off's mean. Counted
over all sinks, clk_core spans 2.46 ns, and the clock gates are its earliest sinks. clk_flash
comes 2.84 ns after clk_core's mean, though the two are timed together.

With an extra SDC that puts a clock (clk_idle) on scan_en, the report stopped with
``clock_report: ERROR no sinks in mode shift for clk_idle`` and exit 1. A missing SPEF or
database stopped it in the same way.

Cause
-----

In mode shift test_mode selects clk_core on the SPI, pixel and flash clock muxes. The tree
builder hung each mux's clk_core input on a leaf of the clk_core tree, so each domain's own
tree came on top of the full clk_core latency: on the routed chip the SPI registers were
clocked at 3.57 to 4.06 ns, the pixel and line-buffer registers at 3.87 to 4.22 ns and the
flash registers at 3.81 to 5.17 ns, against a mean of 3.31 ns. The flash registers that take
the falling edge were latest, because the clock pad's delay is 1.37 ns for a falling edge and
0.23 ns for a rising one (slow corner, 1 ns input transition). Sign-off's 77 registers over 1.2
ns are these 13 flash registers and 64 tile-store bank registers of channel W1 at 4.67 to 4.70
ns. The bank registers' gates hang on the leaf ``clkbuf_leaf_47_core_clk_core``, whose net
spans about 1,300 um (0.45 pF, 0.90 ns), behind a repeater on a branch that comes 1,300 um down
from the render channel. Gate ``_091371_`` on the same leaf has the largest clock slew of the
chip, 579 ps at the slow corner.

Fix
---

After the trees are built, the clock tree stage gives each of the three muxes a sg13g2_buf_8 of
its own (``clkbuf_scan_spi``, ``clkbuf_scan_pix``, ``clkbuf_scan_flash``) and connects it to
the clk_core tree net that brings the middle of the domain's shift latencies to the mean of the
clk_core registers. The shift latencies are estimated from functional timing, from the clk_core
arrival at the mux input for the register's edge and the domain clock's delay from the mux's
other input. Three nets are tried with estimated parasitics and the nearest is kept. The
functional and MBIST constraints cut these inputs, so their timing does not move. The flash mux
ends on the pad's own repeater, the SPI mux on the register tree's root net and the pixel mux
on a first-level net.

The tree builder also clusters the clock gates of a leaf within 150 um now. It had taken 1,569
um, which let ``clkbuf_leaf_47_core_clk_core`` reach from channel W1 into the spine.

The cts stage ran on a copy of route-21's placement with two threads: at commit eb29ddf
(before), with the mux taps alone (taps), and with the taps and the gate clustering (clustered,
as committed). The before run repeats route-21's tree exactly, and the report reads the same
1.864 ns on route-21's own tree database. Figures are read with ``CLOCK_PARASITICS=placement``
on cts.odb, at the slow corner unless noted.

.. list-table::
   :header-rows: 1

   * - point
     - before
     - taps
     - clustered
   * - clk_scan registers from their mean, slow (fast)
     - 1.864 ns (1.135 ns)
     - 0.929 ns (0.647 ns)
     - 0.737 ns (0.674 ns)
   * - latest clk_scan register
     - 5.642 ns, flash_master_oe[0]_reg
     - 4.656 ns, g_bank[0].bank_upper_reg[5]_reg
     - 4.458 ns, a flash register
   * - flash registers in shift
     - 4.252 to 5.642 ns
     - 3.080 to 4.468 ns
     - 3.084 to 4.458 ns
   * - SPI registers in shift
     - 4.386 to 4.883 ns
     - 3.563 to 4.059 ns
     - 3.549 to 4.044 ns
   * - pixel and line-buffer registers in shift
     - 4.338 to 4.674 ns
     - 3.432 to 3.768 ns
     - 3.462 to 3.799 ns
   * - clk_core registers, mean
     - 2.879 to 4.653 ns, 3.721 ns
     - 2.883 to 4.656 ns, 3.729 ns
     - 3.086 to 4.115 ns, 3.722 ns
   * - clk_core registers from their mean, all sinks' spread
     - 0.932 ns, 1.944 ns
     - 0.927 ns, 1.944 ns
     - 0.636 ns, 1.311 ns
   * - largest clock slew (sink)
     - 351 ps (gate _091371_)
     - 351 ps (gate _091371_)
     - 335 ps (capture_data[499]_reg)
   * - slow WNS, TNS after setup repair
     - -0.998 ns, -31.7 ns
     - -0.998 ns, -31.5 ns
     - -0.977 ns, -32.3 ns
   * - slow WNS after the slow hold session, fast hold
     - -0.481 ns, 0.068 ns
     - -0.481 ns, 0.068 ns
     - -0.474 ns, 0.065 ns
   * - shift hold after its repair (fast), cells
     - 0.050 ns, 80,773
     - 0.036 ns, 80,723
     - 0.011 ns, 80,424
   * - stage time
     - 718 s
     - 834 s
     - 809 s

Open
----

Routing and sign-off were not run on the new trees, so the port skew is known only from
estimated parasitics. On route-21 the estimate put the bank registers on leaf 47 0.93 ns after
the mean and routing 1.38 ns after it, so a routed check is still needed. The mux taps hang on
nets of up to 1,640 um (``clknet_scan_spi``), which routing may slow as it did leaf 47. The
shift hold repair ended at 0.011 ns, under its 0.05 ns margin. clk_flash still comes about 3 ns
after clk_core's mean, and clk_core misses its 0.29 ns aim.

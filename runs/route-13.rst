route-13
========

The first run of the whole flow towards GDS (``make gds``, ten threads, 2,200 um core) on the
RTL and flow of ciflow-12. It ended in detailed routing when its machine was shut down, and
its databases and logs went with it. The figures below were read from its logs while it ran.

Placement and clock trees
-------------------------

After placement repair, slow-corner WNS was -2.913 ns and TNS -31.1 ns with ideal clocks,
with hold at +0.067 ns (slow) and +0.029 ns (fast). The cells filled 64.4% of the rows
(69,525 cells, 1,162,972 um2). The worst group was the flash outputs (flash_master output
enable to flash_io, and flash_cs_n at -2.07 ns), judged against a forwarded flash_sck that
has no pad delay while clocks are ideal. The line decoder's bit window (-0.904 ns) and the
renderer's stage address into its history data (-0.259 ns) followed.

With the clock trees built, slack moved as follows.

.. list-table::
   :header-rows: 1

   * - point
     - slow WNS (ns)
     - slow TNS (ns)
     - fast hold (ns)
   * - after the trees
     - -4.772
     - not read
     - -7.394
   * - after timing repair
     - -5.715
     - -248.3
     - -6.380
   * - after global routing
     - -6.074
     - -1,201.6
     - -5.968

With propagated clocks the flash outputs passed by +1.34 ns, because the forwarded flash_sck
now carries its pad delay. The new worst groups were the flash master's request toggle into
its output shift register (-3.76 ns) and into the flash clock gate's enable (-1.5 ns), both
launched on clk_core and captured on clk_flash, and the line decoder (-1.34 ns).

The fast hold miss that repair could not mend was read at the time as the removal check
from spi_cs_n to the SPI target's transfer registers. Commit 7e26180 dropped that check, but
route-14 still showed -6.38 ns, on disp_rgb against disp_pclk, and traced both figures to
clock latencies mixed between the corners. The exception was taken out again, because
sign-off's constrained check wants a port with a budget timed for hold too, and the bench
check of the chip select's timing at the pins stays. Shift-mode hold was repaired to
+0.068 ns (slow) and +0.013 ns (fast).

Global routing
--------------

Global routing took 131 s and ended with 2,966 overflowed edges (Metal2 1,385, Metal3 245,
Metal4 1,004, Metal5 332) with 79,181 cells. Detailed routing was started although global
routing had not cleared its overflow, and went from 50,391 violations to 20,257 and 12,567 in
its first iterations before the run ended. The congestion map and the layout picture were
not kept.

Not run
-------

Detailed routing to the end, the final views, the stream-out and every sign-off check after
placement.

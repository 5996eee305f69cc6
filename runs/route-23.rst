route-23
========

The first run on the 53% outline, to global routing with eight threads. Synthesis to global
placement ran at commit 5092d76, placement onward at 6e47f8c, which differs only in the
forwarded clocks' latency below. The core grows from 2,200 to 2,280 um (die 3,060 um), the
bank channels become 128 and 148 um, and the blanket diodes beside every macro pin are gone,
since the SRAM views carry antenna gate areas on every input (design review F6).

Utilization and channels
------------------------

The floorplan stage reads 1,114,934 um2 of cells in 2,163,260 um2 of rows, 51.5%, against
61.2% at the 2,200 um core. At global placement the four channels held about 43,700 um2
(lower west), 42,900 (lower east), 55,000 (upper west) and 52,400 (upper east), so the placer
filled each of them to about the chip's target density of 0.62, and the upper pair's share
grew with its height.

Forwarded clocks
----------------

route-21's placed WNS of -2.882 ns was the flash_io[3] output: 4.6 ns of pad delay on the data
against an ideal flash_sck that reached its port with none. Placement and global placement
now give flash_sck and disp_pclk their own pad's delay at the slow corner (4.066 and
4.056 ns) as early source latency. The first try set it as both early and late latency, and
at the fast corner it put about 4 ns of false hold on the display outputs: placement reported
a fast hold WNS of -4.375 ns before repair and inserted 1,162 hold buffers. That run was
stopped after placement and run again with the early latency only.

.. list-table::
   :header-rows: 1

   * - point
     - route-21 (2,200 um)
     - route-23 (2,280 um)
   * - global placement, slow WNS
     - -2.492 ns
     - -1.500 ns
   * - placement, slow WNS, TNS
     - -2.882 ns, -40.6 ns
     - -1.388 ns, -31.8 ns
   * - after the tree and slow hold repair, slow WNS
     - -0.481 ns
     - -0.570 ns
   * - global routing: overflow
     - 301
     - 207
   * - global routing: slow WNS, TNS
     - -10.158 ns, -2,079 ns
     - -3.967 ns, -498.1 ns

The placed WNS now sits in the line decoder's bit window, from bits[1] to bits[29], about 40
cells deep (8.39 ns of logic on the synthesized netlist without wires). Ten setup repair passes
in place of three took it to -1.064 ns in 226 s in place of 101 s, in a trial that was not
kept.

Global routing
--------------

The overflow moved to the upper west mouth: 160 of the 207 overflowed edges lie within
100 um of the spine between banks 2 and 3, and 7 in the lower west mouth, all horizontal::

    Metal2          584070        186444           31.92%             0 /  2 / 13
    Metal3          985186        324567           32.94%             3 /  1 / 71
    Metal4         1084952        218648           20.15%             0 /  1 / 12
    Metal5         1347633        196989           14.62%             4 /  0 / 111

The worst path after global routing runs from bank 2's collar register capture_expect through
a sg13g2_buf_1 that drives 0.61 pF and a sg13g2_nand3_1 on 0.23 pF into a clock gate's enable,
-3.967 ns. The logic is a 64-bit compare, so the miss is in the drive strength on routed
wires, which the repair on global routes addresses.

On the same trees, 0.25 of Metal3 kept back in place of 0.35 gave 89 overflowed edges in a
routing-only trial, and the flow takes it. route-24 then gives the upper pair of channels
16 um more.

The repair stage on these routes stopped in the first round of repair_design with
GRT-0183 (heap underflow in the incremental router's maze routing), and in a second try,
which routes again in full, legalization failed on two repair buffers (DPL-0036). The stage
now routes in full and legalizes with a wider reach when the first legalization fails.
Detailed routing was not run on route-23.

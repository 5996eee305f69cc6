bist-21
=======

The memory BIST exit check on route-21's final netlist (commit d319f2a), simulated with
Icarus Verilog 13.0 on the kit's cell and pad models and the gate SRAM models of the
testbench. The bench resets the chip, reads ID and waits for the engine to go idle over the
host SPI, then writes BIST_CONTROL with the bist_done interrupt enabled, waits for irq and
reads BIST_STATUS, BIST_CYCLES and the twelve BIST_FAIL_ADDRESS registers back. The check
runs twice from one compile, once on clean models and once with bit 13 of word 37 of macro 9
(render buffer 0) stuck at 1. It was run as::

    make mbist-gate NETLIST=/var/cache/granulite/r19/flow/final.v

It took 77 s on a shared machine (load 10 to 11): 10 s to compile, 32 s for the clean run
and 35 s for the planted run. Each run simulates 109.8 us::

    mbist_gate: irq at 102.98 us
    mbist_gate: BIST_STATUS 00002002
    mbist_gate: macro 9 (render buffer 0) FAIL, first failing address 37
    mbist_gate: 10288 core cycles from the start write to the interrupt
    mbist_gate: mbist_cycles 10281
    mbist_gate: planted run: failing macros '9', expected '9', 10281 cycles against 11000
    mbist_gate: PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - macro
     - memory
     - clean run
     - planted run
   * - 0 to 7
     - tile banks 0 to 7
     - pass
     - pass
   * - 8
     - display list
     - pass
     - pass
   * - 9
     - render buffer 0
     - pass
     - fail, first failing address 37
   * - 10
     - render buffer 1
     - pass
     - pass
   * - 11
     - line buffer
     - pass
     - pass

Both runs took 10,281 cycles from the start write to done, as the RTL bench does, within the
11,000 allowed. The pins saw 10,288 cycles from the last spi_sck edge of the start write to
irq, 7 more than BIST_CYCLES, which is the host bridge and interrupt latency. BIST_STATUS read done only, with refused clear. The same compile was also run once for
every macro with a single stuck bit at a different word, bit and polarity (word 5 + 19m, bit
7m mod 32, stuck at m mod 2), and each run flagged that macro alone at that word.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - plant in macro 9, checker told macro 4 (``--plant 9 --expect 4``)
     - ``failing macros '9', expected '4'``, exit 1
   * - irq pad input tied low in a copy of the netlist
     - ``no interrupt 400 us after the start`` in both runs, exit 1
   * - netlist cut off after 6 MB
     - ``compile failed``, exit 1
   * - missing netlist
     - ``missing file``, exit 1
   * - wall-clock limit of 10 s (``MBIST_GATE_TIMEOUT=10``)
     - ``clean run killed after 10 s``, exit 1

Not covered
-----------

The cells have no delays beyond 100 ps on flop outputs, so the check shows the March, its
collars and the host registers working in the netlist, not at speed. A run started while
the display scans was not simulated, and the stuck bit is forced on reads only, so coupling
and address faults were not planted. The netlist is route-21's at a 2,200 um core.

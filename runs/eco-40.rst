eco-40
======

Release 1.4's layout sign-off fails hold only in mode mbist: the line buffer's BIST address
registers into its port B (``bist_a_address[6]_reg/Q`` to ``u_sram/u_macro/B_BIST_ADDR[6]``,
-0.332 ns at the slow corner, -0.188 ns at the fast one, 9 to 16 endpoints). In that mode
port B runs on clk_core through the line buffer's clock mux, and the ECO rounds time modes
func and shift only, so no round saw these paths.

eco-40 ran one more fast round on release 1.4's ECO database with mode mbist as a third scene
(``ECO_MODES="func shift mbist"``, added to flow/eco.tcl for this run, its default unchanged),
from a worktree of commit 38007cc with that change.

What it did
-----------

::

    eco: routed, before repair, mbist_fast: WNS 2.185 ns, TNS 0.0 ns, hold WNS -0.223 ns
    eco: hold round 1 gave 20 endpoints a delay cell
    eco: hold round 2 gave 12 endpoints a delay cell
    eco: hold round 3 gave 6 endpoints a delay cell
    eco: after repair, before legalization, mbist_fast: WNS 2.185 ns, TNS 0.0 ns, hold WNS 0.004 ns
    eco: 83604 nets, 58 with new pins to route again
    [WARNING GRT-0115] Global routing finished with congestion.
    eco: detailed_route took 708 s
    eco: 0 router violations left
    eco: 1 nets over the antenna ratio
    [INFO GRT-0015] Inserted 2 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The 38 delay cells took fast mbist hold from -0.223 to +0.004 ns before legalization, and
func's and shift's hold stayed at +0.025 ns. The round's incremental global route ended with
congestion, which its detailed route still closed with no violation. The diode route that the
fast round runs after its route for the one net over the antenna ratio then stopped in
detailed routing, which would not take the congested guides. The round wrote no database,
and neither extraction nor sign-off ran.

Release 1.4's own fast rounds had no such congestion, and its slow round 2, which had
(GRT-0115 in its log), runs no diode route. Each delay cell sits at its endpoint's pin, and
the round's three passes can stack up to three at one endpoint, several of them at the line
buffer's port B pins. The congestion was not located: no congestion report was written and
the map was not read.

Not done
--------

The mbist round was not added to the ECO stage. Placing a macro input's delay cells at its
driver, or one stronger delay cell per endpoint, and reading the round's congestion report
before its diode route are the next steps.

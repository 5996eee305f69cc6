eco-36
======

Three runs after release 1.2 was started: a trace of the output hold miss that the ECO rounds
could not see, the ECO stage with sign-off's standard-cell Liberty on the same routed
database as release 1.2 (eco-36p), and the whole flow with that Liberty through global
routing (route-36p).

Port loads in the ECO rounds
----------------------------

Release 1.1's sign-off missed output hold at disp_rgb[15] by 0.011 ns at the fast corner,
while the ECO's fast round had read 0.050 ns or more. The path was timed again on release
1.1's databases in sessions of their own (OpenROAD 26Q2, one thread):

.. list-table::
   :header-rows: 1

   * - session
     - database, parasitics
     - pad loads
     - disp_rgb[15] hold
   * - as sign-off: mode func alone, platform Liberty
     - final, sign-off's fast SPEF
     - 10 pF
     - -0.0111 ns
   * - mode func alone, kit Liberty
     - final, sign-off's fast SPEF
     - 10 pF
     - -0.0245 ns
   * - mode func alone, kit Liberty
     - second ECO round, its fast SPEF
     - 10 pF
     - -0.0169 ns
   * - as the ECO round: modes func and shift as scenes
     - second ECO round, its fast SPEF
     - 0
     - +0.1808 ns

In the ECO's session the pads drove no load: the data pad's delay was 0.70 ns against 1.43
ns with the board's 10 pF, and disp_pclk's pad 1.30 ns against 2.23 ns. A three-line case
showed the cause. When an SDC is read into a named mode (``read_sdc -mode``), its
``set_load`` reaches no scene of that mode. Issued again after ``sta::set_cmd_scene`` of the
scene, it does. Reading the parasitics after the constraints, or a ``set_load`` after
``set_mode``, changed nothing. Sessions with one mode and several corners, which every other
stage uses, keep the load.

The ECO now applies each mode's ``set_load`` lines again under each scene, and stops if any
output is left without a load (with the lines left out it stops on 31 outputs in func). An
output port that misses hold gets its delay cell at its pad's c2p pin, where before it was
skipped as no cell pin. On release 1.1's second-round database the fast round's delay-cell
step then gave 70 endpoints a cell, and disp_rgb[15] read +0.045 ns.

Liberty revisions
-----------------

The flow times with the kit's standard-cell Liberty (revision 0.1.4) and sign-off with the
flow platform's (revision 0.1.3). Revision 0.1.4 gives input capacitance as ranges. On
release 1.1's final database with sign-off's parasitics, mode func at the slow corner:

.. list-table::
   :header-rows: 1

   * - Liberty
     - setup WNS
     - setup TNS
     - worst endpoint
   * - platform (sign-off's)
     - -0.13 ns
     - -0.27 ns
     - line decoder bits[22]
   * - kit (the flow's)
     - -0.37 ns
     - -3.05 ns
     - render engine history_data[0][2]

``STDCELL_LIBERTY=platform`` makes the flow read the platform's file. The pads and SRAMs have
the same views in both (the platform's SRAM views differ only by a quoted capacitance limit).

Run route-36p took commit 8baf0dc through global routing with ``STDCELL_LIBERTY=platform``
(four threads). Synthesis reads the same file, so the netlist differs from release 1.2's in
a few hundred lines. It read worse at every stage than the kit's flow (release 1.1, the same
stages), and the repair on global routes stopped with GRT-0232 in its incremental route:

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - kit (release 1.1)
     - platform (route-36p)
   * - global placement
     - -1.188 ns
     - -2.927 ns
   * - placement, after repair
     - -0.158 ns, TNS -0.6 ns
     - -0.725 ns, TNS -2.9 ns
   * - after the trees
     - -4.587 ns
     - -3.621 ns
   * - global routing, before repair
     - -2.262 ns, TNS -347.5 ns
     - -2.715 ns, TNS -576.2 ns
   * - repair on global routes
     - -1.420 ns
     - stopped, GRT-0232

The whole flow on the platform's file is therefore not taken. The default stays kit.

The ECO stage with each Liberty
-------------------------------

Release 1.2's flow up to detailed routing is that of release 1.1, and its detailed-route
database is the same file. Run eco-36p took that database through main's ECO stage (commit
84fe787: port loads in every scene, port delay cells) with ``STDCELL_LIBERTY=platform``, on
four threads, and run eco-36f took release 1.2's second-round database through main's fast
round alone (commit 6fe54d1) with the kit's Liberty. Each ended with the final views, the GDS
and a layout sign-off (``signoff run --only
design,parasitics,corners,slack,clocks,electrical,antenna,routing,placement``). drc and lvs
were not run on either.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - release 1.2
     - eco-36f (fast round with port loads)
     - eco-36p (platform Liberty)
   * - setup, slow
     - -0.126 ns, 2 endpoints
     - -0.128 ns, 2 endpoints
     - -0.179 ns, 8 endpoints
   * - output hold, fast
     - -0.005 ns at disp_rgb[11], 2 ports
     - passes (0.069 ns)
     - passes (0.057 ns)
   * - other hold
     - passes
     - passes (0.014 ns)
     - passes (0.019 ns)
   * - clock slew, typical
     - 154.59 ps at one pin
     - 154.51 ps at the same pin
     - 150.67 ps at the same pin
   * - capacitance, slow, besides the pads
     - 2 pins
     - 2 pins (330 fF and 74.0 fF)
     - none
   * - antenna nets
     - 1 (ratio 560.20)
     - none
     - none

The port loads mend output hold, as the trace predicted: the fast round gave the three ports
below 0.02 ns their delay cells (325 cells against the release's 322). The platform's Liberty
left setup worse, not better. Its slow rounds read -1.096 ns on the detailed-route database
against the kit's -1.281 ns and repaired less, and its fast round placed 192 delay cells on a
fast corner that reads hold 0.147 ns short there. The ECO stage keeps the kit's file.

Not checked
-----------

drc and lvs were not run on eco-36f or eco-36p, and neither went through the own scripts.
Mode mbist is not a scene of the ECO rounds. Its output hold read the same as func's in every
run here.

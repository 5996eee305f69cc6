Runs
====

No flow run has reached placement yet, so the table has no figures.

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

floorplan-1
-----------

The floorplan script was run on a scratch netlist that held only the pads and the twelve macros, to try the pad ring and macro placement before the RTL elaborated. The pads (38 signal, 18 supply, corners and fillers) and all twelve macros were placed in their planned spots and orientations on a 2,600 um die with a 2,100 um core. The first attempt found only 2 of the 12 macros, because escaped instance names broke the index pattern. The pattern was fixed.

The power grid then stopped::

    [ERROR PDN-0179] Unable to repair all channels.

The channels left unrepaired lie beside the northeast keep-out and the rows removed around it. Halving the Metal5 strap pitch to 30 um did not change the result. The next run blocks the rows under the keep-out with its placement blockage and stops the Metal5 straps at its edge. Placement, timing, the picture and the floorplan check were not run.

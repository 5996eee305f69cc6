pdn-2
=====

The power grid stage was rerun on a trial netlist of the whole RTL, with the line encoder replaced
by a register stand-in kept in the build folder, on the 2,100 um floorplan. It now closes in
about 7 s with every supply pin connected.

Cause
-----

The earlier grid ran horizontal Metal5 straps through the standard cell rows. Metal1 rails are
horizontal too, so they reach TopMetal1 only through via stacks, and every Metal5 strap of the
other net cuts those stacks along its length. pdngen then found a channel of unconnected rails
under each strap::

    [WARNING PDN-0178] Remaining channel (1054.5600, 275.7200) - (1545.6000, 291.2800) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

With Metal5 straps at a 60 um pitch pdngen did not finish in 30 minutes. A second kind of
channel remained in the narrow row pieces between the band macros (37 um between render
buffer 0 and the line buffer halos), which no TopMetal1 strap crossed::

    [WARNING PDN-0178] Remaining channel (1013.2800, 1817.9600) - (1049.7600, 1833.5200) on Metal1 for nets: VSS

Fix
---

- The core grid has no Metal5 strap. Metal5 straps are laid only over the macros (macro grid,
  20 um pitch, crossing their Metal4 supply pins) and join the TopMetal1 mesh.
- TopMetal1 straps are 4 um wide at a 50 um pitch, TopMetal2 6 um at 100 um, fed from the core
  ring, which connects to the supply pads.
- Row pieces narrower than 60 um are dropped (``cut_rows -row_min_width``), also at the
  keep-out edge, so every row reaches a strap of each net.
- The keep-out has its placement blockage and Metal1 to Metal5 obstructions before the grid is
  built. The stage fails if a supply shape below TopMetal1 lies in it.

.. list-table::
   :header-rows: 1

   * - grid
     - result
     - time
   * - Metal5 core straps at 60 um
     - not finished
     - more than 30 min
   * - Metal5 core straps at 200 um
     - PDN-0179, channels along every strap
     - under 1 min
   * - no Metal5 core straps, TopMetal1 at 100 um
     - PDN-0179, one band channel
     - under 1 min
   * - no Metal5 core straps, TopMetal1 at 50 um, 60 um row minimum
     - grid built, both nets whole
     - 7 s

The stage's check was seen to fail once. On a copy of the database with the VSS vias over the
display list removed, ``check_power_grid`` stopped it::

    [WARNING PSM-0039] Unconnected instance u_core\/u_display_list\/u_sram\/u_macro/VSS! at location (652.320um, 2181.740um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

Not checked: static IR drop, the current density of the straps next to the supply pads, and
whether the Metal5 straps between the macros that the specification mentions are needed. The
IO supply ring (IOVDD, IOVSS) is joined by pad abutment and checked only for a net on every pin.

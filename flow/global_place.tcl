# GRANULITE-TCR global placement

source flow/common.tcl
source flow/one_corner.tcl
source flow/checks.tcl
read_views
read_db $flow_dir/pdn.odb
set block [ord::get_db_block]

# Time the placement at the slow corner alone, because it only weights nets by setup slack and
# a second corner doubles every timing update.
read_one_corner slow

# read constraints
set sdc_file constraints/func.sdc
set unmatched [read_checked_sdc $sdc_file]
if {$unmatched > 0} {
    fail global_place "$sdc_file names $unmatched objects that do not exist"
}
puts "global_place: read $sdc_file, every object found"
check_constraints global_place

# forwarded clocks through their pads
# In route-21 each flash output read 4.6 ns of pad delay against none on its strobe, and the
# placed WNS of -2.882 ns was flash_io[3].
set_forwarded_latency
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# check macros and halos
set misplaced [check_macros]
if {$misplaced > 0} {
    fail global_place "$misplaced macros placed illegally"
}
set intruders [check_macro_halos 0]
if {$intruders > 0} {
    fail global_place "$intruders rows reach into a macro halo"
}
puts "global_place: 12 macros legal, no row in a halo"

# tie cells
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Check the supplies before placement, because the placer changes no net and a broken grid
# should stop the stage before its longest step.
global_connect
check_supplies global_place 0

# Set the target density eight points above the rows' utilisation, because the placer stops
# when the target is below it and spreads too little when it is far above.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
# Keep the netlist's own utilization in the database for the floorplan check, because the
# timing passes of global placement remove and add buffers.
odb::dbDoubleProperty_create $block netlist_utilisation [expr {100.0 * $cell_area / $row_area}]
set density [expr {max($place_density, min(0.95, $cell_area / $row_area + 0.08))}]
puts [format "global_place: rows %.1f%% full, target density %.2f" [expr {100.0 * $cell_area / $row_area}] $density]

# Leave out cell padding above 60% utilisation, because two padding sites a cell would take
# a fifth of the rows.
set padding [expr {$cell_area / $row_area > 0.60 ? 0 : 1}]

# global placement
# Routability-driven as well as timing-driven. On the same netlist and floorplan, global routing
# ended with 11 overflowed edges, 8.70 m of wire and slow WNS -3.771 ns without the routability
# passes (release 1.0's first stages), and with them with none, 8.49 m and -2.262 ns (run
# route-27). Why is not settled: the passes report no cell inflation (GPL-1012), and the spine
# between the bank columns is as full after them (62.5% against 61.1% over its middle).
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $density -pad_left $padding -pad_right $padding
puts "global_place: global placement took [expr {[clock seconds] - $start}] s"

# Connect the supplies of the buffers that the timing-driven passes kept, then check every pin
global_connect
set open_pins [open_supply_pins]
if {$open_pins > 0} {
    fail global_place "$open_pins supply pins have no net"
}

# timing estimate
estimate_parasitics -placement
set setup [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} { incr cells }
}
puts [format "global_place: slow: WNS %.3f ns, TNS %.1f ns, %d cells" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] $cells]

write_db $flow_dir/global_place.odb
puts "global_place: wrote $flow_dir/global_place.odb"

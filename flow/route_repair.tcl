# GRANULITE-TCR repair on global routes

source flow/common.tcl
source flow/checks.tcl
source flow/one_corner.tcl
read_views

# Repair in three sessions of one corner each: slew, capacitance, fanout and setup at the slow
# corner, then functional hold and shift hold at the fast corner. One corner a session keeps
# the divided and forwarded clocks' latencies from mixing corners.
set step $::env(REPAIR_STEP)
set steps {
    design {global_route.odb route_repair_design.odb slow constraints/func.sdc}
    hold   {route_repair_design.odb route_repair_hold.odb fast constraints/func.sdc}
    shift  {route_repair_hold.odb route_repair.odb fast constraints/shift.sdc}
}
lassign [dict get $steps $step] input output corner sdc_file
read_db $flow_dir/$input
read_one_corner $corner
set block [ord::get_db_block]

# read constraints on the built tree
set unmatched [read_checked_sdc $sdc_file]
if {$unmatched > 0} {
    fail route_repair "$sdc_file names $unmatched objects that do not exist"
}
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_route_adjustments

# Route globally again in this session, because the repairers read the router's own routes,
# and route again after the repair in full. The incremental router stopped on route-23 with
# GRT-0183 (heap underflow in its maze routing) in the first round of repair_design.
proc route_all {report_file} {
    set start [clock seconds]
    global_route -congestion_iterations 10 -congestion_report_file $report_file -allow_congestion
    puts "route_repair: global_route took [expr {[clock seconds] - $start}] s"
}

# timing on the global routes
route_all $flow_dir/route_repair_${step}_first_congestion.rpt
estimate_parasitics -global_routing
report_corner route_repair "$step, before repair" $corner

# repair
set start [clock seconds]
if {$step eq "design"} {
    # Free scan_en and test_mode while repairing, as placement does.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts "route_repair: repair_design took [expr {[clock seconds] - $start}] s"
    estimate_parasitics -global_routing
    report_corner route_repair "$step, after repair_design" $corner
    set start [clock seconds]
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $setup_repair_passes
    puts "route_repair: repair_timing -setup took [expr {[clock seconds] - $start}] s"
} else {
    # Scale late data delays as the tree's fast hold session does, so that hold repair keeps
    # a stand-in setup margin it can see at the fast corner.
    set_timing_derate -late -data -cell_delay 2.5
    set_timing_derate -late -data -net_delay 2.5
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
    unset_timing_derate
    puts "route_repair: repair_timing -hold took [expr {[clock seconds] - $start}] s"
}

# legalize and route again
# Legalize again with a wider reach where a repair buffer landed far from a free row. On
# route-23, two buffers that repair_design put on long wires found no site (DPL-0036).
if {[catch {detailed_placement} message]} {
    puts "route_repair: legalization failed ($message), trying again with 2,000 by 400 um"
    detailed_placement -max_displacement {2000 400}
}
route_all $flow_dir/route_repair_${step}_congestion.rpt

# Antennas are repaired after detailed routing. Here repair_antennas stopped the release run
# with GRT-0232 in its own reroute of the diodes' nets.

# timing after repair
estimate_parasitics -global_routing
report_corner route_repair "$step, after repair" $corner
write_corner_reports route_repair_$step $corner
if {$step eq "design"} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/route_repair_electrical.rpt
}

# check legality
check_legal route_repair $flow_dir/route_repair_check.rpt
global_connect
check_supplies route_repair 1
write_db $flow_dir/$output
puts "route_repair: wrote $flow_dir/$output"

# GRANULITE-TCR global routing

source flow/common.tcl
source flow/checks.tcl
source flow/one_corner.tcl
source flow/macro_diodes.tcl
read_views
read_db $flow_dir/cts.odb
read_one_corner slow
set block [ord::get_db_block]

# read constraints on the built tree
set sdc_file constraints/func.sdc
set unmatched [read_checked_sdc $sdc_file]
if {$unmatched > 0} {
    fail global_route "$sdc_file names $unmatched objects that do not exist"
}
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

if {[catch {check_placement -verbose -report_file_name $flow_dir/global_route_check.rpt} message]} {
    fail global_route "check_placement: $message"
}

set_route_adjustments

# Take the clock tree's non-default rules off, because in a congested first pass the router
# relaxes them one net at a time and starts its rounds again after each.
set relaxed 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr relaxed
    }
}
puts "global_route: $relaxed clock nets routed with default rules"

# route
set start [clock seconds]
global_route -congestion_iterations 10 -congestion_report_file $flow_dir/global_route_congestion.rpt \
    -allow_congestion -verbose
puts "global_route: took [expr {[clock seconds] - $start}] s"

# timing on routed estimates
estimate_parasitics -global_routing
report_corner global_route "after global routing" slow
write_corner_reports global_route slow

# Repair slew, capacitance, fanout and setup on these routes, and slow-corner hold after that,
# in this session, so that the router keeps every route it made and routes only the nets that
# the repair changed. A later session restores the routes from their guides, and on route-27's
# global routes that restore failed for some nets, whose maze routing then stopped with
# GRT-0183; the repair stage's full route (flow/route_repair.tcl) had detoured a clock trunk.
# In a test of this block on route-27's global routes (two threads) slow WNS went from -2.262
# to -1.421 ns and TNS from -347.5 to -31.8 ns, with the clocks' skew unchanged.
# The repair's own route updates allow the congestion that the first route was allowed, since
# each call of the router sets the flag anew: without it the update in repair_design stopped
# with GRT-0232 on an overflow of 4 above the line buffer's east end, at the keep-out.
global_route -start_incremental -allow_congestion
set start [clock seconds]
repair_design
puts "global_route: repair_design took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10
puts "global_route: repair_timing -setup took [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
puts "global_route: repair_timing -hold took [expr {[clock seconds] - $start}] s"
# Diodes for the macros' clock pins, and for the macro nets that the trees and the repairs
# split (flow/macro_diodes.tcl).
macro_diodes global_route 1
if {[catch {detailed_placement} message]} {
    puts "global_route: legalization failed ($message), trying again with 2,000 by 400 um"
    detailed_placement -max_displacement {2000 400}
}
report_macro_diodes global_route 1
set start [clock seconds]
global_route -end_incremental -congestion_report_file $flow_dir/global_route_repaired_congestion.rpt \
    -allow_congestion
puts "global_route: incremental route took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_corner global_route "after repair on global routes" slow
write_corner_reports global_route_repaired slow
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/global_route_electrical.rpt
check_legal global_route $flow_dir/global_route_check.rpt

global_connect
check_supplies global_route 1
write_db $flow_dir/global_route.odb
puts "global_route: wrote $flow_dir/global_route.odb"

# congestion picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Routing Congestion" true] $flow_dir/global_route.png

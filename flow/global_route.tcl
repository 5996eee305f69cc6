# GRANULITE-TCR global routing

source flow/common.tcl
source flow/checks.tcl
source flow/one_corner.tcl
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

# Repair runs in the next stage on these routes (flow/route_repair.tcl), so that a change to
# it does not route again.

global_connect
check_supplies global_route 1
write_db $flow_dir/global_route.odb
puts "global_route: wrote $flow_dir/global_route.odb"

# congestion picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Routing Congestion" true] $flow_dir/global_route.png

# GRANULITE-TCR functional hold repair

source flow/common.tcl
source flow/checks.tcl
source flow/one_corner.tcl
read_views

# Repair at the slow corner first, where setup is seen too, then at the fast corner. The
# divided flash clock arrives about 3 ns after the core clock edge at the slow corner and
# less at the fast one, so each corner needs its own hold delay on the paths into it.
set corner $::env(HOLD_CORNER)
set inputs {slow cts_setup.odb fast cts_hold_slow.odb}
set outputs {slow cts_hold_slow.odb fast cts_func.odb}
read_db $flow_dir/[dict get $inputs $corner]
read_one_corner $corner
set block [ord::get_db_block]

# read constraints on the built tree
set sdc_file constraints/func.sdc
set unmatched [read_checked_sdc $sdc_file]
if {$unmatched > 0} {
    fail cts_hold "$sdc_file names $unmatched objects that do not exist"
}
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# repair hold
estimate_parasitics -placement
report_corner cts_hold "before repair" $corner
set start [clock seconds]
repair_timing -hold -hold_margin 0.05
detailed_placement
puts "cts_hold: repair_timing took [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement
report_corner cts_hold "after repair" $corner
write_corner_reports cts_hold $corner

# check legality
if {[catch {check_placement -verbose -report_file_name $flow_dir/cts_hold_check.rpt} message]} {
    fail cts_hold "check_placement: $message"
}
set intruders [check_macro_halos 1]
if {$intruders > 0} {
    fail cts_hold "$intruders cells reach into a macro halo"
}
global_connect
check_supplies cts_hold 1

set output $flow_dir/[dict get $outputs $corner]
write_db $output
puts "cts_hold: wrote $output"

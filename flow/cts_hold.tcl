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

# The fast session cannot see setup at the slow corner, and in route-17 its delay cells
# put 2.1 ns on a render buffer data path at the slow corner. Late data delays are scaled by 2.5
# there, a little over the cells' slow to fast ratio, so that hold repair keeps 0.1 ns of
# this stand-in setup slack. On route-17's tree database the stand-in read -1.275 ns where
# the slow corner read -0.488 ns, and the fast hold was still repaired in full.
estimate_parasitics -placement
if {$corner eq "fast"} {
    set_timing_derate -late -data -cell_delay 2.5
    set_timing_derate -late -data -net_delay 2.5
}

# repair hold
report_corner cts_hold "before repair" $corner
set start [clock seconds]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
detailed_placement
puts "cts_hold: repair_timing took [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement
unset_timing_derate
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

# GRANULITE-TCR scan shift hold repair

source flow/common.tcl
source flow/checks.tcl
source flow/one_corner.tcl
read_views

# Repair at the slow corner first, then at the fast one, as in mode func. In route-25 only the
# fast corner was repaired here, and sign-off read hold at -0.588 ns in mode shift at the slow
# corner (128 endpoints, the host bridge's entry registers into the display list's A_DIN).
set corner $::env(SHIFT_CORNER)
set inputs {slow cts_func.odb fast cts_shift_slow.odb}
set outputs {slow cts_shift_slow.odb fast cts.odb}
if {![dict exists $inputs $corner]} {
    fail shift_hold "SHIFT_CORNER is $corner, not slow or fast"
}
read_db $flow_dir/[dict get $inputs $corner]
read_one_corner $corner
set block [ord::get_db_block]

# Repair hold in mode shift on its own, because the functional constraints hold scan_en low
# and leave every scan link and every crossing of the chains between domains untimed.
set sdc_file constraints/shift.sdc
set unmatched [read_checked_sdc $sdc_file]
if {$unmatched > 0} {
    fail shift_hold "$sdc_file names $unmatched objects that do not exist"
}
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

estimate_parasitics -placement
report_corner shift_hold "in mode shift before repair" $corner
repair_timing -hold -hold_margin 0.05
detailed_placement
estimate_parasitics -placement
report_corner shift_hold "in mode shift after repair" $corner
report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $flow_dir/shift_hold_$corner.rpt

# check legality
if {[catch {check_placement -verbose -report_file_name $flow_dir/shift_hold_check.rpt} message]} {
    fail shift_hold "check_placement: $message"
}
global_connect
check_supplies shift_hold 1

set output $flow_dir/[dict get $outputs $corner]
write_db $output
puts "shift_hold: wrote $output"

# GRANULITE-TCR scan shift hold repair

source flow/common.tcl
source flow/checks.tcl
source flow/one_corner.tcl
read_views
read_db $flow_dir/cts_func.odb
read_one_corner fast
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
report_corner shift_hold "in mode shift before repair" fast
repair_timing -hold -hold_margin 0.05
detailed_placement
estimate_parasitics -placement
report_corner shift_hold "in mode shift after repair" fast
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $flow_dir/shift_hold_fast.rpt

# check legality
if {[catch {check_placement -verbose -report_file_name $flow_dir/shift_hold_check.rpt} message]} {
    fail shift_hold "check_placement: $message"
}
global_connect
check_supplies shift_hold 1

write_db $flow_dir/cts.odb
puts "shift_hold: wrote $flow_dir/cts.odb"

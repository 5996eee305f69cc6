# GRANULITE-TCR mode check

source flow/common.tcl
source flow/checks.tcl
set mode $::env(MODE)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/global_place.odb"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]

# read the database
read_views
if {![file readable $database] || [catch {read_db $database} message]} {
    fail $mode "cannot read $database"
}
read_corners
puts "$mode: checking $database with $sdc_file"

# read constraints
set unmatched [read_checked_sdc $sdc_file]
if {$unmatched > 0} {
    fail $mode "$sdc_file names $unmatched objects that do not exist"
}
puts "$mode: read $sdc_file, every object found"
check_constraints $mode

# timing with estimated wires
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_summary $mode "on [file tail $database]"

# list hold misses at the fast corner
set report $flow_dir/${mode}_fast_hold.rpt
report_checks -scenes fast -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $report
set misses 0
set handle [open $report]
foreach line [split [read $handle] "\n"] {
    if {[string match "*VIOLATED*" $line]} { incr misses }
}
close $handle
puts "$mode: $misses hold misses at the fast corner, listed in $report"
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded \
    > $flow_dir/${mode}_fast_hold_paths.rpt

# GRANULITE-TCR hand-off timing

source flow/common.tcl
source flow/handoff_corners.tcl
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {![dict exists $handoff_corners $corner]} {
    fail handoff "unknown corner $corner"
}

# Load this corner alone, because with several corners loaded the fast Liberty view took the
# slow clock-to-output and hid the hold misses.
read_views
read_db $flow_dir/final.odb
define_corners $corner
foreach lib [handoff_libs $corner] {
    read_liberty -corner $corner $lib
}

# Drop any set_driving_cell from the hand-off constraints, because write_timing_model counts
# the clock port's driving cell into every arc of the model.
set handle [open $handoff_dir/constraints/$mode.sdc]
set lines [split [read $handle] "\n"]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set sdc_file ${handoff_dir}_work/${mode}_$corner.sdc
file mkdir [file dirname $sdc_file]
set handle [open $sdc_file w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "handoff: $mode constraints with [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines dropped"

# read constraints as sign-off does
set unmatched [read_checked_sdc $sdc_file]
if {$unmatched > 0} {
    fail handoff "$mode constraints name $unmatched objects that do not exist"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $handoff_dir/spef/granulite_chip_$corner.spef

# write the report
file mkdir $handoff_dir/timing
set report $handoff_dir/timing/${mode}_$corner.rpt
set scene [sta::find_scene $corner]
set summary [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
set handle [open $report w]
puts $handle "GRANULITE-TCR timing, mode $mode, corner $corner"
puts $handle "Constraints $mode.sdc with every clock propagated, parasitics granulite_chip_$corner.spef"
puts $handle "Liberty [join [lmap lib [handoff_libs $corner] {file tail $lib}] {, }]"
puts $handle $summary
close $handle
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -format summary >> $report
report_checks -path_delay min -format summary >> $report
puts "handoff: $summary"

# Write the Liberty model from the functional constraints only.
if {$mode eq "func"} {
    file mkdir $handoff_dir/lib
    set lib_file $handoff_dir/lib/granulite_chip_$corner.lib
    write_timing_model -library_name granulite_chip_$corner -cell_name granulite_chip $lib_file
    puts "handoff: wrote the Liberty model at $corner"

    # Add the arcs of spi_io, flash_io and flash_cs_n from this corner's paths. The writer
    # takes input and output ports only, not inout, and relates an arc only to a clock that
    # is defined on a port, which clk_flash is not.
    source flow/handoff_arcs.tcl
}

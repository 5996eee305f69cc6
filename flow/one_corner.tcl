# GRANULITE-TCR single-corner timing

# Load one corner alone once clocks are propagated. With both corners in one session a
# divided or forwarded clock takes the other corner's latency up to its divider or pad, so
# clk_flash, flash_sck and disp_pclk were timed with slow launch against fast capture.
proc read_one_corner {corner} {
    define_corners $corner
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# print timing and area figures at one corner
proc report_corner {stage when corner} {
    set cells 0
    set area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    puts [format "%s: %s, %s: WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" $stage $when $corner \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    puts [format "%s: %s, %d cells, %.0f um2" $stage $when $cells $area]
}

# write the worst paths of each group at one corner
proc write_corner_reports {stage corner} {
    global flow_dir
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {fanout cap slew} \
        -format full_clock_expanded > $flow_dir/${stage}_${corner}_setup.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {fanout cap slew} \
        -format full_clock_expanded > $flow_dir/${stage}_${corner}_hold.rpt
}

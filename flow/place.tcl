# GRANULITE-TCR placement

source flow/common.tcl
source flow/checks.tcl
source flow/macro_diodes.tcl
read_views
read_db $flow_dir/scan_chains.odb
read_corners
set block [ord::get_db_block]

# read constraints
# Count the objects that the SDC names and that do not exist, because the timer only warns.
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set unmatched [read_checked_sdc $sdc_file]
if {$unmatched > 0} {
    fail place "$sdc_file names $unmatched objects that do not exist"
}
puts "place: read $sdc_file, every object found"

# check constraints
check_constraints place

# forwarded clocks through their pads
# In route-21 each flash output read 4.6 ns of pad delay against none on its strobe, and the
# placed WNS of -2.882 ns was flash_io[3].
set_forwarded_latency
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# timing after global placement
estimate_parasitics -placement
report_summary place "after global placement"

# repair slew, capacitance and fanout
# Free scan_en and test_mode while repairing, because the repairer leaves a net under case
# analysis alone, and scan_en reaches every flop.
set start [clock seconds]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "place: repair_design took [expr {[clock seconds] - $start}] s"

# detailed placement
# Legalize again with a wider reach where a channel is full. In route-18, 36 cells near the
# macro pins found no site within the default 500 sites and 100 rows.
if {[catch {detailed_placement} message]} {
    puts "place: legalization failed ($message), trying again with 2,000 by 400 um"
    detailed_placement -max_displacement {2000 400}
}
estimate_parasitics -placement
report_summary place "after repair_design"

# repair setup and hold at both corners
set start [clock seconds]
# Bound the setup passes, because paths tens of nanoseconds long keep the repairer busy for
# hours without closing them.
# Give placement's setup repair ten passes, since its paths are now a few nanoseconds long:
# on route-25's placement they took the slow WNS from -0.516 to -0.248 ns for 10 s more.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10

# Remove the buffer chains that setup repair strings on paths it cannot close, and repair once
# more by sizing and pin swaps only. On the full chip the chains held 85 buffers on the worst
# path and cost 1.6 ns of WNS.
set rebuffers {}
foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
        lappend rebuffers [$inst getName]
    }
}
puts "place: removing [llength $rebuffers] rebuffer cells"
if {[llength $rebuffers] > 0} {
    remove_buffers {*}$rebuffers
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 5 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
# Antenna diodes beside the macros' inputs and the cells that their outputs drive
# (flow/macro_diodes.tcl), legalized with the rest. The clock pins get theirs after the trees.
macro_diodes place 0
detailed_placement
report_macro_diodes place 0
puts "place: repair_timing took [expr {[clock seconds] - $start}] s"

# check legality
if {[catch {check_placement -verbose -report_file_name $flow_dir/place_check.rpt} message]} {
    fail place "check_placement: $message"
}
set misplaced [check_macros]
if {$misplaced > 0} {
    fail place "$misplaced macros placed illegally"
}
set intruders [check_macro_halos 1]
if {$intruders > 0} {
    fail place "$intruders rows or cells reach into a macro halo"
}

# final timing
estimate_parasitics -placement
report_summary place "after repair_timing"
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {fanout cap slew} \
        -format full_clock_expanded > $flow_dir/place_${corner}_setup.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {fanout cap slew} \
        -format full_clock_expanded > $flow_dir/place_${corner}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/place_electrical.rpt

# connect the supply pins of new cells
global_connect
check_supplies place 1

write_db $flow_dir/place.odb
puts "place: wrote $flow_dir/place.odb"

# placement picture
# Draw without a display, because the viewer aborts the session when it finds none. The cells
# are shown as a density map, because at this scale a cell is smaller than a pixel.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] $flow_dir/place.png
puts "place: wrote $flow_dir/place.png"

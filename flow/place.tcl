# GRANULITE-TCR placement

source flow/common.tcl

# read database and corners
read_db $flow_dir/floorplan.odb
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_sdc constraints/func.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# global placement
global_placement -density 0.6 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# repair
repair_design
puts "place: design repaired"

# detailed placement
detailed_placement
check_placement -verbose

# timing at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "place: timing at $corner"
    report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded
    report_checks -corner $corner -path_delay min -group_path_count 3
    report_wns -corner $corner
    report_tns -corner $corner
}
report_worst_slack -max
report_worst_slack -min

write_db $flow_dir/place.odb

# placement picture
gui::save_image $flow_dir/place.png

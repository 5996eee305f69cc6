# GRANULITE-TCR final database

source flow/common.tcl
read_views
read_db $flow_dir/$::env(FINAL_FROM).odb
set block [ord::get_db_block]

# figures
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill_* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "final: %d cells without fill, %.0f um2" $cells $area]
report_wire_length -summary -detailed_route

# write the views
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
puts "final: wrote $flow_dir/final.odb, final.def and final.v"

# layout picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow_dir/final.png
puts "final: wrote $flow_dir/final.png"

# GRANULITE-TCR power grid

# scan replacement hook
# Scan replacement crashes once the grid exists, so any scan step must be sourced here first.
if {[info exists ::env(SCAN_TCL)] && $::env(SCAN_TCL) ne ""} {
    source $::env(SCAN_TCL)
}

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 20.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -followpins -width 0.44
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.2 -pitch 30.0 -offset 15.0
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 100.0 -offset 50.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 100.0 -offset 50.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 Metal5}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# macro grid
# Cross the macros' upright Metal4 supply pins with Metal5 straps, because the core grid never reaches them.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
    -cells [list $tile_bank $display_list $two_port] -halo {10 10 10 10}
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.2 -pitch 20.0 -offset 10.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# clear the keep-out
# Remove Metal1 to Metal5 supply shapes inside the northeast keep-out, because only TopMetal1 and
# TopMetal2 may cross it.
set block [ord::get_db_block]
set keep_low [expr {round(($core_high - $keepout_side) * [$block getDbUnitsPerMicron])}]
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$box isVia]} {
                set layer_name [expr {[$box isVia] ? [[$box getTechVia] getBottomLayer] : ""}]
                if {$layer_name ne ""} { set layer_name [$layer_name getName] }
            } else {
                set layer_name [$layer getName]
            }
            if {$layer_name ni {Metal1 Metal2 Metal3 Metal4 Metal5}} continue
            if {[$box xMax] > $keep_low && [$box yMax] > $keep_low} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "pdn: removed $removed supply shapes from the keep-out"

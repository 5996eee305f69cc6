# GRANULITE-TCR power grid

source flow/common.tcl
read_views
read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The Metal1 rails join the TopMetal1 straps by via stacks, and the ring feeds the TopMetal1 and
# TopMetal2 mesh from the west and north supply pads. Metal5 carries no core strap, because a
# horizontal strap there cuts the via stacks of the rails it runs along.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 20.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -followpins -width 0.44
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 25.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 100.0 -offset 50.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# macro grid
# Cross the macros' upright Metal4 supply pins with Metal5 straps, because the core grid has no
# layer below TopMetal1 over a macro.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
    -cells [list $tile_bank $display_list $two_port] -halo {10 10 10 10}
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.2 -pitch 20.0 -offset 10.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# check the keep-out
# Only TopMetal1 and TopMetal2 may cross the northeast keep-out.
set keep_low [expr {round(($core_high - $keepout_side) * $dbu)}]
set keep_high [expr {round($core_high * $dbu)}]
set intruders 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $keep_low || [$box yMax] <= $keep_low} continue
            if {[$box xMin] >= $keep_high || [$box yMin] >= $keep_high} continue
            set layer [shape_layer $box]
            if {[$layer getName] in $keepout_layers} {
                incr intruders
            }
        }
    }
}
puts "pdn: $intruders supply shapes below TopMetal1 in the keep-out"
if {$intruders > 0} {
    fail pdn "$intruders supply shapes below TopMetal1 in the keep-out"
}

# check supply connections
set open_pins [open_supply_pins]
if {$open_pins > 0} {
    fail pdn "$open_pins supply pins have no net"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -dont_require_terminals -error_file $flow_dir/pdn_$net_name.rpt} message]} {
        fail pdn "$net_name grid: $message"
    }
}
puts "pdn: every supply pin connected, VDD and VSS grids whole"

write_db $flow_dir/pdn.odb
puts "pdn: wrote $flow_dir/pdn.odb"

# GRANULITE-TCR flow settings

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set pad_lef $kit/sg13g2_io/lef/sg13g2_io.lef

set tile_bank RM_IHPSG13_1P_1024x64_c2_bm_bist
set display_list RM_IHPSG13_1P_512x64_c2_bm_bist
set two_port RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_names [list $tile_bank $display_list $two_port]

# corner views
proc corner_libs {corner} {
    global kit macro_names
    set tags {slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
              fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}}
    lassign [dict get $tags $corner] cell_tag pad_tag sram_tag
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_tag}.lib \
                   $kit/sg13g2_io/lib/sg13g2_io_${pad_tag}.lib]
    foreach name $macro_names {
        lappend libs $kit/sg13g2_sram/lib/${name}_${sram_tag}.lib
    }
    return $libs
}

# floorplan targets
set core_side 2100.0
set pad_depth 180.0
set ring_gap 70.0
set die_side [expr {$core_side + 2 * ($pad_depth + $ring_gap)}]
set core_low [expr {$pad_depth + $ring_gap}]
set keepout_side [expr {$core_side / 5.0}]
set target_utilisation 53.0
set macro_halo 10.0

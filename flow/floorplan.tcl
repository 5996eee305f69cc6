# GRANULITE-TCR floorplan

source flow/common.tcl
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$flow_dir/synth.v"}]

# read views and netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
foreach name $macro_names {
    read_lef $kit/sg13g2_sram/lef/$name.lef
}
foreach lib [corner_libs slow] {
    read_liberty $lib
}
read_verilog $netlist
link_design granulite_chip

# size die and core
set core_high [expr {$core_low + $core_side}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_low $core_low $core_high $core_high]
puts "floorplan: die $die_side um, core $core_side um"

# route tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# pad ring
set pad_order {
    IO_WEST  {iovss_w clk_core rst_n vdd_w0 vss_w0 spi_sck spi_cs_n spi_io_0 spi_io_1 vdd_w1 vss_w1 spi_io_2 spi_io_3 iovdd_w}
    IO_NORTH {iovss_n flash_sck flash_cs_n vdd_n0 vss_n0 flash_io_0 flash_io_1 vdd_n1 vss_n1 flash_io_2 flash_io_3 vdd_n2 vss_n2 iovdd_n}
    IO_EAST  {iovss_e disp_rgb_9 disp_rgb_10 disp_rgb_11 disp_rgb_12 disp_rgb_13 disp_rgb_14 disp_rgb_15 disp_de disp_vsync disp_hsync disp_pclk pclk_in iovdd_e}
    IO_SOUTH {iovss_s irq test_mode scan_en disp_rgb_0 disp_rgb_1 disp_rgb_2 disp_rgb_3 disp_rgb_4 disp_rgb_5 disp_rgb_6 disp_rgb_7 disp_rgb_8 iovdd_s}
}
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset 0 \
    -rotation_horizontal R0 -rotation_vertical R0 -rotation_corner R0

# Leave a gap of one pad width on both sides of every pad, because some supply pads break the
# kit's spacing rules where they abut another pad. The gaps are filled with I/O fillers below.
set pitch [expr {($die_side - 2 * $pad_depth) / 14.0}]
dict for {row names} $pad_order {
    set index 0
    foreach name $names {
        set location [expr {$pad_depth + ($index + 0.5) * $pitch}]
        place_pad -row $row -location $location u_pad_$name
        incr index
    }
}
place_corners sg13g2_Corner
place_io_fill -row IO_NORTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_SOUTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_WEST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_EAST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
connect_by_abutment
remove_io_rows

# macro placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_rows {10.0 446.0 792.54 1229.0}
proc place_at {inst x y orient} {
    global block dbu core_low
    $inst setOrient $orient
    $inst setLocation [expr {round(($core_low + $x) * $dbu)}] [expr {round(($core_low + $y) * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at $x $y $orient"
}
set macro_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $tile_bank && [regexp {g_bank\D*(\d)} $name -> bank]} {
        set x [expr {$bank < 4 ? 10.0 : 1305.5}]
        set y [lindex $bank_rows [expr {$bank % 4}]]
        place_at $inst $x $y [expr {$bank % 2 ? "R0" : "MX"}]
    } elseif {$master eq $display_list} {
        place_at $inst 10.0 1833.0 R0
    } elseif {$master eq $two_port && [regexp {g_buffer\D*(\d)} $name -> buffer]} {
        if {$buffer == 0} {
            place_at $inst 50.0 1586.0 MX
        } else {
            place_at $inst 850.0 1833.0 R0
        }
    } elseif {$master eq $two_port && [string match *u_scanout_decoder* $name]} {
        place_at $inst 810.0 1586.0 MX
    } else {
        continue
    }
    incr macro_count
}
if {$macro_count != 12} {
    puts "floorplan: ERROR found $macro_count macros, expected 12"
    exit 1
}

# macro halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# northeast keep-out
set keep_low [expr {round(($core_high - $keepout_side) * $dbu)}]
set keep_high [expr {round($core_high * $dbu)}]
odb::dbBlockage_create $block $keep_low $keep_low $keep_high $keep_high
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keep_low $keep_low $keep_high $keep_high
}

# Remove rows inside the keep-out, because the row cutter only sees macros.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $keep_low && [$box yMax] > $keep_low} {
        set site [$row getSite]
        set width [$site getWidth]
        set sites [expr {($keep_low - [$box xMin]) / $width}]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $width
        }
    }
}

# utilisation
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set width [expr {[$master getWidth] / double($dbu) + 2 * $macro_halo}]
        set height [expr {[$master getHeight] / double($dbu) + 2 * $macro_halo}]
        set macro_area [expr {$macro_area + $width * $height}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {$core_side * $core_side - $macro_area - $keepout_side * $keepout_side}]
puts [format "floorplan: free area %.0f um2, cell area %.0f um2, utilisation %.1f%% (target %.0f%%)" \
    $free_area $cell_area [expr {100.0 * $cell_area / $free_area}] $target_utilisation]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

source flow/pdn.tcl

write_db $flow_dir/floorplan.odb

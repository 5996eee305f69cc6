# GRANULITE-TCR floorplan

source flow/common.tcl
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$flow_dir/synth.v"}]

# read views and netlist
read_views
foreach lib [corner_libs slow] {
    read_liberty $lib
}
read_verilog $netlist
link_design granulite_chip

# size die and core
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_low $core_low $core_high $core_high]
puts "floorplan: die $die_side um, core $core_side um"

# Put the route tracks on the cells' pin grid, because the kit's default tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# replace flops by scan flops
# Replace before the power grid exists, because scan_replace crashes on a database with a grid.
set block [ord::get_db_block]
set plain_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { incr plain_flops }
}
scan_replace
set scan_flops 0
set left_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { incr scan_flops }
    if {[string match sg13g2_dfrbp* $master]} { incr left_flops }
}
puts "floorplan: $scan_flops scan flops from $plain_flops flops, $left_flops left"
if {$left_flops > 0} {
    fail floorplan "$left_flops flops were not replaced by scan flops"
}

# Connect every scan enable to scan_en and every scan input to its own flop's output until the
# chains are stitched after global placement, so that no scan pin floats during placement.
set scan_enable [[$block findInst u_pad_scan_en] findITerm p2c]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    fail floorplan "the scan_en pad drives no net"
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    [$inst findITerm SCE] connect $scan_enable_net
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}

# Open the clock gates that synthesis inferred while scan_en is high, so that shift reaches
# every flop behind them. Synthesis tied their test enables low, and the gates of the RTL
# keep theirs on test_mode.
set inferred_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set tie_net [$test_enable getNet]
    if {$tie_net eq "NULL"} continue
    set tie ""
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
    }
    if {$tie eq "" || [[$tie getMaster] getName] ne "sg13g2_tielo"} continue
    $test_enable disconnect
    $test_enable connect $scan_enable_net
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    incr inferred_gates
}
puts "floorplan: $inferred_gates inferred clock gates open while scan_en is high"

# pad ring
set pad_order {
    IO_WEST  {iovss_w clk_core rst_n vdd_w0 vss_w0 spi_sck spi_cs_n spi_io_0 spi_io_1 vdd_w1 vss_w1 spi_io_2 spi_io_3 iovdd_w}
    IO_NORTH {iovss_n flash_sck flash_cs_n vdd_n0 vss_n0 flash_io_0 flash_io_1 vdd_n1 vss_n1 flash_io_2 flash_io_3 vdd_n2 vss_n2 iovdd_n}
    IO_EAST  {iovss_e disp_rgb_9 disp_rgb_10 disp_rgb_11 disp_rgb_12 disp_rgb_13 disp_rgb_14 disp_rgb_15 disp_de disp_vsync disp_hsync disp_pclk pclk_in iovdd_e}
    IO_SOUTH {iovss_s irq test_mode scan_en disp_rgb_0 disp_rgb_1 disp_rgb_2 disp_rgb_3 disp_rgb_4 disp_rgb_5 disp_rgb_6 disp_rgb_7 disp_rgb_8 iovdd_s}
}
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $edge_margin \
    -rotation_horizontal R0 -rotation_vertical R0 -rotation_corner R0

# Leave a gap of one pad width on both sides of every pad, because some supply pads break the
# kit's spacing rules where they abut another pad. The gaps are filled with I/O fillers below.
set pitch [expr {($die_side - 2 * ($edge_margin + $pad_depth)) / 14.0}]
dict for {row names} $pad_order {
    set index 0
    foreach name $names {
        set location [expr {$edge_margin + $pad_depth + ($index + 0.5) * $pitch}]
        place_pad -row $row -location $location u_pad_$name
        incr index
    }
}
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
    place_io_fill -row $row {*}$io_fillers
}

# Tie the pad ring's supply pins to the chip's supply nets before the rings are joined, because
# connect_by_abutment puts every pin that has no net yet on a net of its own
# (IO_CORNER_NORTH_WEST_INST.vdd_RING) and a later global_connect leaves connected pins alone.
add_global_connection -net VDD -inst_pattern {u_pad_.*|IO_.*} -pin_pattern {^vdd$} -power
add_global_connection -net VSS -inst_pattern {u_pad_.*|IO_.*} -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -inst_pattern {u_pad_.*|IO_.*} -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -inst_pattern {u_pad_.*|IO_.*} -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
remove_io_rows

# put the chip ports on the pads' outer pins
place_io_terminals u_pad_*/pad

# check every pad placed
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "PAD" || [string match PAD* [[$inst getMaster] getType]]} {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            fail floorplan "pad [$inst getName] is not placed"
        }
    }
}

# find the macros
set dbu [$block getDbUnitsPerMicron]
set banks {}
set list_macros {}
set render_buffers {}
set line_buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # drop the escapes that the netlist reader keeps in flattened names
    set name [string map {\\ ""} [$inst getName]]
    if {$master eq $tile_bank && [regexp {g_bank\[(\d+)\]} $name -> index]} {
        lappend banks [list $index $inst]
    } elseif {$master eq $display_list} {
        lappend list_macros $inst
    } elseif {$master eq $two_port && [regexp {g_buffer\[(\d+)\]} $name -> index]} {
        lappend render_buffers [list $index $inst]
    } elseif {$master eq $two_port} {
        lappend line_buffers $inst
    } elseif {[[$inst getMaster] isBlock]} {
        fail floorplan "macro $name ($master) has no place in the floorplan"
    }
}
if {[llength $banks] != 8 || [llength $list_macros] != 1 || [llength $render_buffers] != 2 || [llength $line_buffers] != 1} {
    fail floorplan "found [llength $banks] banks, [llength $list_macros] display lists, [llength $render_buffers] render buffers and [llength $line_buffers] line buffers"
}

proc size_of {master_name} {
    global block dbu
    set master [[$block getDataBase] findMaster $master_name]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place a macro relative to the core origin, which the floorplan snaps to the rows, on the
# manufacturing grid.
proc place_at {inst x y orient} {
    global block dbu
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    $inst setOrient $orient
    $inst setLocation [expr {[$core xMin] + round($x * $dbu / $grid) * $grid}] \
        [expr {[$core yMin] + round($y * $dbu / $grid) * $grid}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-60s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

# Stack the banks in two columns. Each bank pair faces across a bank channel, the lower bank
# mirrored so that its pins point up.
lassign [size_of $tile_bank] bank_width bank_height
set bank_rows [list $macro_margin]
lappend bank_rows [expr {[lindex $bank_rows 0] + $bank_height + $lower_channel}]
lappend bank_rows [expr {[lindex $bank_rows 1] + $bank_height + $macro_margin}]
lappend bank_rows [expr {[lindex $bank_rows 2] + $bank_height + $upper_channel}]
set stack_top [expr {[lindex $bank_rows 3] + $bank_height}]
foreach entry $banks {
    lassign $entry index inst
    set x [expr {$index < 4 ? $macro_margin : $core_side - $macro_margin - $bank_width}]
    set y [lindex $bank_rows [expr {$index % 4}]]
    place_at $inst $x $y [expr {$index % 2 ? "R0" : "MX"}]
}

# Place the band above the stack. The render buffers and the line buffer face the render
# channel from below, the display list and render buffer 1 from above. The line buffer sits
# at the east edge, over bank 7, and not over the spine, because over a macro only Metal5 runs
# and it is horizontal. Over the spine it left most of the global router's 2,938 overflows on
# wires from the spine up to the render channel, and at the east edge 656 remained.
# The upper row stands on the core's top margin, so that the height a core above 2,100 um
# adds goes into the render channel. With the row on the render channel's least height, the
# placer filled the strip north of it with line encoder cells whose nets had to go round
# render buffer 1 to reach the channel, at -6.6 ns after global routing (run route-15).
lassign [size_of $two_port] buffer_width buffer_height
lassign [size_of $display_list] list_width list_height
set lower_row [expr {$stack_top + 2 * $macro_margin}]
set list_row [expr {$core_side - $macro_margin - $list_height}]
set buffer_row [expr {$core_side - $macro_margin - $buffer_height}]
if {$list_row - ($lower_row + $buffer_height) < $render_channel} {
    fail floorplan "the render channel is [expr {$list_row - $lower_row - $buffer_height}] um, less than $render_channel um"
}
foreach entry $render_buffers {
    lassign $entry index inst
    if {$index == 0} {
        place_at $inst 50.0 $lower_row MX
    } else {
        place_at $inst 850.0 $buffer_row R0
    }
}
place_at [lindex $line_buffers 0] [expr {$core_side - $macro_margin - $buffer_width}] $lower_row MX
place_at [lindex $list_macros 0] $macro_margin $list_row R0

# check the band against the core and the keep-out
# Keep a strip of rows between the line buffer and the keep-out, because the buffer's pins on
# its west end are reached from below the keep-out.
set keep_low [expr {$core_side - $keepout_side}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_high [expr {[$box xMax] / double($dbu) - $core_low}]
    set y_high [expr {[$box yMax] / double($dbu) - $core_low}]
    if {$x_high > $keep_low && $y_high > $keep_low - $keepout_clearance} {
        fail floorplan [format "macro %s reaches to %.2f um, within %.0f um of the keep-out at %.2f um" \
            [$inst getName] $y_high $keepout_clearance $keep_low]
    }
}
puts [format "floorplan: bank channels %.0f and %.0f um, stack top %.2f um, keep-out from %.2f um" \
    $lower_channel $upper_channel $stack_top $keep_low]

# cut rows at the macro halos
# Drop row pieces narrower than a TopMetal1 strap pair, because their rails would reach no strap.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Remove the row pieces that the cutter leaves in the 20 um gap between the bank stack and
# the band, where the two halos meet and a row overlaps one of them by a fraction of its height.
set halo_dbu [expr {round($macro_halo * $dbu)}]
set halos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    lappend halos [list [$inst getName] [expr {[$macro xMin] - $halo_dbu}] [expr {[$macro yMin] - $halo_dbu}] \
        [expr {[$macro xMax] + $halo_dbu}] [expr {[$macro yMax] + $halo_dbu}]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach halo $halos {
        lassign $halo name x_low y_low x_high y_high
        if {[$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax]} {
            puts "floorplan: removed row [$row getName] from the halo of $name"
            odb::dbRow_destroy $row
            break
        }
    }
}

# northeast keep-out
set keep_low [expr {round(($core_high - $keepout_side) * $dbu)}]
set keep_high [expr {round($core_high * $dbu)}]
odb::dbBlockage_create $block $keep_low $keep_low $keep_high $keep_high
set tech [ord::get_db_tech]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keep_low $keep_low $keep_high $keep_high
}

# Shorten the rows that reach into the keep-out, because the row cutter only sees macros.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $keep_low || [$box yMax] <= $keep_low} continue
    set site [$row getSite]
    set width [$site getWidth]
    set sites [expr {($keep_low - [$box xMin]) / $width}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites * $width >= $row_min_width * $dbu} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $width
    }
}

# utilisation of the rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set utilisation [expr {100.0 * $cell_area / $row_area}]
puts [format "floorplan: rows %.0f um2, cells %.0f um2, utilisation %.1f%% (target %.0f%%)" \
    $row_area $cell_area $utilisation $target_utilisation]
if {$utilisation > 100.0} {
    fail floorplan [format "the cells need %.0f%% of the rows at a core of %.0f um" $utilisation $core_side]
}

# check macros
set misplaced [check_macros]
if {$misplaced > 0} {
    fail floorplan "$misplaced macros placed illegally"
}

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

write_db $flow_dir/floorplan.odb
puts "floorplan: wrote $flow_dir/floorplan.odb"

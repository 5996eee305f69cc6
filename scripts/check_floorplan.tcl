# GRANULITE-TCR floorplan check

source flow/common.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/place.odb"}]
set failures 0
proc miss {text} {
    global failures
    puts "check_floorplan: FAIL $text"
    incr failures
}

# read the database
if {![file readable $database] || [catch {read_db $database} message]} {
    puts "check_floorplan: FAIL cannot read $database"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_high [expr {$core_low + $core_side}]
set keep_low [expr {round(($core_high - $keepout_side) * $dbu)}]
set keep_high [expr {round($core_high * $dbu)}]
set die_high [expr {round($die_side * $dbu)}]

# utilisation and keep-out cells
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getType] eq "BLOCK"} {
        set width [expr {[$master getWidth] / double($dbu) + 2 * $macro_halo}]
        set height [expr {[$master getHeight] / double($dbu) + 2 * $macro_halo}]
        set macro_area [expr {$macro_area + $width * $height}]
        if {[$inst getOrient] ni {R0 MX}} {
            miss "macro [$inst getName] has orientation [$inst getOrient]"
        }
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    if {[$master getType] ne "PAD" && [$master getType] ne "PAD SPACER" && ![string match sg13g2_Corner [$master getName]]
        && [$box xMax] > $keep_low && [$box yMax] > $keep_low && [$box xMin] < $keep_high && [$box yMin] < $keep_high} {
        miss "instance [$inst getName] lies in the keep-out"
    }
}
set free_area [expr {$core_side * $core_side - $macro_area - $keepout_side * $keepout_side}]
set utilisation [expr {100.0 * $cell_area / $free_area}]
puts [format "check_floorplan: utilisation %.1f%%" $utilisation]
if {abs($utilisation - $target_utilisation) > 8.0} {
    miss [format "utilisation %.1f%% is far from %.0f%%" $utilisation $target_utilisation]
}

# pads on their sides
set sides {w IO_WEST n IO_NORTH e IO_EAST s IO_SOUTH}
set west_names {clk_core rst_n spi_sck spi_cs_n spi_io_*}
set north_names {flash_sck flash_cs_n flash_io_*}
set east_names {disp_rgb_9 disp_rgb_1[0-5] disp_de disp_vsync disp_hsync disp_pclk pclk_in}
set south_names {irq test_mode scan_en disp_rgb_[0-8]}
set edge [expr {round(($pad_depth + 1.0) * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match u_pad_* [$inst getName]]} continue
    set name [string range [$inst getName] 6 end]
    set box [$inst getBBox]
    set side ""
    if {[$box xMin] < $edge && [$box xMax] <= $edge} { set side w }
    if {[$box xMin] >= $die_high - $edge} { set side e }
    if {[$box yMin] < $edge && [$box yMax] <= $edge} { set side s }
    if {[$box yMin] >= $die_high - $edge} { set side n }
    set wanted ""
    if {[regexp {_([wnes])\d*$} $name -> letter]} { set wanted $letter }
    foreach {letter patterns} [list w $west_names n $north_names e $east_names s $south_names] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $letter }
        }
    }
    if {$wanted eq "" || $side ne $wanted} {
        miss "pad u_pad_$name on side '$side', expected '$wanted'"
    }
}

# keep-out shapes
set tech [ord::get_db_tech]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} { lappend keep_layers [$layer getName] }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![info exists keep_layers] || $layer ni $keep_layers} {
        miss "no $layer routing blockage over the keep-out"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5} && [$box xMax] > $keep_low && [$box yMax] > $keep_low
                && [$box xMin] < $keep_high && [$box yMin] < $keep_high} {
                miss "[$net getName] shape on $layer in the keep-out"
            }
        }
    }
}

# signal routing layers
set flow_text [read [open flow/place.tcl]]
if {[regexp {set_routing_layers[^\n]*-signal\s+\S+-(\S+)} $flow_text -> top] && $top ne "Metal5"} {
    miss "signal routing reaches $top"
}

if {$failures > 0} {
    puts "check_floorplan: $failures misses"
    exit 1
}
puts "check_floorplan: PASS"
exit 0

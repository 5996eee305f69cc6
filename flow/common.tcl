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
    set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_tag}.lib
    # Time with the flow platform's standard-cell Liberty (revision 0.1.3), the one that sign-off
    # reads, when STDCELL_LIBERTY is platform. The kit's (0.1.4) gives pin capacitance as ranges
    # and read release 1.1's final database 0.24 ns worse at the slow corner (-0.37 ns against
    # -0.13 ns). The pads and SRAMs have the same views in both.
    if {[info exists ::env(STDCELL_LIBERTY)] && $::env(STDCELL_LIBERTY) eq "platform"} {
        set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_tag}.lib
    } elseif {[info exists ::env(STDCELL_LIBERTY)] && $::env(STDCELL_LIBERTY) ne "kit"} {
        error "STDCELL_LIBERTY is $::env(STDCELL_LIBERTY), not kit or platform"
    }
    set libs [list $cell_lib $kit/sg13g2_io/lib/sg13g2_io_${pad_tag}.lib]
    foreach name $macro_names {
        lappend libs $kit/sg13g2_sram/lib/${name}_${sram_tag}.lib
    }
    return $libs
}

# physical views
proc read_views {} {
    global tech_lef cell_lef pad_lef kit macro_names
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $pad_lef
    foreach name $macro_names {
        read_lef $kit/sg13g2_sram/lef/$name.lef
    }
}

# Load both corners, because repair and the reports cover slow setup and fast hold.
proc read_corners {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# lowest layer of a supply shape
proc shape_layer {box} {
    if {![$box isVia]} {
        return [$box getTechLayer]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [$via getBottomLayer]
}

# count supply pins without a net
proc open_supply_pins {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                incr count
            }
        }
    }
    return $count
}

# count the violations in the router's report
proc count_violations {report_file} {
    set violations 0
    if {[file exists $report_file]} {
        set report [open $report_file]
        foreach line [split [read $report] "\n"] {
            if {[string match "violation type:*" $line]} { incr violations }
        }
        close $report
    }
    return $violations
}

# stop a stage
proc fail {stage text} {
    puts "$stage: ERROR $text"
    exit 1
}

# floorplan targets
set core_side [expr {[info exists ::env(CORE_SIDE)] ? double($::env(CORE_SIDE)) : 2280.0}]
set pad_depth 180.0
set ring_gap 70.0
# Leave 70 um for the seal ring at the die edge and 70 um for the bond pads outside the pads.
set edge_margin 140.0
set die_side [expr {$core_side + 2 * ($edge_margin + $pad_depth + $ring_gap)}]
set core_low [expr {$edge_margin + $pad_depth + $ring_gap}]
set core_high [expr {$core_low + $core_side}]
set keepout_side [expr {$core_side / 5.0}]
set target_utilisation 53.0
set utilisation_tolerance 2.0
set macro_halo 10.0
set macro_margin 10.0
# Size the bank channels from the cells that route-21 placed in them: 39,900 um2 in each
# lower channel and 47,600 um2 in each upper one, diodes included, and from the spine's
# traffic past the upper mouths. Their sum of 276 um keeps the line buffer's top 25 um below
# the keep-out at a 2,280 um core. At 128 and 148 um, run route-23's global route overflowed
# 207 times, 160 of them in the upper west mouth and 7 in the lower one, so the upper pair
# takes 16 um more (design review F5).
set lower_channel 112.0
set upper_channel 164.0
set keepout_clearance 20.0
set render_channel 110.0
set row_min_width 60.0

# signal layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# placement settings
set place_density 0.62
set setup_repair_passes 3
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# Reserve part of the lower layers, because Metal2 holds the cells' pin access and a crowded
# Metal2 slows detailed routing most. A first trial with 0.65 on Metal2 and 0.5 on Metal3 at
# 77% utilization kept 15,000 overflows after 50 rounds. On route-23's trees, 0.25 on Metal3
# in place of 0.35 took the overflow from 207 to 89, all of it horizontal in the bank mouths.
# Metal5 keeps none back, since it carries 13% of the demand: on route-24's trees the overflow
# fell from 49 to 15 with it. The router keeps no adjustment in
# the database, so every session that routes sets them again.
proc set_route_adjustments {} {
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.0
}

# wire parasitics
# SCALES pairs each scene with its capacitance scale; the ECO names its scenes by mode and
# corner (func_slow, shift_fast).
proc set_parasitics {{scales {slow 1.12 fast 0.88}}} {
    # Fit the wire capacitances to route-18's extracted nets (scripts/fit_wire_cap.py), signal
    # nets for the layers and clock nets for the clock wire. The kit's figures put Metal5 at less
    # than half of what extraction gives, and placement and global-route timing read 3 ns better
    # than the routed chip. Sign-off scales extracted capacitance by 1.12 at the slow corner and
    # by 0.88 at the fast one, so the estimates do too.
    set corners 0
    foreach {corner scale} $scales {
        if {[sta::find_scene $corner] eq "NULL"} continue
        incr corners
        foreach {layer resistance capacitance} {
            Metal1 8.54576E-03 1e-10
            Metal2 2.53519E-03 1.5015E-04
            Metal3 1.54329E-03 1.9282E-04
            Metal4 6.31424E-04 1.9987E-04
            Metal5 6.84051E-04 1.8937E-04
        } {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$scale * $capacitance}]
        }
        set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {$scale * 1.8603E-04}]
        set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {$scale * 1.7656E-04}]
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -corner $corner -via $via -resistance 2.0E-3
        }
        set_layer_rc -corner $corner -via TopVia1 -resistance 0.4E-3
        set_layer_rc -corner $corner -via TopVia2 -resistance 0.22E-3
    }
    if {$corners == 0} {
        error "set_parasitics: none of the scenes [dict keys $scales] is defined"
    }
}

# Read an SDC and return how many names in it matched nothing, because the timer only warns
# about them and goes on.
proc read_checked_sdc {file {mode {}}} {
    sta::redirect_string_begin
    set options [expr {$mode eq {} ? {} : [list -mode $mode]}]
    set failed [catch {read_sdc {*}$options $file} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        puts "sdc: $message"
        return 1
    }
    set unmatched 0
    foreach line [split $text "\n"] {
        if {[regexp {not found|matched no|no match} $line]} {
            incr unmatched
        }
    }
    return $unmatched
}

# Give each forwarded clock the delay of its own pad as early source latency, because before
# the tree it is an ideal clock that reaches its port with no delay, while the data through the
# neighbouring pads carries theirs. Take the smaller of the rise and fall delays at the slow
# corner, which leaves setup on the pessimistic side. Only the early latency is set, which
# setup takes at the capture edge, since the slow figure taken as late latency at the fast
# corner put 4 ns of false hold on every display output and 1,162 hold buffers into placement.
# After the tree every clock is propagated and the latency comes through the pad.
proc set_forwarded_latency {} {
    foreach {clock pad} {flash_sck u_pad_flash_sck disp_pclk u_pad_disp_pclk} {
        sta::redirect_string_begin
        report_dcalc -from [get_pins $pad/c2p] -to [get_pins $pad/pad] -scene slow -max -digits 3
        set text [sta::redirect_string_end]
        set delays [regexp -all -inline {Delay = ([0-9.]+)} $text]
        if {[llength $delays] < 4} {
            error "set_forwarded_latency: no delay of $pad from c2p to pad"
        }
        set latency [expr {min([lindex $delays 1], [lindex $delays 3])}]
        set_clock_latency -source -early $latency [get_clocks $clock]
        puts [format "forwarded clock %s: source latency %.3f ns through %s" $clock $latency $pad]
    }
}

# Count macros that are unplaced, rotated, off the manufacturing grid, outside the core,
# overlapping another macro or reaching into the keep-out.
proc check_macros {} {
    global core_low core_high keepout_side
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    set core [$block getCoreArea]
    set keep_low [expr {round(($core_high - $keepout_side) * $dbu)}]
    set macros {}
    set misplaced 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set problems {}
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "status [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend problems "orientation [$inst getOrient]"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend problems "off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "outside the core"
        }
        if {[$box xMax] > $keep_low && [$box yMax] > $keep_low} {
            lappend problems "in the keep-out"
        }
        foreach other $macros {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "overlaps $other_name"
            }
        }
        lappend macros [list $name $box]
        if {[llength $problems]} {
            puts "macro check: $name [join $problems {, }]"
            incr misplaced
        }
    }
    if {[llength $macros] != 12} {
        puts "macro check: found [llength $macros] macros, expected 12"
        incr misplaced
    }
    return $misplaced
}

# print timing and area figures
proc report_summary {stage when} {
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
    foreach corner {slow fast} {
        set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
        set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
        set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
        puts [format "%s: %s, %s: WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns" $stage $when $corner \
            [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    }
    puts [format "%s: %s, %d cells, %.0f um2" $stage $when $cells $area]
}

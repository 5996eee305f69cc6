# GRANULITE-TCR placement checks

# Count rows and placed cells that reach into a macro halo. Cells are only counted once
# they are legal, because global placement lets them overlap anything.
proc check_macro_halos {count_cells} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($macro_halo * $dbu)}]
    set fences {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend fences [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set shapes {}
    foreach row [$block getRows] {
        lappend shapes [list "row [$row getName]" [$row getBBox]]
    }
    if {$count_cells} {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isCore]} continue
            lappend shapes [list "cell [$inst getName]" [$inst getBBox]]
        }
    }
    set intruders 0
    foreach shape $shapes {
        lassign $shape name box
        foreach fence $fences {
            lassign $fence macro x_low y_low x_high y_high
            if {[$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax]} {
                if {$intruders < 20} {
                    puts "halo check: $name reaches into the halo of $macro"
                }
                incr intruders
            }
        }
    }
    return $intruders
}

# Stop when a supply pin has no net or a VDD or VSS grid is broken. Before legalization the
# grid check leaves out the cells, because a cell off its row touches no rail.
proc check_supplies {stage legal} {
    global flow_dir
    set open_pins [open_supply_pins]
    if {$open_pins > 0} {
        fail $stage "$open_pins supply pins have no net"
    }
    set options [expr {$legal ? {} : {-floorplanning}}]
    foreach net_name {VDD VSS} {
        if {[catch {check_power_grid -net $net_name -dont_require_terminals {*}$options \
                -error_file $flow_dir/${stage}_$net_name.rpt} message]} {
            fail $stage "$net_name grid: $message"
        }
    }
    puts "$stage: every supply pin on a net, VDD and VSS grids whole"
}

# List the output ports whose pad has its output enable held low by case analysis.
proc held_off_outputs {} {
    set ports {}
    foreach enable [get_pins -hierarchical -quiet */c2p_en] {
        if {[sta::pin_sim_logic_value $enable] ne "0"} continue
        set pad [get_full_name [get_cells -of_objects $enable]]
        lappend ports [get_full_name [get_nets -of_objects [get_pins $pad/pad]]]
    }
    return $ports
}

# List the enable pins of clock gates whose test enable is held high by case analysis.
proc held_open_gates {} {
    set pins {}
    foreach gate [get_pins -hierarchical -quiet */GATE] {
        set cell [get_full_name [get_cells -of_objects $gate]]
        set test_enable [get_pins -quiet $cell/SCE]
        if {[llength $test_enable] && [sta::pin_sim_logic_value $test_enable] eq "1"} {
            lappend pins [get_full_name $gate]
        }
    }
    return $pins
}

# Stop on any finding of check_setup, such as an unconstrained endpoint or an unclocked register.
# Three kinds of unconstrained endpoint are let through. A forwarded clock's own port is the
# reference of the interface delays, so no delay applies to it. An output whose pad enable the
# mode holds low has no path to time. The enable of a clock gate whose test enable the mode
# holds high cannot change the gated clock, and the timer gives it no clocked check.
proc check_constraints {stage} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set idle_ports [held_off_outputs]
    set open_gates [held_open_gates]
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [sta::redirect_string_end]
    set findings {}
    set heading ""
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            if {[string match "*unconstrained endpoint*" $heading] && $name in $clock_ports} {
                puts "$stage: forwarded clock port $name has no delay"
                continue
            }
            if {[string match "*unconstrained endpoint*" $heading] && $name in $idle_ports} {
                puts "$stage: output $name is off, its pad enable is held low"
                continue
            }
            if {[string match "*unconstrained endpoint*" $heading] && $name in $open_gates} {
                puts "$stage: clock gate enable $name is bypassed, its test enable is held high"
                continue
            }
            lappend findings "$heading $name"
        } else {
            set heading [string trim $line]
            if {![regexp {^Warning: There (is|are) \d+ } $heading]} {
                lappend findings $heading
            }
        }
    }
    if {[llength $findings]} {
        puts [join [lrange $findings 0 49] "\n"]
        fail $stage "check_setup found [llength $findings] problems in the constraints"
    }
    puts "$stage: check_setup clean"
}

# Stop the stage unless every cell is legal and no cell reaches into a macro halo.
proc check_legal {stage report_file} {
    if {[catch {check_placement -verbose -report_file_name $report_file} message]} {
        fail $stage "check_placement: $message"
    }
    set intruders [check_macro_halos 1]
    if {$intruders > 0} {
        fail $stage "$intruders cells reach into a macro halo"
    }
}

# Signal nets with two or more cell pins and no routed wire. Nets of a chip port are left out,
# since each joins its pad by abutment and has no wire of its own.
proc unwired_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Route again, up to twice, while nets are left without wires, and stop the stage if any is
# still left. In eco-28's slow round, 23 nets whose pins had not changed had their wires before
# detailed routing and none after it, with no router violation reported, and sign-off's
# parasitics check found them unrouted; a second detailed route on that database routed all 23
# with no violation.
proc route_unwired {stage block drc_file} {
    set unwired [unwired_nets $block]
    set round 0
    while {[llength $unwired] > 0 && $round < 2} {
        incr round
        puts "$stage: [llength $unwired] nets without wires after detailed routing ([lrange $unwired 0 4] ...), routing again"
        set start [clock seconds]
        detailed_route -output_drc $drc_file -save_guide_updates -droute_end_iter 20 -verbose 1
        puts "$stage: detailed routing again took [expr {[clock seconds] - $start}] s"
        set unwired [unwired_nets $block]
    }
    if {[llength $unwired] > 0} {
        fail $stage "[llength $unwired] nets have no wires after detailed routing: [lrange $unwired 0 9]"
    }
    puts "$stage: every signal net with two or more cell pins has wires"
}

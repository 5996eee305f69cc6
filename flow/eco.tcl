# GRANULITE-TCR routed timing repair

source flow/common.tcl
source flow/checks.tcl
source flow/one_corner.tcl
source flow/macro_diodes.tcl
read_views
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
# ECO_ROUTE=incremental routes only the nets whose pins changed; ECO_ROUTE=full drops every
# signal wire and routes the whole design again, globally and in detail.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
if {$eco_route ni {incremental full}} {
    fail eco "ECO_ROUTE is $eco_route, not incremental or full"
}
# ECO_REPAIR=sizing (the default) resizes cells and swaps pins only, so that no net is split
# and no new net is routed for setup; ECO_REPAIR=full also buffers. In run eco-27 on route-25
# the buffers of repair_design split a 0.287 pF net at the east column's northwest corner, and
# the incremental route took one half of it to 0.986 pF (slow WNS -3.734 to -19.506 ns).
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "sizing"}]
if {$eco_repair ni {full sizing}} {
    fail eco "ECO_REPAIR is $eco_repair, not full or sizing"
}
# ECO_CORNER=slow repairs setup and hold at the slow corner, ECO_CORNER=fast hold at the fast
# one. Each round loads its corner alone, with modes func and shift as two scenes of it: with
# both corners of mode func in one session, a divided or forwarded clock took the other
# corner's latency (func slow WNS -4.189 ns against -1.324 ns with one corner, on route-27's
# final database), while two modes at one corner read as each mode alone.
set eco_corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "slow"}]
if {$eco_corner ni {slow fast}} {
    fail eco "ECO_CORNER is $eco_corner, not slow or fast"
}
set capacitance_scale [dict get {slow 1.12 fast 0.88} $eco_corner]
# ECO_MODES names the modes timed as scenes of the round, func and shift unless set.
# Release 1.4's sign-off failed hold only in mode mbist, from the line buffer's BIST address
# registers into its port B (-0.332 ns slow, -0.188 ns fast), which no round had timed. A fast
# round with all three modes (eco-40) took that hold to +0.004 ns before its diode route stopped
# on congested guides (DRT-0352), so the stage does not set ECO_MODES yet.
set eco_modes [expr {[info exists ::env(ECO_MODES)] ? $::env(ECO_MODES) : "func shift"}]
foreach mode $eco_modes {
    if {$mode ni {func shift mbist}} {
        fail eco "ECO_MODES names $mode, not func, shift or mbist"
    }
}
read_db $flow_dir/$eco_from.odb
foreach lib [corner_libs $eco_corner] {
    read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name new cells and nets apart from those of earlier rounds on this database: eco-34, rounds
# on eco-32's final database with the same round names, stopped on a tie cell's name.
set instance_names [lmap inst [$block getInsts] {$inst getName}]
set prefix $eco_to
set run 1
while {[lsearch -regexp $instance_names "^${prefix}_(tie|hold|clock|drive|fanout)_\\d"] >= 0} {
    incr run
    set prefix ${eco_to}_$run
}

# place of a pin in microns, or of its cell where the pin has no shape
proc pin_point {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# read the routed wires' parasitics, scaled for the corner by the extraction stage
set spef_file $flow_dir/$eco_from[expr {$eco_corner eq "fast" ? "_fast" : ""}].spef
read_spef -name $eco_corner $spef_file

# read each mode's constraints on the routed tree; the clocks are propagated in each mode
# right after its constraints are read, since set_propagated_clock acts on the mode in force
set scenes {}
set scales {}
foreach mode $eco_modes {
    set sdc_file constraints/$mode.sdc
    set unmatched [read_checked_sdc $sdc_file $mode]
    if {$unmatched > 0} {
        fail eco "$sdc_file names $unmatched objects that do not exist"
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
foreach mode $eco_modes {
    define_scene ${mode}_$eco_corner -mode $mode -liberty [corner_libs $eco_corner] -spef $eco_corner
    lappend scenes ${mode}_$eco_corner
    lappend scales ${mode}_$eco_corner $capacitance_scale
}
set_parasitics $scales

# Apply each mode's port loads again, in its own scene. Read into a named mode, set_load
# reaches no scene (OpenROAD 26Q2): on release 1.1's second-round database the display pads
# drove no board load here, and output hold at disp_rgb[15] read 0.181 ns at the fast corner
# where a session of mode func alone reads -0.017 ns.
foreach mode $eco_modes {
    set scene ${mode}_$eco_corner
    set channel [open constraints/$mode.sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    sta::set_cmd_scene $scene
    set loaded 0
    foreach line $lines {
        if {![regexp {^\s*set_load\s} $line]} continue
        if {[string index [string trimright $line] end] eq "\\"} {
            fail eco "constraints/$mode.sdc continues a set_load over lines, which this step cannot read"
        }
        uplevel #0 $line
        incr loaded
    }
    set unloaded 0
    foreach port [all_outputs] {
        if {[sta::port_ext_pin_cap $port max] <= 0.0} {
            incr unloaded
        }
    }
    puts "eco: $scene: $loaded set_load lines applied, $unloaded outputs without a load"
    if {$loaded > 0 && $unloaded > 0} {
        fail eco "$scene has $unloaded outputs without the board load that constraints/$mode.sdc gives"
    }
}
sta::set_cmd_scene [lindex $scenes 0]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

foreach scene $scenes {
    report_corner eco "routed, before repair" $scene
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/${eco_to}_electrical_before.rpt

# Record every net's pins with their cell, master and place, so that after the repair only
# the nets whose pins changed lose their wires.
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins "port [$bterm getName]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Drop the wires of every net whose pins differ between two signatures, so that the next route
# routes it again; return how many nets changed.
proc drop_changed_wires {block before after} {
    set changed 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    return $changed
}

# Give the nets over the antenna ratio diodes. repair_antennas legalizes its own diodes and stops
# with DPL-0036 where it finds no free site near a gate, as in run diode-41's fifth round for a
# diode at a gate 249 um from the nearest free site; its diodes then go to the caller's
# legalization, which has wider fallbacks. A repair that stops so leaves every other cell FIRM
# (on eco_4 of run diode-41: 87,504 FIRM, 356 of them FIRM before, and 2 diodes PLACED), and
# no legalization moves a FIRM cell, so every cell that it made FIRM is set back to placed.
# Returns 0 where repair_antennas stopped.
proc repair_antennas_placed {} {
    set block [ord::get_db_block]
    set firm {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            dict set firm [$inst getName] 1
        }
    }
    if {[catch {repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30} message]} {
        set restored 0
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "FIRM" && ![dict exists $firm [$inst getName]]} {
                $inst setPlacementStatus PLACED
                incr restored
            }
        }
        puts "eco: repair_antennas stopped ($message), $restored cells set back to placed, its diodes go to the round's legalization"
        return 0
    }
    return 1
}

# Put every placed core cell that lies off the site grid on the nearest site of the nearest
# row, in that row's orientation, so that the legalization that follows starts from the grid.
# The repair's new cells come at their pins' places. In run diode-41's fifth round a
# legalization that had failed twice, then passed with 2,000 by 400 um of reach, left five of
# them where insert_buffer had put them, off the grid (DPL-0006, then DPL-0033).
proc snap_to_sites {block} {
    set rows {}
    set grid {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x0 y0
        set box [$row getBBox]
        set row_data [list $x0 $y0 [$box xMax] [$row getSpacing] [$row getOrient]]
        lappend rows $row_data
        dict lappend grid $y0 $row_data
    }
    set snapped 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]} continue
        lassign [$inst getLocation] x y
        set on_grid 0
        if {[dict exists $grid $y]} {
            foreach row_data [dict get $grid $y] {
                lassign $row_data x0 y0 x1 spacing
                if {$x >= $x0 && $x < $x1 && ($x - $x0) % $spacing == 0} {
                    set on_grid 1
                    break
                }
            }
        }
        if {$on_grid} continue
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach row_data $rows {
            lassign $row_data x0 y0 x1 spacing orient
            set last [expr {$x1 - $width}]
            if {$last < $x0} continue
            set column [expr {round(double(min(max($x, $x0), $last) - $x0) / $spacing)}]
            set column [expr {min($column, ($last - $x0) / $spacing)}]
            set new_x [expr {$x0 + $column * $spacing}]
            set distance [expr {abs($new_x - $x) + abs($y0 - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $new_x $y0 $orient]
            }
        }
        if {$best eq {}} continue
        lassign $best distance new_x new_y orient
        $inst setOrient $orient
        $inst setLocation $new_x $new_y
        incr snapped
    }
    return $snapped
}

# A place that macro_diodes serves counts as served too where its net holds a macro diode
# beyond the reach of every place of the net: a legalization among the locked cells of a round
# took that diode out of reach, in the full rows of the bank channels and of the line buffer
# strip, and a new one would land as far again. In run diode-41 every round added 105 to 144
# diodes, mostly again for about 130 such places, until the fifth round's diodes found no free
# site within 240 by 378 um (DPL-0036). Each such diode stands for one place of its net.
# Returns the places that are left to macro_diodes.
proc places_without_strays {block targets} {
    global macro_diode_reach sink_diode_reach macro_diode_cell
    set dbu [$block getDbUnitsPerMicron]
    set by_net {}
    foreach target $targets {
        dict lappend by_net [[lindex $target 0] getName] $target
    }
    set kept {}
    set left 0
    dict for {name places} $by_net {
        set net [lindex $places 0 0]
        set reaches {}
        foreach place $places {
            lappend reaches [expr {round(([lindex $place 2] eq "macro pin" ? $macro_diode_reach : $sink_diode_reach) * $dbu)}]
        }
        set strays 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne $macro_diode_cell || ![string match *_mdiode_* [$inst getName]]} continue
            set box [$inst getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            set near 0
            foreach place $places reach $reaches {
                if {[has_diode_within [list $point] [lindex $place 1] $reach]} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                incr strays
            }
        }
        set points [net_diode_points $net]
        foreach place $places reach $reaches {
            if {$strays > 0 && ![has_diode_within $points [lindex $place 1] $reach]} {
                incr strays -1
                incr left
                continue
            }
            lappend kept $place
        }
    }
    puts "eco: $left places keep the macro diode that an earlier legalization took out of reach"
    return $kept
}

# macro_diodes (flow/macro_diodes.tcl) over the places that places_without_strays leaves
proc macro_diodes_without_strays {stage} {
    rename macro_diode_targets every_macro_diode_target
    proc macro_diode_targets {block with_clocks} {
        return [places_without_strays $block [every_macro_diode_target $block $with_clocks]]
    }
    set failed [catch {macro_diodes $stage 1} result]
    rename macro_diode_targets ""
    rename every_macro_diode_target macro_diode_targets
    if {$failed} {
        error $result
    }
    return $result
}

# The repair must not move cells that keep their size, so those are locked around the
# legalization and set back to placed after it.
remove_fillers
set before [net_signatures $block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair slew, capacitance and setup on the extracted wires
# The layer adjustments are those of the global route stage, since the incremental router
# routes every net again at its start.
set_route_adjustments
if {$eco_route eq "incremental"} {
    global_route -start_incremental
}
if {$eco_corner eq "slow"} {
    # Clock slew: route-27's sign-off read up to 314 ps at 31 clock pins at the typical corner
    # (at most 150 ps), all on leaf nets of eight-strength tree buffers with four to seven
    # sinks. On its final database sixteen-strength drivers took the worst to 277 ps and the
    # pins over to 26, so the leaves are limited by their wires as well; the drivers are sized
    # up here, before setup and hold are repaired on the new clock arrivals. 0.2 ns at the slow
    # corner stands for the typical corner's limit.
    set upsized 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_buf_8" || ![string match clkbuf_* [$inst getName]]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net] != 1} {
            fail eco "clock net [$net getName] of [$inst getName] not found by the timer"
        }
        set worst 0.0
        foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst > 0.2} {
            replace_cell [get_cells [$inst getName]] sg13g2_buf_16
            incr upsized
        }
    }
    puts "eco: $upsized clock tree buffers sized up for the slew at their sinks"

    # Slew and capacitance over the limits: eco-28's routed database had 52 pins over at the
    # slow corner outside the pads, on nets of one-strength buffers and inverters (scan enable
    # branches of up to 14 loads), of tie cells that each hold eight macro pins, and of macro
    # outputs. Buffers and inverters are sized up four times, and each load of a tie cell gets
    # a tie cell of its own beside it. Macro outputs over their 64 fF (13 in eco-28's sign-off,
    # up to 80 fF) get a buffer beside the pin at the end of the round. The pads' pins are
    # judged against the board's load and left.
    set macro_cells {}
    set macro_pins {}
    foreach cell [get_cells *] {
        if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
        lappend macro_cells $cell
        foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
            dict set macro_pins [get_full_name $pin] $pin
        }
    }
    set macro_outputs {}
    set by_name {}
    foreach inst [$block getInsts] {
        dict set by_name [string map {"\\/" / "\\\[" \[ "\\\]" \]} [$inst getName]] $inst
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} continue
        if {[string match u_pad_* $name]} continue
        if {[dict exists $macro_pins $name]} {
            dict set macro_outputs $name [dict get $macro_pins $name]
            continue
        }
        set cut [string last / $name]
        set instance_name [string range $name 0 [expr {$cut - 1}]]
        if {![dict exists $by_name $instance_name]} {
            fail eco "the pin $name of the slew and capacitance report is not in the database"
        }
        set iterm [[dict get $by_name $instance_name] findITerm [string range $name [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail eco "the pin $name of the slew and capacitance report has no net"
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                dict set drivers [[$driver getInst] getName] $driver
            }
        }
    }

    # Repair macro inputs near their limit as well
    # Sign-off holds the macros' inputs to 0.476 ns at the typical corner and 0.38 ns at the fast
    # one, against 0.595 ns here, and eco-32 read eight inputs over at those corners that passed
    # here (their typical and fast slews were about 0.89 and 0.78 times the slow one). Inputs
    # over 0.45 ns here are repaired like those over their limit.
    foreach cell $macro_cells {
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= 0.45} continue
            foreach driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                set driver [sta::sta_to_db_pin $driver_pin]
                if {$driver ne "NULL"} {
                    dict set drivers [[$driver getInst] getName] $driver
                }
            }
        }
    }

    # Size buffers and inverters, give tie loads their own tie cells, and leave other cells'
    # outputs to a buffer at the end of the round (in release run rel-1.1's first round, a
    # one-strength AO221, a delay cell and two registers).
    set late_drivers {}
    set db [ord::get_db]
    set sized 0
    set ties 0
    set removed_ties 0
    set left 0
    dict for {name driver} $drivers {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind strength]} {
            set target sg13g2_${kind}_[expr {min(16, 4 * $strength)}]
            $inst swapMaster [$db findMaster $target]
            incr sized
        } elseif {$master in {sg13g2_tiehi sg13g2_tielo}} {
            set net [$driver getNet]
            set output [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            # Every load gets a tie cell of its own beside it, the first too, and the old tie
            # cell goes: eco-28's third round left the first loads on their old tie cells,
            # whose rerouted wires from the middle of the old loads kept two macro pins over
            # the slew limit (bank 1's A_BIST_BM[4] at 1.18 ns against 0.60).
            foreach load $loads {
                incr ties
                set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_$ties]
                set tie_net [odb::dbNet_create $block ${prefix}_tie_net_$ties]
                lassign [$load getAvgXY] found x y
                if {!$found} {
                    set box [[$load getInst] getBBox]
                    set x [$box xMin]
                    set y [$box yMin]
                }
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                $load disconnect
                $load connect $tie_net
                [$tie findITerm $output] connect $tie_net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed_ties
        } elseif {[string match sg13g2_* $master]} {
            set mterm [[$driver getMTerm] getName]
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
                if {[get_property $pin lib_pin_name] eq $mterm} {
                    dict set late_drivers [get_full_name $pin] $pin
                }
            }
        } else {
            puts "eco: $name ($master) drives a net over its slew or capacitance limit and is left"
            incr left
        }
    }
    puts "eco: slew and capacitance: $sized drivers sized up, $ties tie cells added for $removed_ties removed, [dict size $late_drivers] drivers and [dict size $macro_outputs] macro outputs to buffer, $left drivers left"

    set start [clock seconds]
    if {$eco_repair eq "full"} {
        repair_design
        puts "eco: repair_design took [expr {[clock seconds] - $start}] s"
        set start [clock seconds]
        repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes $setup_repair_passes
    } else {
        repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes $setup_repair_passes \
            -sequence "sizeup,swap"
    }
    puts "eco: repair_timing took [expr {[clock seconds] - $start}] s"
}

# Repair hold in both modes at this corner. In route-18 bank 4's input registers missed hold by
# up to 0.68 ns at the slow corner on global-route parasitics, and route-27's sign-off read
# -0.410 ns in mode shift at the slow corner, where the flash master's clock reached its
# registers earlier on the routed tree than the tree stage had estimated.
# Setup is guarded by 0.3 ns at the slow corner and by 3.0 ns at the fast one, since a path of
# about 6 ns at the fast corner is about 9.7 ns, the period, at the slow one. The fast round
# leaves the resizer's hold repair out: in eco-32 it put a 0.68 ns delay cell on a driver that
# the line decoder's window loop shares (slow setup -0.31 to -0.44 ns), with a setup margin of
# 0.1 ns and again with 3.0 ns, so there the delay cells below alone repair hold, each on one
# endpoint whose own setup slack is checked.
set setup_guard [dict get {slow 0.3 fast 3.0} $eco_corner]
if {$eco_corner eq "slow"} {
    set start [clock seconds]
    repair_timing -hold -hold_margin 0.05 -setup_margin $setup_guard
    puts "eco: hold repair took [expr {[clock seconds] - $start}] s"
}

# Give each endpoint still under 0.02 ns a delay cell at its own pin, up to three rounds, where
# its setup slack in every scene of the session is over the guard. The resizer's repair leaves
# endpoints that it gives up on (RSZ-0064: on route-27's final database at the fast corner it
# left 268, scan links into bank 2's input registers among them).
set patched 0
set guarded {}
for {set round 1} {$round <= 3} {incr round} {
    # Collect the endpoints before any slack query, which can free the path ends: eco-34's fast
    # round crashed in Path::vertex when the two were mixed.
    set failing {}
    foreach scene $scenes {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max 0.02 \
                -group_path_count 100000 -endpoint_path_count 1] {
            set pin [$path_end pin]
            dict set failing [get_full_name $pin] $pin
        }
    }
    set pins {}
    dict for {name pin} $failing {
        if {[dict exists $guarded $name]} continue
        if {[get_property $pin slack_max] < $setup_guard} {
            dict set guarded $name 1
            continue
        }
        dict set pins $name $pin
    }
    if {[dict size $pins] == 0} break
    dict for {name pin} $pins {
        # Delay an output port at its pad's core-side input
        if {[$pin is_top_level_port]} {
            set pad_inputs {}
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                foreach pad_iterm [[$bterm getNet] getITerms] {
                    set pad [$pad_iterm getInst]
                    if {[[$pad getMaster] isPad] && [$pad findITerm c2p] ne "NULL"} {
                        lappend pad_inputs [get_pins [$pad getName]/c2p]
                    }
                }
            }
            if {[llength $pad_inputs] != 1} {
                puts "eco: $name has [llength $pad_inputs] pad inputs named c2p, left"
                continue
            }
            set pin [lindex $pad_inputs 0]
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            puts "eco: $name is not a cell pin, left"
            continue
        }
        incr patched
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] -location [pin_point $iterm] \
            -buffer_name ${prefix}_hold_$patched -net_name ${prefix}_hold_net_$patched
    }
    puts "eco: hold round $round gave [dict size $pins] endpoints a delay cell"
}
puts "eco: $patched delay cells in all, [dict size $guarded] endpoints under 0.02 ns left for their setup slack"

# In the slow round, buffer far clock sinks, weak drivers, loaded macro outputs and wide fanouts
# last. The timer keeps the old nets' extracted wires on the drivers and gives the new nets
# none, so a repair after these buffers would work on wrong loads; the next slow round times
# them on extracted wires.
if {$eco_corner eq "slow"} {
    # Buffer the register clock pins still over the slew. On eco-28's final database the worst
    # (up to 0.359 ns here, 0.304 ns at the typical corner in sign-off) hang straight on the
    # tree's upper branches, 670 to 1,320 um across: tile-store capture registers at the bank
    # pins and the display port registers at the pads. Each gets a buffer beside it. Over
    # 0.17 ns here, since the typical corner reads about 0.81 of this one: release 1.2's
    # capture_data[494] register read 0.192 ns here, under the 0.2 ns used before, and 154.59 ps
    # at the typical corner in sign-off, over its 150 ps.
    set far {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > 0.17} {
            dict set far [get_full_name $pin] $pin
        }
    }
    set clock_buffers 0
    dict for {name pin} $far {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            fail eco "clock pin $name is not in the database"
        }
        incr clock_buffers
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [pin_point $iterm] \
            -buffer_name ${prefix}_clock_$clock_buffers -net_name ${prefix}_clock_net_$clock_buffers
        [$iterm getNet] setSigType CLOCK
    }
    puts "eco: $clock_buffers register clock pins over 0.17 ns of slew given a buffer"

    # Find weak drivers on failing paths
    # eco-28's worst setup path ran through a one-strength four-input NAND, which has no
    # larger size, driving 96 fF of route at 1.73 ns of slew (1.49 ns of delay); its final
    # database had about fifteen such drivers over 0.8 ns on failing paths, left so by the
    # sizing of two ECO rounds. Each gets a buffer beside it that takes over its net.
    # Release 1.2's five failing endpoints each had one such stage between 0.48 and 1.49 ns
    # of slew (an AO221 and NOR4 and NAND4 cells on 20 to 70 fF), which both slow rounds left:
    # a path within 0.1 ns of failing becomes a failing one after the reroute, and the worst
    # path into an endpoint after sizing was not always the one through the weak stage. Paths
    # within 0.1 ns, three to an endpoint, are read, and stages over 0.45 ns are buffered
    # unless the driver is already a buffer or inverter of strength 8 or more.
    set weak {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0.1 -group_path_count 1000 \
            -endpoint_path_count 3] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew < 0.45} continue
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {![string match sg13g2_* $master] || [regexp {^sg13g2_(buf|inv)_(8|16)$} $master]} continue
            dict set weak [get_full_name $pin] $pin
        }
    }

    # Buffer weak drivers, the other drivers of slew and capacitance misses and loaded macro outputs
    set drive_buffers 0
    foreach name [dict keys $weak] {
        dict unset late_drivers $name
    }
    foreach {pins cell} [list $weak sg13g2_buf_8 $late_drivers sg13g2_buf_8 $macro_outputs sg13g2_buf_4] {
        dict for {name pin} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                fail eco "driver pin $name is not in the database"
            }
            incr drive_buffers
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -location [pin_point $iterm] \
                -buffer_name ${prefix}_drive_$drive_buffers -net_name ${prefix}_drive_net_$drive_buffers
        }
    }
    puts "eco: $drive_buffers buffers for [dict size $weak] drivers over 0.45 ns of slew on paths within 0.1 ns of failing, [dict size $late_drivers] other drivers over the slew or capacitance limit and [dict size $macro_outputs] macro outputs over their capacitance"

    # Split fanout over the limit
    # eco-28's sign-off read a fanout of 10 against the Liberty's 8 at 12 buffers of the scan
    # enable, which mode shift times and mode func holds constant. Sign-off leaves antenna
    # diodes out of the count, which the timer here counts, so the loads are counted on the
    # database. The farther half of each driver's loads moves to a new buffer at their middle.
    set fanout_limit 8
    set fanout_buffers 0
    set buffer_master [$db findMaster sg13g2_buf_4]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $fanout_limit || $driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        if {![string match sg13g2_* $driver_master]} continue
        set origin [$driver_inst getLocation]
        set sorted {}
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs([$box xMin] - [lindex $origin 0]) + abs([$box yMin] - [lindex $origin 1])}]
            lappend sorted [list $distance $iterm [$box xMin] [$box yMin]]
        }
        set far [lrange [lsort -integer -index 0 $sorted] [expr {[llength $sorted] / 2}] end]
        incr fanout_buffers
        set master [expr {[regexp {^sg13g2_buf_} $driver_master] ? [$driver_inst getMaster] : $buffer_master}]
        set buffer [odb::dbInst_create $block $master ${prefix}_fanout_$fanout_buffers]
        set buffer_net [odb::dbNet_create $block ${prefix}_fanout_net_$fanout_buffers]
        $buffer_net setSigType [$net getSigType]
        set x 0
        set y 0
        foreach load $far {
            lassign $load distance iterm load_x load_y
            $iterm disconnect
            $iterm connect $buffer_net
            incr x $load_x
            incr y $load_y
        }
        $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
        $buffer setPlacementStatus PLACED
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $buffer_net
            }
        }
        puts "eco: [$net getName] of $driver_master had [llength $loads] loads, [llength $far] moved to a buffer"
    }
    puts "eco: $fanout_buffers drivers over the fanout limit split"
}

foreach scene $scenes {
    report_corner eco "after repair, before legalization" $scene
}

# Give the nets that routing left over the antenna ratio diodes too, so that the round's own
# routing takes them again. Detailed routing leaves them all to this stage (route-27's first
# route left 342 nets over the ratio), and every round repairs them, since each round's
# routing can leave new ones (eco-28's last round left one at a ratio of 210). The diodes are
# legalized with the repair's cells below.
set antenna_before [check_antennas -report_file $flow_dir/${eco_to}_antenna_before.rpt]
puts "eco: $antenna_before nets over the antenna ratio before the round"
if {$antenna_before > 0} {
    repair_antennas_placed
}
# Diodes beside the macro pins and driven cells of the nets that this round's buffers made
# (flow/macro_diodes.tcl).
macro_diodes_without_strays $eco_to
puts "eco: [snap_to_sites $block] new cells put on the site grid"

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Where a new cell finds no room among the locked ones, legalize again with every cell free,
# and with a wider reach if that fails too (route-18's bank channels). The nets of the cells
# that then move are routed again too.
set failed [catch {detailed_placement} message]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {$failed} {
    puts "eco: legalization around locked cells failed ($message), legalizing all cells"
    if {[catch {detailed_placement} message]} {
        puts "eco: legalization failed again ($message), trying with 2,000 by 400 um"
        detailed_placement -max_displacement {2000 400}
    }
}
if {[catch {check_placement -verbose -report_file_name $flow_dir/${eco_to}_check.rpt} message]} {
    fail eco "check_placement: $message"
}
set intruders [check_macro_halos 1]
if {$intruders > 0} {
    fail eco "$intruders cells reach into a macro halo"
}
report_macro_diodes $eco_to 1
global_connect

if {$eco_route eq "full"} {
    set dropped 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    puts "eco: dropped the wires of $dropped nets to route the whole design again"
    set start [clock seconds]
    global_route -congestion_iterations 10 -congestion_report_file $flow_dir/${eco_to}_congestion.rpt \
        -allow_congestion -verbose
    puts "eco: global_route took [expr {[clock seconds] - $start}] s"
} else {
    # drop the wires of every net whose pins changed
    set after [net_signatures $block]
    set rerouted [drop_changed_wires $block $before $after]
    puts "eco: [dict size $after] nets, $rerouted with new pins to route again"

    # Drop any wire left with a diagonal step as well, since the router stops on them (DRT-1010).
    proc diagonal_wire {wire} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous {}
        set points {}
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} break
            if {$opcode == $odb::dbWireDecoder_PATH} {
                set previous {}
            } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set junction [$decoder getJunctionValue]
                set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : {}}]
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [$decoder getPoint] 0 1]
                dict set points [$decoder getJunctionId] $point
                if {[llength $previous] && [lindex $point 0] != [lindex $previous 0]
                        && [lindex $point 1] != [lindex $previous 1]} {
                    return 1
                }
                set previous $point
            }
        }
        return 0
    }
    set diagonal 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && [diagonal_wire $wire]} {
            puts "eco: [$net getName] has a diagonal wire step, routing it again"
            odb::dbWire_destroy $wire
            incr diagonal
        }
    }
    puts "eco: $diagonal more nets with diagonal wire steps"

    # route the changed nets
    global_route -end_incremental -congestion_report_file $flow_dir/${eco_to}_congestion.rpt -allow_congestion
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $flow_dir/${eco_to}_placed.odb

# route in detail, and again while nets are left without wires (flow/checks.tcl)
proc route_in_detail {what} {
    global flow_dir eco_to block
    set start [clock seconds]
    detailed_route -output_drc $flow_dir/${eco_to}_drc.rpt -save_guide_updates -droute_end_iter 20 -verbose 1
    puts "eco: $what took [expr {[clock seconds] - $start}] s"
    route_unwired eco $block $flow_dir/${eco_to}_drc.rpt
    puts "eco: [count_violations $flow_dir/${eco_to}_drc.rpt] router violations left"
}
route_in_detail "detailed_route"

set antenna_nets [check_antennas -report_file $flow_dir/${eco_to}_antenna.rpt]
puts "eco: $antenna_nets nets over the antenna ratio"

# Give the fast round, the stage's last, up to three more diode rounds after its route while
# nets are over the antenna ratio: eco-32's last round left one at a ratio of 358, which its
# own route had made, and the diodes before the route cannot see such nets. Release 1.2's
# single round took 10 nets to 1 (ratio 560 on a scan enable branch).
# The diodes are routed as the round's own cells are: an incremental global route that allows
# congestion, after the wires of the nets with new pins are dropped, then detailed routing.
# Left to repair_antennas' own route, the guides it gave made detailed routing stop with
# DRT-0352 (congested guides) in eco-40 and in run diode-41's third round.
for {set round 1} {$eco_corner eq "fast" && $antenna_nets > 0 && $round <= 3} {incr round} {
    remove_fillers
    set before [net_signatures $block]
    global_route -start_incremental -allow_congestion
    if {![repair_antennas_placed]} {
        puts "eco: [snap_to_sites $block] new cells put on the site grid"
        if {[catch {detailed_placement} message]} {
            detailed_placement -max_displacement {2000 400}
        }
        if {[catch {check_placement -verbose -report_file_name $flow_dir/${eco_to}_check.rpt} message]} {
            fail eco "check_placement after antenna round $round: $message"
        }
    }
    set rerouted [drop_changed_wires $block $before [net_signatures $block]]
    puts "eco: antenna round $round, $rerouted nets with new pins to route again"
    global_route -end_incremental -congestion_report_file $flow_dir/${eco_to}_antenna_congestion.rpt -allow_congestion
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    route_in_detail "antenna route $round"
    set antenna_nets [check_antennas -report_file $flow_dir/${eco_to}_antenna.rpt]
    puts "eco: $antenna_nets nets over the antenna ratio after antenna route $round"
}

check_supplies eco 1
write_db $flow_dir/$eco_to.odb
puts "eco: wrote $flow_dir/$eco_to.odb"

# GRANULITE-TCR routed timing repair

source flow/common.tcl
source flow/checks.tcl
source flow/one_corner.tcl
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
read_db $flow_dir/$eco_from.odb
foreach lib [corner_libs $eco_corner] {
    read_liberty $lib
}
set block [ord::get_db_block]

# read the routed wires' parasitics, scaled for the corner by the extraction stage
set spef_file $flow_dir/$eco_from[expr {$eco_corner eq "fast" ? "_fast" : ""}].spef
read_spef -name $eco_corner $spef_file

# read each mode's constraints on the routed tree; the clocks are propagated in each mode
# right after its constraints are read, since set_propagated_clock acts on the mode in force
set scenes {}
set scales {}
foreach mode {func shift} {
    set sdc_file constraints/$mode.sdc
    set unmatched [read_checked_sdc $sdc_file $mode]
    if {$unmatched > 0} {
        fail eco "$sdc_file names $unmatched objects that do not exist"
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
foreach mode {func shift} {
    define_scene ${mode}_$eco_corner -mode $mode -liberty [corner_libs $eco_corner] -spef $eco_corner
    lappend scenes ${mode}_$eco_corner
    lappend scales ${mode}_$eco_corner $capacitance_scale
}
set_parasitics $scales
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
    # outputs. Buffers and inverters are sized up four times; each load of a tie cell past its
    # first gets a tie cell of its own beside it; macro outputs, which cannot be sized, are
    # counted and left. The pads' pins are judged against the board's load and left too.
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
    set db [ord::get_db]
    set sized 0
    set ties 0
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
            foreach load [lrange $loads 1 end] {
                incr ties
                set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_$ties]
                set tie_net [odb::dbNet_create $block eco_tie_net_$ties]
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
        } else {
            puts "eco: $name ($master) drives a net over its slew or capacitance limit and is left"
            incr left
        }
    }
    puts "eco: slew and capacitance: $sized drivers sized up, $ties tie cells added, $left drivers left"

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
set start [clock seconds]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
puts "eco: hold repair took [expr {[clock seconds] - $start}] s"

# The repair leaves endpoints that it gives up on (RSZ-0064: on route-27's final database at
# the fast corner it inserted 3 buffers and left 268 endpoints under the margin, scan links
# into bank 2's input registers among them). Give each endpoint still under zero a delay cell
# at its own pin, up to three rounds, where its setup slack in every scene of the session is
# over a guard: 0.3 ns at the slow corner, and 3.0 ns at the fast one, since a path of about
# 6 ns at the fast corner is about 9.7 ns, the period, at the slow one.
set setup_guard [dict get {slow 0.3 fast 3.0} $eco_corner]
set patched 0
set guarded {}
for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach scene $scenes {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max 0.0 \
                -group_path_count 100000 -endpoint_path_count 1] {
            set pin [$path_end pin]
            set name [get_full_name $pin]
            if {[dict exists $pins $name] || [dict exists $guarded $name]} continue
            if {[get_property $pin slack_max] < $setup_guard} {
                dict set guarded $name 1
                continue
            }
            dict set pins $name $pin
        }
    }
    if {[dict size $pins] == 0} break
    dict for {name pin} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            puts "eco: $name is not a cell pin, left"
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        set dbu [$block getDbUnitsPerMicron]
        incr patched
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_${eco_corner}_hold_$patched -net_name eco_${eco_corner}_hold_net_$patched
    }
    puts "eco: hold round $round gave [dict size $pins] endpoints a delay cell"
}
puts "eco: $patched delay cells in all, [dict size $guarded] endpoints under zero left for their setup slack"
foreach scene $scenes {
    report_corner eco "after repair, before legalization" $scene
}

# In the slow round, give the nets that routing left over the antenna ratio diodes too, so
# that the round's own routing takes them again: route-27 left 25 such nets after the
# antenna round of detailed routing (worst ratio 954, on Metal4). The diodes are legalized
# with the repair's cells below.
if {$eco_corner eq "slow"} {
    set antenna_before [check_antennas -report_file $flow_dir/${eco_to}_antenna_before.rpt]
    puts "eco: $antenna_before nets over the antenna ratio before the round"
    if {$antenna_before > 0} {
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
    }
}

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
    set rerouted 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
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
set start [clock seconds]
detailed_route -output_drc $flow_dir/${eco_to}_drc.rpt -save_guide_updates -droute_end_iter 20 -verbose 1
puts "eco: detailed_route took [expr {[clock seconds] - $start}] s"

# Route again while nets are left without wires (flow/checks.tcl, route_unwired).
route_unwired eco $block $flow_dir/${eco_to}_drc.rpt
puts "eco: [count_violations $flow_dir/${eco_to}_drc.rpt] router violations left"

set antenna_nets [check_antennas -report_file $flow_dir/${eco_to}_antenna.rpt]
puts "eco: $antenna_nets nets over the antenna ratio"

check_supplies eco 1
write_db $flow_dir/$eco_to.odb
puts "eco: wrote $flow_dir/$eco_to.odb"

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
# ECO_REPAIR=sizing resizes cells and swaps pins only, so that no net is split and no new
# net is routed; ECO_REPAIR=full (the default) also buffers. In run eco-27 on route-25 the
# buffers of repair_design split a 0.287 pF net at the east column's northwest corner, and
# the incremental route took one half of it to 0.986 pF (slow WNS -3.734 to -19.506 ns).
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "full"}]
if {$eco_repair ni {full sizing}} {
    fail eco "ECO_REPAIR is $eco_repair, not full or sizing"
}
read_db $flow_dir/$eco_from.odb
read_one_corner slow
set block [ord::get_db_block]

# read constraints on the routed tree
set sdc_file constraints/func.sdc
set unmatched [read_checked_sdc $sdc_file]
if {$unmatched > 0} {
    fail eco "$sdc_file names $unmatched objects that do not exist"
}
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# read the routed wires' parasitics
read_spef $flow_dir/$eco_from.spef
report_corner eco "routed, before repair" slow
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

# Repair hold at this corner too, since setup is seen here. In route-18 bank 4's input
# registers missed hold by up to 0.68 ns at this corner on global-route parasitics.
set start [clock seconds]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05
puts "eco: hold repair took [expr {[clock seconds] - $start}] s"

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
detailed_route -output_drc $flow_dir/${eco_to}_drc.rpt -save_guide_updates -droute_end_iter 10 -verbose 1
puts "eco: detailed_route took [expr {[clock seconds] - $start}] s"
puts "eco: [count_violations $flow_dir/${eco_to}_drc.rpt] router violations left"

set antenna_nets [check_antennas -report_file $flow_dir/${eco_to}_antenna.rpt]
puts "eco: $antenna_nets nets over the antenna ratio"

check_supplies eco 1
write_db $flow_dir/$eco_to.odb
puts "eco: wrote $flow_dir/$eco_to.odb"

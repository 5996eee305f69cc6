# GRANULITE-TCR antenna diodes at the macros
#
# A diode beside every signal input of each macro, and beside every cell input that a macro
# output drives. On the layout the antenna ratio counts the macros' own metal and gates, and a
# driver or a diode protects a gate only from the metal layer that first joins them. The
# macros' LEF gives part of their inner wire (ANTENNAPARTIALMETALAREA), while on the layout
# that wire takes up to 41% of the technology LEF's ratio, so check_antennas and
# repair_antennas pass macro nets that the layout fails wherever a route climbs above the pin
# before it meets its driver. A diode one row outside the halo is a short wire from the pin,
# so the router joins the two on the lower layers, whichever way the rest of the net goes; the
# strict antenna deck on the GDS (make antenna-layout) shows whether it did.
#
# Each stage that can split or make such a net calls macro_diodes again: it adds a diode
# only where none on the net lies within the reach of the pin or of the driven cell, so a
# call after the first adds diodes only to the nets that a repair has changed.

# Microns from a macro pin, and from a driven cell, within which a diode counts as beside it.
# The first row outside a macro's 10 um halo lies 10 to 14 um from its pins, but in the strip
# of rows between the line buffer and the keep-out the legalization takes the diodes of the
# buffer's pins up to about 57 um along the strip, and a smaller reach would add a diode for
# such a pin at every stage.
set macro_diode_reach 60.0
set sink_diode_reach 15.0
set macro_diode_cell sg13g2_antennanp

# centre of a pin's shapes, or of its cell where the pin has none, in database units
proc diode_target_point {iterm} {
    set box [$iterm getBBox]
    if {[$box dx] == 0 && [$box dy] == 0} {
        set box [[$iterm getInst] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the diodes on a net, as a list of their cell centres
proc net_diode_points {net} {
    global macro_diode_cell
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $macro_diode_cell} {
            set box [$inst getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

proc has_diode_within {points target reach_dbu} {
    lassign $target x y
    foreach point $points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach_dbu} {
            return 1
        }
    }
    return 0
}

# Every place that needs a diode beside it, as {net point kind name macro}: the signal inputs of each
# macro ("macro pin") and the cell inputs that a macro output drives ("driven cell").
# WITH_CLOCKS 0 leaves out the macros' clock pins, for placement, before the clock trees exist: the tree builder
# would leave a diode on the clock's root net.
proc macro_diode_targets {block with_clocks} {
    global macro_diode_cell
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                if {!$with_clocks && [string match *CLK $pin]} continue
                lappend targets [list $net [diode_target_point $iterm] "macro pin" "[$inst getName]/$pin" $inst]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    set master [$load_inst getMaster]
                    if {[$master isBlock] || [$master getName] eq $macro_diode_cell} continue
                    if {![$load isInputSignal]} continue
                    lappend targets [list $net [diode_target_point $load] "driven cell" \
                        "[$load_inst getName]/[[$load getMTerm] getName]" $inst]
                }
            }
        }
    }
    return $targets
}

# The place for a new diode: one row outside the halo, straight out from the macro edge
# nearest the pin, or on the driven cell itself; the legalization that follows moves it to the
# nearest free site.
proc macro_diode_place {block iterm_point macro_box} {
    global macro_halo
    set dbu [$block getDbUnitsPerMicron]
    set out [expr {round(($macro_halo + 1.0) * $dbu)}]
    lassign $iterm_point x y
    set edges [list \
        [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $out - round(1.44 * $dbu)}] $y] \
        [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + $out}] $y] \
        [list [expr {$y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $out - round(3.78 * $dbu)}]] \
        [list [expr {[$macro_box yMax] - $y}] $x [expr {[$macro_box yMax] + $out}]]]
    set nearest [lindex [lsort -integer -index 0 $edges] 0]
    return [lrange $nearest 1 2]
}

# Add the diodes that are missing and return how many were added. The caller legalizes them.
proc macro_diodes {stage with_clocks} {
    global macro_diode_reach sink_diode_reach macro_diode_cell
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set master [$db findMaster $macro_diode_cell]
    if {$master eq "NULL"} {
        fail $stage "no $macro_diode_cell in the libraries"
    }
    set run 1
    while {[$block findInst ${stage}_mdiode_${run}_1] ne "NULL"} {
        incr run
    }
    set added 0
    set counts {"macro pin" 0 "driven cell" 0}
    set targets [macro_diode_targets $block $with_clocks]
    foreach target $targets {
        lassign $target net point kind name macro
        dict incr counts $kind
        set reach [expr {round(($kind eq "macro pin" ? $macro_diode_reach : $sink_diode_reach) * $dbu)}]
        if {[has_diode_within [net_diode_points $net] $point $reach]} continue
        if {$kind eq "macro pin"} {
            set location [macro_diode_place $block $point [$macro getBBox]]
        } else {
            set location $point
        }
        incr added
        set diode [odb::dbInst_create $block $master ${stage}_mdiode_${run}_$added]
        $diode setLocation {*}$location
        $diode setPlacementStatus PLACED
        foreach iterm [$diode getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }
    puts "$stage: [dict get $counts {macro pin}] macro input pins and [dict get $counts {driven cell}] cell inputs driven by macros, $added diodes added beside them"
    return $added
}

# After legalization: how many places have no diode within reach, and the farthest nearest
# diode, over every place that macro_diodes serves.
proc report_macro_diodes {stage with_clocks} {
    global macro_diode_reach sink_diode_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set missing 0
    set worst 0
    set worst_name ""
    foreach target [macro_diode_targets $block $with_clocks] {
        lassign $target net point kind name
        set reach [expr {round(($kind eq "macro pin" ? $macro_diode_reach : $sink_diode_reach) * $dbu)}]
        set nearest -1
        lassign $point x y
        foreach diode [net_diode_points $net] {
            set distance [expr {abs([lindex $diode 0] - $x) + abs([lindex $diode 1] - $y)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest < 0 || $nearest > $reach} {
            if {$missing < 20} {
                puts [format "%s: %s %s has no diode within %.0f um (nearest %s)" $stage $kind $name \
                    [expr {double($reach) / $dbu}] \
                    [expr {$nearest < 0 ? "none" : [format "%.1f um" [expr {double($nearest) / $dbu}]]}]]
            }
            incr missing
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name "$kind $name"
        }
    }
    puts [format "%s: macro diodes: %d places without a diode within reach; farthest nearest diode %.1f um, at %s" \
        $stage $missing [expr {double($worst) / $dbu}] $worst_name]
    return $missing
}

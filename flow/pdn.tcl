# GRANULITE-TCR power grid

source flow/common.tcl
read_views
read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The Metal1 rails join the TopMetal1 straps by via stacks, and the ring feeds the TopMetal1 and
# TopMetal2 mesh from the west and north supply pads through the straps below. Metal5 carries no core strap, because a
# horizontal strap there cuts the via stacks of the rails it runs along.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 20.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -followpins -width 0.44
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 25.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 100.0 -offset 50.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# macro grid
# Cross the macros' upright Metal4 supply pins with Metal5 straps, because the core grid has no
# layer below TopMetal1 over a macro.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
    -cells [list $tile_bank $display_list $two_port] -halo {10 10 10 10}
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.2 -pitch 20.0 -offset 10.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# supply pad straps
# Draw the straps from the core supply pads to the core ring here, because -connect_to_pads
# joins the pad ring on the west and east sides only, and there not the vdd pads' vdd pins.
# A strap runs from the pad's supply pin across its own net's ring, on TopMetal2 or TopMetal1,
# whichever keeps its spacing, with TopVia2 arrays where it changes layer. A strap is 20 um wide
# where it fits and never narrower than the 10 um ring, which carries 150 mA on TopMetal1
# against the 34 mA that the core draws in all. A strap of that width that -connect_to_pads
# drew already is kept.
set tech [ord::get_db_tech]
set strap_layers {TopMetal1 TopMetal2}
set strap_width [expr {round(20.0 * $dbu)}]
set strap_min_width [expr {round(10.0 * $dbu)}]
set strap_step [expr {round(0.5 * $dbu)}]
set core_supply_pads {sg13g2_IOPadVdd {vdd VDD} sg13g2_IOPadVss {vss VSS}}

# Transform a master box into the die, placing the turned master on the instance's box.
proc die_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set turn [dict get {R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
        MX {1 0 0 -1} MY {-1 0 0 1} MXR90 {0 1 1 0} MYR90 {0 -1 -1 0}} [$inst getOrient]]
    lassign $turn xx xy yx yy
    set outline [[$inst getBBox] xMin]
    set bottom [[$inst getBBox] yMin]
    set shift_x [expr {min(0, $xx * $width) + min(0, $xy * $height)}]
    set shift_y [expr {min(0, $yx * $width) + min(0, $yy * $height)}]
    set xs {}
    set ys {}
    foreach {x y} [list [lindex $box 0] [lindex $box 1] [lindex $box 2] [lindex $box 3]] {
        lappend xs [expr {$xx * $x + $xy * $y - $shift_x + $outline}]
        lappend ys [expr {$yx * $x + $yy * $y - $shift_y + $bottom}]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# pin shapes of an instance pin, or the obstructions of an instance, on one layer
proc pin_boxes {iterm layer_name} {
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend boxes [die_box [$iterm getInst] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    return $boxes
}
proc obstruction_boxes {inst layer_name} {
    set boxes {}
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
        lappend boxes [die_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    return $boxes
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {max($ax0, $bx0) >= min($ax1, $bx1) || max($ay0, $by0) >= min($ay1, $by1)} {
        return {}
    }
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Give the spacing still missing between two shapes, by the layer's width and run-length table.
proc spacing_short {layer a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
    set run [expr {$dx > 0 ? min($ay1, $by1) - max($ay0, $by0) : min($ax1, $bx1) - max($ax0, $bx0)}]
    set needed [$layer getSpacing]
    if {[$layer hasV55SpacingRules]} {
        set needed [$layer findV55Spacing $width [expr {max(0, $run)}]]
    }
    set distance [expr {hypot($dx, $dy)}]
    return [expr {$distance >= $needed ? 0 : $needed - $distance}]
}

# Collect the supply wires and the pad ring cells' shapes on the top layers near a pad. Each
# entry gives the layer, the box, its owner and whether it is on the pad's own net.
proc nearby_shapes {net pad box} {
    global block strap_layers
    lassign $box x0 y0 x1 y1
    set reach 100000
    set window [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    set shapes {}
    foreach other [$block getNets] {
        if {![$other isSpecial]} continue
        foreach swire [$other getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ni $strap_layers} continue
                if {$other eq $net && [$wire getWireShapeType] eq "RING"} continue
                set shape [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                if {[overlap $shape $window] ne {}} {
                    lappend shapes [list [[$wire getTechLayer] getName] $shape [$other getName] [expr {$other eq $net}]]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] || [$master isBlock]} continue
        set bounds [$inst getBBox]
        if {[overlap [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $window] eq {}} continue
        foreach layer_name $strap_layers {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq $net} continue
                foreach shape [pin_boxes $iterm $layer_name] {
                    lappend shapes [list $layer_name $shape "[$inst getName]/[[$iterm getMTerm] getName]" 0]
                }
            }
            # The strap lies on its own pin inside its pad, where the pad's obstruction covers it too.
            if {$inst eq $pad} continue
            foreach shape [obstruction_boxes $inst $layer_name] {
                lappend shapes [list $layer_name $shape "[$inst getName] obstruction" 0]
            }
        }
    }
    return $shapes
}

proc ring_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ne "RING"} continue
            lappend boxes [list [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
        }
    }
    return $boxes
}

# core-facing side of a pad
proc pad_side {inst} {
    global block
    set die [$block getDieArea]
    set box [$inst getBBox]
    set gaps [list [list west [expr {[$box xMin] - [$die xMin]}]] [list east [expr {[$die xMax] - [$box xMax]}]] \
        [list south [expr {[$box yMin] - [$die yMin]}]] [list north [expr {[$die yMax] - [$box yMax]}]]]
    return [lindex [lsort -integer -index 1 $gaps] 0 0]
}

# Place the via array that fills an overlap of TopMetal1 and TopMetal2.
proc add_top_vias {swire area} {
    global block tech
    set cut_layer [$tech findLayer TopVia2]
    set cut [$cut_layer getWidth]
    set pitch [expr {$cut + [$cut_layer getSpacing]}]
    set enclosure 500
    lassign $area x0 y0 x1 y1
    set columns [expr {($x1 - $x0 - 2 * $enclosure - $cut) / $pitch + 1}]
    set rows [expr {($y1 - $y0 - 2 * $enclosure - $cut) / $pitch + 1}]
    if {$columns < 1 || $rows < 1} {
        return 0
    }
    set name "pad_strap_via_${rows}x${columns}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        set params [odb::dbViaParams]
        $params setBottomLayer [$tech findLayer TopMetal1]
        $params setCutLayer $cut_layer
        $params setTopLayer [$tech findLayer TopMetal2]
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing [$cut_layer getSpacing]
        $params setYCutSpacing [$cut_layer getSpacing]
        foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
            $params $setter $enclosure
        }
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        $via setViaParams $params
    }
    # Keep the array's centre on the manufacturing grid, which the cut pitch of 1.96 um holds.
    set x [expr {(($x0 + $x1) / 2) / 5 * 5}]
    set y [expr {(($y0 + $y1) / 2) / 5 * 5}]
    odb::dbSBox_create $swire $via $x $y STRIPE
    return [expr {$rows * $columns}]
}

# Find the widest strap of one pad, then the one with the fewest vias, TopMetal2 before
# TopMetal1, nearest the middle of its pin. Each strap keeps its spacing to every other shape,
# those of its own net included, so that its vias meet no other via.
proc plan_strap {inst pin_name net} {
    global block tech dbu strap_layers strap_width strap_min_width
    set bounds [$inst getBBox]
    set nearby [nearby_shapes $net $inst [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]]
    for {set width $strap_width} {$width >= $strap_min_width} {incr width -$dbu} {
        set best [plan_strap_width $inst $pin_name $net $nearby $width]
        if {$best ne {}} {
            return $best
        }
    }
    return {}
}
proc plan_strap_width {inst pin_name net nearby strap_width} {
    global block tech strap_layers strap_step
    set side [pad_side $inst]
    set iterm [$inst findITerm $pin_name]
    set bounds [$inst getBBox]
    set rings [ring_boxes $net]
    set best {}
    foreach pin_layer $strap_layers {
        foreach pin [pin_boxes $iterm $pin_layer] {
            lassign $pin px0 py0 px1 py1
            # skip the bond pad
            set depth [dict get [list west [expr {[$bounds xMax] - $px1}] east [expr {$px0 - [$bounds xMin]}] \
                south [expr {[$bounds yMax] - $py1}] north [expr {$py0 - [$bounds yMin]}]] $side]
            if {$depth > 50000} continue
            set across [expr {$side in {west east} ? [list $py0 $py1] : [list $px0 $px1]}]
            set middle [expr {([lindex $across 0] + [lindex $across 1]) / 2}]
            for {set low [lindex $across 0]} {$low + $strap_width <= [lindex $across 1]} {incr low $strap_step} {
                set high [expr {$low + $strap_width}]
                set ring {}
                foreach entry $rings {
                    lassign $entry ring_layer ring_box
                    lassign $ring_box rx0 ry0 rx1 ry1
                    switch $side {
                        west  { set facing [expr {$rx0 > $px1 && $ry0 <= $low && $ry1 >= $high && $ry1 - $ry0 > $rx1 - $rx0}] }
                        east  { set facing [expr {$rx1 < $px0 && $ry0 <= $low && $ry1 >= $high && $ry1 - $ry0 > $rx1 - $rx0}] }
                        south { set facing [expr {$ry0 > $py1 && $rx0 <= $low && $rx1 >= $high && $rx1 - $rx0 > $ry1 - $ry0}] }
                        north { set facing [expr {$ry1 < $py0 && $rx0 <= $low && $rx1 >= $high && $rx1 - $rx0 > $ry1 - $ry0}] }
                    }
                    if {!$facing} continue
                    set distance [expr {$side in {west east} ? abs($rx0 - $px0) : abs($ry0 - $py0)}]
                    if {$ring eq {} || $distance < [lindex $ring 2]} {
                        set ring [list $ring_layer $ring_box $distance]
                    }
                }
                if {$ring eq {}} continue
                lassign $ring ring_layer ring_box
                lassign $ring_box rx0 ry0 rx1 ry1
                switch $side {
                    west  { set strap [list $px0 $low $rx1 $high] }
                    east  { set strap [list $rx0 $low $px1 $high] }
                    south { set strap [list $low $py0 $high $ry1] }
                    north { set strap [list $low $ry0 $high $py1] }
                }
                foreach strap_layer $strap_layers {
                    set vias [expr {($strap_layer ne $pin_layer) + ($strap_layer ne $ring_layer)}]
                    set cost [expr {$vias * 1e9 + ($strap_layer eq "TopMetal1") * 1e8 + abs($low + $strap_width / 2 - $middle)}]
                    if {$best ne {} && $cost >= [lindex $best 0]} continue
                    set clear 1
                    set layer [$tech findLayer $strap_layer]
                    foreach shape $nearby {
                        if {[lindex $shape 0] eq $strap_layer && [spacing_short $layer $strap [lindex $shape 1]] > 0} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        set best [list $cost $strap_layer $strap $pin_layer $pin $ring_layer $ring_box]
                    }
                }
            }
        }
    }
    return $best
}

proc top_cuts {net window} {
    set cuts {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
            lassign [$wire getViaXY] x y
            if {[overlap [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] $window] eq {}} continue
            foreach box [[$wire getBlockVia] getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopVia2"} continue
                lappend cuts [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        }
    }
    return $cuts
}
proc joins {strap_layer strap target_layer target cuts} {
    set common [overlap $strap $target]
    if {$common eq {}} {
        return 0
    }
    if {$strap_layer eq $target_layer} {
        return 1
    }
    foreach cut $cuts {
        if {[overlap $cut $common] eq $cut} {
            return 1
        }
    }
    return 0
}

# Find the straps that join a pad's supply pin to its ring at the width and spacing rules.
# Same-net shapes that a strap overlaps merge with it, all others keep the spacing.
proc pad_straps {inst pin_name net} {
    global tech dbu strap_layers strap_min_width
    set bounds [$inst getBBox]
    set pad_box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    set reach 100000
    set window [list [expr {[lindex $pad_box 0] - $reach}] [expr {[lindex $pad_box 1] - $reach}] \
        [expr {[lindex $pad_box 2] + $reach}] [expr {[lindex $pad_box 3] + $reach}]]
    set cuts [top_cuts $net $window]
    set rings [ring_boxes $net]
    set nearby [nearby_shapes $net $inst $pad_box]
    set pins {}
    foreach pin_layer $strap_layers {
        foreach pin [pin_boxes [$inst findITerm $pin_name] $pin_layer] {
            lappend pins [list $pin_layer $pin]
        }
    }
    set straps {}
    set problems {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] eq "RING"} continue
            set strap_layer [[$wire getTechLayer] getName]
            if {$strap_layer ni $strap_layers} continue
            set strap [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            if {[overlap $strap $pad_box] eq {}} continue
            set on_pin 0
            foreach entry $pins {
                if {[joins $strap_layer $strap {*}$entry $cuts]} { set on_pin 1 }
            }
            set on_ring 0
            foreach entry $rings {
                if {[joins $strap_layer $strap {*}$entry $cuts]} { set on_ring 1 }
            }
            if {!$on_pin || !$on_ring} continue
            set layer [$tech findLayer $strap_layer]
            set width [expr {min([lindex $strap 2] - [lindex $strap 0], [lindex $strap 3] - [lindex $strap 1])}]
            set breaks {}
            if {$width < max([$layer getWidth], $strap_min_width)} {
                lappend breaks [format "%.2f um wide" [expr {$width / double($dbu)}]]
            }
            foreach shape $nearby {
                lassign $shape shape_layer box owner same_net
                if {$shape_layer ne $strap_layer || $box eq $strap} continue
                if {$same_net && [overlap $strap $box] ne {}} continue
                set short [spacing_short $layer $strap $box]
                if {$short > 0} {
                    lappend breaks [format "%.3f um short of the spacing to %s" [expr {$short / double($dbu)}] $owner]
                }
            }
            set text [format "%s %.2f %.2f %.2f %.2f" $strap_layer {*}[lmap value $strap {expr {$value / double($dbu)}}]]
            if {[llength $breaks] > 0} {
                lappend problems "strap on $text: [join $breaks {, }]"
            } else {
                lappend straps $text
            }
        }
    }
    return [list $straps $problems]
}

set drawn 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $core_supply_pads $master_name]} continue
    lassign [dict get $core_supply_pads $master_name] pin_name net_name
    set net [$block findNet $net_name]
    if {[[$inst findITerm $pin_name] getNet] ne $net} {
        fail pdn "[$inst getName]/$pin_name is not on $net_name"
    }
    lassign [pad_straps $inst $pin_name $net] straps problems
    if {[llength $straps] > 0} {
        puts "pdn: [$inst getName]/$pin_name joined to the $net_name ring by -connect_to_pads on [lindex $straps 0]"
        continue
    }
    set plan [plan_strap $inst $pin_name $net]
    if {$plan eq {}} {
        fail pdn "no room for a strap from [$inst getName]/$pin_name to the $net_name ring"
    }
    lassign $plan cost strap_layer strap pin_layer pin ring_layer ring_box
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [$tech findLayer $strap_layer] {*}$strap STRIPE
    set cuts 0
    if {$pin_layer ne $strap_layer} {
        incr cuts [add_top_vias $swire [overlap $strap $pin]]
    }
    if {$ring_layer ne $strap_layer} {
        incr cuts [add_top_vias $swire [overlap $strap $ring_box]]
    }
    puts [format "pdn: strap %s/%s to the %s ring on %s %.2f %.2f %.2f %.2f, %d TopVia2 cuts" \
        [$inst getName] $pin_name $net_name $strap_layer {*}[lmap value $strap {expr {$value / double($dbu)}}] $cuts]
    incr drawn
}

# check the supply pad straps
# Every core supply pad's pin must be on its net, with a strap that overlaps the pin and the
# ring on their own layers or through TopVia2 cuts of the net.
set checked_pads 0
set bad_pads 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $core_supply_pads $master_name]} continue
    lassign [dict get $core_supply_pads $master_name] pin_name net_name
    incr checked_pads
    set pad_name [$inst getName]
    set pin_net [[$inst findITerm $pin_name] getNet]
    if {$pin_net eq "NULL" || [$pin_net getName] ne $net_name} {
        puts "pdn: $pad_name/$pin_name is on [expr {$pin_net eq "NULL" ? "no net" : [$pin_net getName]}], not $net_name"
        incr bad_pads
        continue
    }
    lassign [pad_straps $inst $pin_name $pin_net] straps problems
    foreach problem $problems {
        puts "pdn: $pad_name $problem"
    }
    if {[llength $straps] == 0} {
        puts "pdn: $pad_name/$pin_name has no strap to the $net_name ring"
        incr bad_pads
    }
}
puts "pdn: $drawn straps drawn, $checked_pads core supply pads, $bad_pads without a strap to the core ring"
if {$checked_pads == 0 || $bad_pads > 0} {
    fail pdn "$bad_pads of $checked_pads core supply pads are not joined to the core ring"
}

# check the keep-out
# Only TopMetal1 and TopMetal2 may cross the northeast keep-out.
set keep_low [expr {round(($core_high - $keepout_side) * $dbu)}]
set keep_high [expr {round($core_high * $dbu)}]
set intruders 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $keep_low || [$box yMax] <= $keep_low} continue
            if {[$box xMin] >= $keep_high || [$box yMin] >= $keep_high} continue
            set layer [shape_layer $box]
            if {[$layer getName] in $keepout_layers} {
                incr intruders
            }
        }
    }
}
puts "pdn: $intruders supply shapes below TopMetal1 in the keep-out"
if {$intruders > 0} {
    fail pdn "$intruders supply shapes below TopMetal1 in the keep-out"
}

# check supply connections
set open_pins [open_supply_pins]
if {$open_pins > 0} {
    fail pdn "$open_pins supply pins have no net"
}
foreach net_name {VDD VSS IOVDD IOVSS} {
    if {[catch {check_power_grid -net $net_name -dont_require_terminals -error_file $flow_dir/pdn_$net_name.rpt} message]} {
        fail pdn "$net_name grid: $message"
    }
}
puts "pdn: every supply pin connected, VDD, VSS, IOVDD and IOVSS grids whole"

write_db $flow_dir/pdn.odb
puts "pdn: wrote $flow_dir/pdn.odb"

# GRANULITE-TCR floorplan check

source flow/common.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/place.odb"}]
set failures 0

# Read the project's own rows of signoff/pending, because a listed miss is open work, not a failure.
set pending_keys {}
if {[file readable signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(check_floorplan\.\S+)\s} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $handle
}
set open_keys {}
proc miss {text {key ""}} {
    global failures pending_keys open_keys
    if {$key ne "" && [lsearch -exact $pending_keys $key] >= 0} {
        puts "check_floorplan: OPEN $text (listed in signoff/pending as $key)"
        lappend open_keys $key
        return
    }
    puts "check_floorplan: FAIL $text"
    incr failures
}

# read the database
read_views
if {![file readable $database] || [catch {read_db $database} message]} {
    puts "check_floorplan: FAIL cannot read $database"
    exit 1
}
puts "check_floorplan: checking $database"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_low [expr {round(($core_high - $keepout_side) * $dbu)}]
set keep_high [expr {round($core_high * $dbu)}]
proc in_keepout {box} {
    global keep_low keep_high
    return [expr {[$box xMax] > $keep_low && [$box yMax] > $keep_low && [$box xMin] < $keep_high && [$box yMin] < $keep_high}]
}

# utilisation of the rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
# Take the netlist's own utilization from the database, where global placement keeps the
# figure it measured before its timing passes removed and added buffers. Report the cells
# placed now beside it.
set cell_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill_* [$master getName]]} continue
    incr placed_cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set property [odb::dbDoubleProperty_find $block netlist_utilisation]
if {$row_area <= 0.0 || $placed_cells == 0} {
    miss "no rows or no cells"
} elseif {$property eq "NULL"} {
    miss "the database holds no netlist utilization from global placement"
} else {
    set utilisation [$property getValue]
    puts [format "check_floorplan: core %.0f um, %.0f um2 of rows, netlist cells at global placement %.1f%%, now %d cells %.0f um2 (%.1f%%)" \
        $core_side $row_area $utilisation $placed_cells $cell_area [expr {100.0 * $cell_area / $row_area}]]
    # Hold the target at global placement only, because the later stages add repair and trees.
    set at_global [expr {[info exists ::env(PLACEMENT)] && $::env(PLACEMENT) eq "global"}]
    if {$at_global && abs($utilisation - $target_utilisation) > $utilisation_tolerance} {
        miss [format "utilisation %.1f%% is more than %.0f points from %.0f%%" $utilisation $utilisation_tolerance $target_utilisation] \
            check_floorplan.utilisation
    }
}

# macros
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {[$inst getOrient] ni {R0 MX}} {
        miss "macro [$inst getName] has orientation [$inst getOrient]"
    }
}
if {$macros != 12} {
    miss "found $macros macros, expected 12"
}

# keep-out free of cells and rows
# On a global placement the standard cells are judged by the rows, because they are not legal
# yet and may overlap any blockage. Detailed placement puts every cell on a row.
set global_placement [expr {[info exists ::env(PLACEMENT)] && $::env(PLACEMENT) eq "global"}]
set overlapping 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match PAD* [$master getType]]} continue
    if {![in_keepout [$inst getBBox]]} continue
    if {$global_placement && [$master isCore]} {
        incr overlapping
    } else {
        miss "instance [$inst getName] lies in the keep-out"
    }
}
if {$global_placement} {
    puts "check_floorplan: global placement, $overlapping cells overlap the keep-out until legalization"
}
foreach row [$block getRows] {
    if {[in_keepout [$row getBBox]]} {
        miss "row [$row getName] reaches into the keep-out"
    }
}

# keep-out blockages
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_low && [$box yMin] <= $keep_low && [$box xMax] >= $keep_high && [$box yMax] >= $keep_high} {
        set blocked 1
    }
}
if {!$blocked} {
    miss "no placement blockage covers the keep-out"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_low && [$box yMin] <= $keep_low && [$box xMax] >= $keep_high && [$box yMax] >= $keep_high} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
foreach layer $keepout_layers {
    if {$layer ni $blocked_layers} {
        miss "no $layer routing blockage covers the keep-out"
    }
}

# Look for a routed point inside the keep-out, because the wire's bounding box does not reach
# Tcl. A segment through it without a point inside would also cross the routing blockages.
proc wire_in_keepout {wire} {
    global keep_low keep_high
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$x > $keep_low && $x < $keep_high && $y > $keep_low && $y < $keep_high} {
                return 1
            }
        }
    }
    return 0
}

# keep-out free of shapes below TopMetal1
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![in_keepout $box]} continue
            set layer [shape_layer $box]
            if {[$layer getName] in $keepout_layers} {
                miss "[$net getName] has a [$layer getName] shape in the keep-out"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_in_keepout $wire]} {
        miss "[$net getName] is routed through the keep-out"
    }
}

# Read the pad order from the specification, so that the check does not share the flow's copy.
set handle [open doc/specification.rst]
set spec [read $handle]
close $handle
if {![regexp {\nPad order\n=+\n(.*?)\n\S[^\n]*\n=+\n} "$spec\nEnd\n===\n" -> section]} {
    miss "no Pad order section in the specification"
    set section ""
}
set expected {}
foreach side {West North East South} {
    if {![regexp "\\* - $side\\s*\\n\\s+- (\[^\\n\]*(?:\\n   +\[^\\s*\]\[^\\n\]*)*)" $section -> text]} {
        miss "no $side row in the pad order"
        continue
    }
    set names {}
    foreach item [split [regsub -all {\s+} [string trim $text] " "] ","] {
        set item [string trim $item]
        if {[regexp {^(\w+?)_(\d+) to \w+?_(\d+)$} $item -> stem first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names ${stem}_$bit
            }
        } elseif {[regexp {^\w+$} $item]} {
            lappend names $item
        } else {
            miss "cannot read pad order entry '$item'"
        }
    }
    if {[llength $names] != 14} {
        miss "$side side lists [llength $names] pads, expected 14"
    }
    dict set expected $side $names
}

# pads on their sides and in order
set die_high [expr {round($die_side * $dbu)}]
set edge [expr {round(($edge_margin + $pad_depth) * $dbu)}]
dict for {side names} $expected {
    set found {}
    foreach name $names {
        set inst [$block findInst u_pad_$name]
        if {$inst eq "NULL"} {
            miss "pad u_pad_$name is missing"
            continue
        }
        set box [$inst getBBox]
        set actual ""
        if {[$box xMax] <= $edge} { set actual West; set position [$box yMin] }
        if {[$box xMin] >= $die_high - $edge} { set actual East; set position [$box yMin] }
        if {[$box yMax] <= $edge} { set actual South; set position [$box xMin] }
        if {[$box yMin] >= $die_high - $edge} { set actual North; set position [$box xMin] }
        if {$actual ne $side} {
            miss "pad u_pad_$name is on side '$actual', expected $side"
            continue
        }
        lappend found [list $position $name]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend order [lindex $entry 1]
    }
    if {[llength $order] == [llength $names] && $order ne $names} {
        miss "$side pads are in the order $order"
    }
}

# pad table of the integration notes
# Compare every placed pad with its row in the integration notes, by side, place along the
# side, pad cell and signal. A supply pad's signal is named after its own supply pin, once
# that pin has a net.
set pad_doc [expr {[info exists ::env(PAD_DOC)] ? $::env(PAD_DOC) : "doc/integration.rst"}]
set documented {}
if {![file readable $pad_doc]} {
    miss "cannot read $pad_doc"
} else {
    set handle [open $pad_doc]
    set in_table 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*:header: "Side", "Position", "Pad cell", "Signal"\s*$} $line]} {
            set in_table 1
        } elseif {$in_table && [regexp {^\s+"(\w+)", "(\d+)", "(\w+)", "([^"]+)"\s*$} $line -> side position cell signal]} {
            if {[dict exists $documented "$side $position"]} {
                miss "$pad_doc lists $side position $position twice"
            }
            dict set documented "$side $position" [list $cell $signal]
        } elseif {$in_table && [regexp {^\S} $line]} {
            set in_table 0
        }
    }
    close $handle
    if {[dict size $documented] == 0} {
        miss "$pad_doc has no pad table"
    }
}
set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}
set die [$block getDieArea]
set placed_pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match PAD* [$master getType]] || [$master getType] eq "PAD_SPACER"} continue
    set box [$inst getBBox]
    set gaps [list [list West [expr {[$box xMin] - [$die xMin]}] [$box yMin]] \
                   [list East [expr {[$die xMax] - [$box xMax]}] [$box yMin]] \
                   [list South [expr {[$box yMin] - [$die yMin]}] [$box xMin]] \
                   [list North [expr {[$die yMax] - [$box yMax]}] [$box xMin]]]
    lassign [lindex [lsort -integer -index 1 $gaps] 0] side gap along
    set signal ""
    if {[dict exists $supply_pins [$master getName]]} {
        set pin [dict get $supply_pins [$master getName]]
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set signal [string toupper $pin]
        }
    } else {
        set iterm [$inst findITerm pad]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set signal [join [lmap bterm [[$iterm getNet] getBTerms] {$bterm getName}] " "]
        }
    }
    dict lappend placed_pads $side [list $along [$master getName] $signal [$inst getName]]
}
set compared 0
dict for {side pads} $placed_pads {
    set position 0
    foreach pad [lsort -integer -index 0 $pads] {
        lassign $pad along cell signal name
        incr position
        incr compared
        if {![dict exists $documented "$side $position"]} {
            miss "pad $name ($cell, $signal) at $side position $position is not in $pad_doc"
            continue
        }
        lassign [dict get $documented "$side $position"] doc_cell doc_signal
        dict unset documented "$side $position"
        if {$doc_cell ne $cell || $doc_signal ne $signal} {
            miss "$side position $position holds $name ($cell, $signal), $pad_doc gives $doc_cell, $doc_signal"
        }
    }
}
dict for {place row} $documented {
    miss "$pad_doc lists [lindex $row 1] at $place, where no pad is placed"
}
puts "check_floorplan: compared $compared placed pads with the pad table of $pad_doc"

# scan chains
# Trace each chain from its head pad through the scan inputs, across any buffers that repair
# put on a link, to the flop that drives its display pad.
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                    lappend loads [$iterm getInst]
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && [$iterm isInputSignal]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $loads
}
proc pad_pin_net {pad pin} {
    set inst [[ord::get_db_block] findInst $pad]
    if {$inst eq "NULL"} { return "NULL" }
    return [[$inst findITerm $pin] getNet]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set heads {}
foreach k {0 1 2 3} { lappend heads [list $k u_pad_spi_io_$k] }
foreach k {0 1 2 3} { lappend heads [list [expr {$k + 4}] u_pad_flash_io_$k] }
set lengths {}
set chained 0
foreach head $heads {
    lassign $head k pad
    set net [pad_pin_net $pad p2c]
    set tail_net [pad_pin_net u_pad_disp_rgb_$k c2p]
    if {$net eq "NULL" || $tail_net eq "NULL"} {
        miss "chain $k: pad $pad or u_pad_disp_rgb_$k has no core net"
        continue
    }
    set length 0
    set last ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} {
            miss "chain $k forks after $length flops into [llength $loads] scan inputs"
            break
        }
        set last [lindex $loads 0]
        incr length
        if {$length > $scan_flops} {
            miss "chain $k loops"
            break
        }
        set net [[$last findITerm Q] getNet]
    }
    incr chained $length
    lappend lengths $length
    if {$last eq ""} {
        miss "chain $k from $pad reaches no scan flop"
        continue
    }
    set tail_name [$last getName]
    # The tail's output may pass buffers and hold delay cells on its way to the pad: release
    # 1.1's final netlist has eleven delay cells between core_disp_rgb[0]_reg and its pad.
    set reached 0
    set nets [list [[$last findITerm Q] getNet]]
    for {set depth 0} {$depth < 32 && !$reached && [llength $nets]} {incr depth} {
        set next {}
        foreach n $nets {
            if {$n eq $tail_net} { set reached 1 }
            foreach iterm [$n getITerms] {
                if {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal]} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    if {!$reached} {
        miss "chain $k ends on $tail_name, which does not drive disp_rgb\[$k\]"
    }
    if {[regexp {sync[^/]*/stage1} $tail_name]} {
        miss "chain $k ends on the synchronizer stage $tail_name"
    }
    puts "check_floorplan: chain $k from $pad, $length flops, ends on $tail_name"
}
if {[llength $lengths] == 8} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set mean [expr {double($chained) / 8}]
    if {$mean <= 0 || ($longest - $shortest) > 0.02 * $mean} {
        miss "chains of $shortest to $longest flops are not balanced within 2%" check_floorplan.chains
    }
}
if {$chained != $scan_flops} {
    miss "the chains hold $chained of $scan_flops scan flops" check_floorplan.chains
}

# scan enable
# The functional constraints cut every scan data input on the ground that scan_en low selects
# the functional input, so every scan enable must be driven from the scan_en pad through
# buffers alone. Hold repair may put delay cells on the way (one at the pad in release 1.1).
# Antenna diodes on the way are loads without outputs and end nothing.
set enable_net [pad_pin_net u_pad_scan_en p2c]
set enabled 0
set opened_gates 0
if {$enable_net ne "NULL"} {
    set nets [list $enable_net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCE"} {
                    incr enabled
                } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "SCE"} {
                    incr opened_gates
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && [$iterm isInputSignal]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
}
if {$enabled != $scan_flops} {
    miss "scan_en reaches $enabled of $scan_flops scan enables through buffers and delay cells"
} else {
    puts "check_floorplan: scan_en reaches all $enabled scan enables through buffers and delay cells"
}

# Every clock gate but the two of the RTL, which test_mode opens, must open with scan_en.
set clock_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { incr clock_gates }
}
if {$opened_gates != $clock_gates - 2} {
    miss "scan_en opens $opened_gates of the [expr {$clock_gates - 2}] inferred clock gates"
} else {
    puts "check_floorplan: scan_en opens all $opened_gates inferred clock gates"
}

# signal routing layers
if {![regexp {^Metal(\d)-Metal(\d)$} $signal_layers -> bottom top] || $bottom < 1 || $top > 5} {
    miss "signal routing layers $signal_layers are not within Metal1-Metal5"
}

# a pending row must still have a miss under it
foreach key $pending_keys {
    if {[lsearch -exact $open_keys $key] < 0} {
        miss "signoff/pending lists $key, but nothing under it fails"
    }
}

if {$failures > 0} {
    puts "check_floorplan: $failures misses"
    exit 1
}
puts "check_floorplan: PASS"
exit 0

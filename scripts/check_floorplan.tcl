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
set cell_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    incr placed_cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$row_area <= 0.0 || $placed_cells == 0} {
    miss "no rows or no cells"
} else {
    set utilisation [expr {100.0 * $cell_area / $row_area}]
    puts [format "check_floorplan: core %.0f um, %d cells, %.0f um2 in %.0f um2 of rows, utilisation %.1f%%" \
        $core_side $placed_cells $cell_area $row_area $utilisation]
    if {abs($utilisation - $target_utilisation) > 5.0} {
        miss [format "utilisation %.1f%% is more than 5 points from %.0f%%" $utilisation $target_utilisation] \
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
    if {$wire ne "NULL" && [in_keepout [$wire getBBox]]} {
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
set edge [expr {round($pad_depth * $dbu)}]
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

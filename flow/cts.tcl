# GRANULITE-TCR clock trees

source flow/common.tcl
source flow/checks.tcl
source flow/one_corner.tcl
read_views
read_db $flow_dir/place.odb
read_one_corner slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# read constraints
set sdc_file constraints/func.sdc
set unmatched [read_checked_sdc $sdc_file]
if {$unmatched > 0} {
    fail cts "$sdc_file names $unmatched objects that do not exist"
}
check_constraints cts
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Give a clock gate one copy for each group of its registers that lies more than 150 um from
# the others, since such groups sit in different bank channels with a bank between them.
# One gate for both let the tree builder hang bank channels E1 and E2 on one 0.8 pF leaf
# net that went round bank 6, with 1.58 ns of clock slew at 133 bank registers and hold
# misses into them (run route-15). A copy has the same clock, enable and test enable.
proc split_clock_gates {block reach} {
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {round($reach * $dbu)}]
    set copies 0
    set split 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne "sg13g2_slgcp_1"} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sinks {}
        set points {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            lappend sinks $iterm
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set count [llength $sinks]
        if {$count < 2} continue
        # single-linkage groups by union-find
        set parent {}
        for {set i 0} {$i < $count} {incr i} { lappend parent $i }
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $points $i] xi yi
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $points $j] xj yj
                if {abs($xi - $xj) + abs($yi - $yj) > $limit} continue
                set a $i
                while {[lindex $parent $a] != $a} { set a [lindex $parent $a] }
                set b $j
                while {[lindex $parent $b] != $b} { set b [lindex $parent $b] }
                if {$a != $b} { lset parent $b $a }
            }
        }
        set groups [dict create]
        for {set i 0} {$i < $count} {incr i} {
            set a $i
            while {[lindex $parent $a] != $a} { set a [lindex $parent $a] }
            dict lappend groups $a $i
        }
        if {[dict size $groups] < 2} continue
        incr split
        # the original gate keeps the largest group
        set order [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
            [lmap key [dict keys $groups] {list $key [dict get $groups $key]}]]
        set index 0
        foreach entry [lrange $order 1 end] {
            incr index
            set members [lindex $entry 1]
            set x 0
            set y 0
            foreach i $members {
                lassign [lindex $points $i] px py
                incr x $px
                incr y $py
            }
            set name "[$inst getName]_copy$index"
            set copy [odb::dbInst_create $block $master $name]
            set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
            $copy_net setSigType [$net getSigType]
            foreach pin {CLK GATE SCE} {
                set source [[$inst findITerm $pin] getNet]
                if {$source ne "NULL"} { [$copy findITerm $pin] connect $source }
            }
            [$copy findITerm GCLK] connect $copy_net
            foreach i $members {
                set iterm [lindex $sinks $i]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    puts "cts: $split clock gates with registers apart, $copies copies added"
    return $copies
}
if {[split_clock_gates $block 150.0] > 0} {
    global_connect
    detailed_placement
}

# Take the macro clock pins off their nets and remember which flops shared each net, because
# the tree builder gives macros a tree of their own and the plan hangs them on the register tree.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^[AB]_(BIST_)?CLK$} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set flops {}
        foreach other [$net getITerms] {
            if {[string match sg13g2_*df* [[[$other getInst] getMaster] getName]]} {
                lappend flops $other
            }
        }
        if {[llength $flops] == 0} {
            puts "cts: [$inst getName]/$pin stays on [$net getName], which clocks no flop"
            continue
        }
        lappend macro_pins [list $iterm $flops]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off for the register tree"

# build the trees
# Cluster at most eight sinks on a buffer, because the kit's Liberty allows a fanout of 8 on
# clock nets too.
set start [clock seconds]
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# Hang each macro clock pin on the nearest leaf of its register tree that has room for it.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set hung 0
foreach entry $macro_pins {
    lassign $entry iterm flops
    lassign [pin_centre $iterm] x y
    set best ""
    set best_distance 0
    foreach flop $flops {
        set leaf [$flop getNet]
        if {[llength [$leaf getITerms]] > 8} continue
        lassign [pin_centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail cts "no leaf with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    incr hung
    puts [format "cts: %s/%s on %s, %.0f um from its leaf" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
puts "cts: $hung macro clock pins hung on register leaves"

# Split the loads of a tree buffer that drives more than eight, because the kit's fanout
# limit holds on clock nets. In route-17 the root of one gated tree drove 16 branches. Each
# group of eight nearby loads gets a buffer of its own, so all loads gain the same stage.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_nets 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_centre $iterm] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 1 $loads]
    set group_count [expr {([llength $loads] + 7) / 8}]
    set group_size [expr {([llength $loads] + $group_count - 1) / $group_count}]
    for {set group 0} {$group < $group_count} {incr group} {
        set members [lrange $loads [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
        set x_sum 0
        set y_sum 0
        foreach member $members {
            incr x_sum [lindex $member 1]
            incr y_sum [lindex $member 2]
        }
        set name "[$inst getName]_split$group"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        $buffer setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $branch
        }
    }
    puts "cts: [$net getName] split into $group_count branches of [llength $loads] loads"
    incr split_nets
}
puts "cts: $split_nets tree nets split to the fanout limit"

# Source the constraints again on the built tree, then time with propagated clocks.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner cts "after the tree" slow
report_clock_skew -setup > $flow_dir/cts_skew.rpt

# legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# repair setup at the slow corner
# Hold is repaired at the fast corner alone in the next step.
set start [clock seconds]
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes $setup_repair_passes
detailed_placement
puts "cts: repair_timing took [expr {[clock seconds] - $start}] s"

# check legality
if {[catch {check_placement -verbose -report_file_name $flow_dir/cts_check.rpt} message]} {
    fail cts "check_placement: $message"
}
set intruders [check_macro_halos 1]
if {$intruders > 0} {
    fail cts "$intruders cells reach into a macro halo"
}

# final timing
estimate_parasitics -placement
report_corner cts "after repair_timing" slow
write_corner_reports cts slow
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/cts_electrical.rpt

# connect the supply pins of new cells
global_connect
check_supplies cts 1

write_db $flow_dir/cts_setup.odb
puts "cts: wrote $flow_dir/cts_setup.odb"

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
# clock nets too. Keep the clock gates of a leaf within 150 um, because with the builder's own
# reach of 1,569 um one leaf of route-21 spanned 1,300 um from channel W1 into the spine, with
# 579 ps of slew, and its 64 bank registers were clocked 1.38 ns after the mean when routed.
set start [clock seconds]
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 150 \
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

# Feed each test-mode clock mux from the level of the clk_core tree that centres its domain.
# In mode shift test_mode selects clk_core on the SPI, pixel and flash muxes, and each domain's
# own tree adds to the latency of the clk_core net that feeds the mux. Hung on clk_core leaves,
# route-21's flash registers that take the falling edge were clocked 1.85 ns after the mean of
# all registers, against the 1.2 ns that sign-off allows, because the pad passes a falling edge
# 1.1 ns later than a rising one. The functional and MBIST constraints cut the muxes' clk_core
# inputs, so only the shift timing moves. The shift latency of a domain register is estimated
# here from functional timing: the clk_core latency at the mux input for the register's edge,
# plus its own clock's delay from the mux's other input.
proc rise_latencies {pin} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {[\^v]max (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock edge]} continue
        set edge_time [lindex [[sta::find_clock $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]]
        set latency [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        set key [list $clock [expr {$edge eq "^" ? "rise" : "fall"}]]
        if {![dict exists $found $key] || [dict get $found $key] < $latency} {
            dict set found $key $latency
        }
    }
    $paths finish
    return $found
}

proc shift_latencies {mux} {
    sta::find_timing
    set core_fall [sta::time_sta_ui [lindex [[sta::find_clock clk_core] waveform] 1]]
    set input [dict create rise [get_property [get_pins $mux/A1] arrival_max_rise] \
        fall [expr {[get_property [get_pins $mux/A1] arrival_max_fall] - $core_fall}]]
    set other [dict create rise [get_property [get_pins $mux/A0] arrival_max_rise] \
        fall [get_property [get_pins $mux/A0] arrival_max_fall]]
    set latencies {}
    foreach pin [get_fanout -from [get_pins $mux/X] -flat -endpoints_only] {
        if {![get_property $pin is_register_clock]} continue
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        dict for {key latency} [rise_latencies $pin] {
            lassign $key clock edge
            set edge_time [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
            lappend latencies [expr {[dict get $input $edge] + $latency + $edge_time - [dict get $other $edge]}]
        }
    }
    return $latencies
}

sta::find_timing
set core_latencies {}
foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    dict for {key latency} [rise_latencies $pin] {
        if {[lindex $key 0] eq "clk_core"} { lappend core_latencies $latency }
    }
}
set core_mean [expr {[tcl::mathop::+ {*}$core_latencies] / [llength $core_latencies]}]

# collect the clk_core tree
set taps {}
set queue [list [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        lappend taps [list $inst $output [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
        lappend queue $output
    }
}

# Try the taps whose buffer output, a tap buffer and the wire to the mux come nearest the target,
# and keep the best. The tap buffer is rated at 0.15 ns and its wire at 0.25 ns for 1,000 um,
# growing with the square of the length, near the slow corner's estimates for a sg13g2_buf_8.
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach domain {spi pix flash} {
    set mux u_core/u_clock_reset/u_${domain}_clock_mux/u_cell
    set latencies [shift_latencies $mux]
    if {[llength $latencies] == 0} {
        fail cts "no register behind $mux"
    }
    set middle [expr {([tcl::mathfunc::min {*}$latencies] + [tcl::mathfunc::max {*}$latencies]) / 2.0}]
    set input_pin [get_pins $mux/A1]
    set target [expr {[get_property $input_pin arrival_max_rise] - ($middle - $core_mean)}]
    set mux_inst [sta::sta_to_db_inst [get_cells $mux]]
    lassign [pin_centre [$mux_inst findITerm A1]] mux_x mux_y

    set ranked {}
    foreach tap $taps {
        lassign $tap inst net arrival
        if {[llength [$net getITerms]] > 8} continue
        lassign [pin_centre [$inst findITerm X]] x y
        set length [expr {double(abs($x - $mux_x) + abs($y - $mux_y)) / $dbu}]
        set guess [expr {$arrival + 0.15 + 2.5e-7 * $length * $length}]
        lappend ranked [list [expr {abs($guess - $target)}] $inst $net $x $y]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 2]

    set buffer [odb::dbInst_create $block $tap_master clkbuf_scan_$domain]
    set feed [odb::dbNet_create $block clknet_scan_$domain]
    $feed setSigType CLOCK
    [$buffer findITerm X] connect $feed
    [$mux_inst findITerm A1] disconnect
    [$mux_inst findITerm A1] connect $feed
    $buffer setPlacementStatus PLACED
    set best ""
    foreach entry $ranked {
        lassign $entry miss inst net x y
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        $buffer setLocation $x $y
        estimate_parasitics -placement
        set arrival [get_property $input_pin arrival_max_rise]
        if {$best eq "" || abs($arrival - $target) < [lindex $best 0]} {
            set best [list [expr {abs($arrival - $target)}] $net $x $y $arrival]
        }
    }
    lassign $best miss net x y arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    estimate_parasitics -placement
    set moved [shift_latencies $mux]
    puts [format "cts: %s clock mux fed from %s, %.3f ns for %.3f ns, shift latency %.3f to %.3f ns, before %.3f to %.3f ns, core mean %.3f ns" \
        $domain [$net getName] $arrival $target [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $core_mean]
}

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
